# Bad placement: one of sample bank 1's tie cells moved 300 um towards the core centre
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match {u_core.gen_lane\\\[1\\\].u_lane.u_sample_bank.*} [$inst getName]]
        && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x - 300000}] $y
        puts "moved [$inst getName] by 300 um"
        break
    }
}
