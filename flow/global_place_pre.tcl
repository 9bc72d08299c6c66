# Nets left out of the repair inside global placement
# The placer clamps every fenced cell that its wires pull out of the fence
# onto the fence's edge, so cells pulled past a corner share one point until
# the density spreads them (run r22: 17 loads of u_coef.bank_pipe[4] on the
# interpolator's southwest corner in the first timing-driven iteration). The
# resizer's rebuffering puts buffers only on wires, so more loads of one net
# on one point than the fanout limit of 8 leave it without a solution and stop
# placement (RSZ-2008, wire step options empty). A net with more than 8 loads
# in one fence can do that, so it is buffered by the repair after global
# placement instead, and flow/regions_off.tcl releases it.
set fence_fanout 8
set ::fence_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set loads [dict create]
    foreach iterm [$net getITerms] {
        set group [[$iterm getInst] getGroup]
        if {$group ne "NULL" && ![$iterm isOutputSignal]} {
            dict incr loads [$group getName]
        }
    }
    if {[dict size $loads] > 0 && [tcl::mathfunc::max {*}[dict values $loads]] > $fence_fanout} {
        $net setDoNotTouch 1
        lappend ::fence_nets [$net getName]
    }
}
utl::info FLW 918 "Nets with more than $fence_fanout loads in one fence, left out of the repair in global placement: [llength $::fence_nets]."
