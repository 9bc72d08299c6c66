# Last repair on the routed layout, against the kit's extraction
# The estimates at global route read the loop filter's select path 0.5 ns worse
# than extraction, and the final report, with the platform's other rule set,
# 0.4 ns better than sign-off (run r14). Here, before the filler cells, the
# routed layout is extracted as sign-off extracts it, what misses is mended,
# and the chip is routed again.

# ORFS sources this file inside a procedure, so the extraction settings are global.
set ::eco_rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set ::eco_cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set ::eco_scales {slow 1.12 fast 0.88}
set eco_drive_margin 1.25
# The reroute at the end moves every wire, and setup moved with it by 0.19 ns
# on r22 (SPI read path, +0.062 in this view, -0.128 at sign-off) and by at
# least 0.22 ns on r26 (loop filter's select path, +0.044 worst in this view,
# -0.174 at sign-off). Sizing therefore works to 0.3 ns in this view.
set eco_setup_margin 0.3
# Hold is repaired to 0.1 ns in this view, as at global route, since the
# reroute moves every wire.
set eco_hold_margin 0.1

proc eco_extract {tag} {
    # Via resistance as sign-off sets it, for this extraction only
    set tech [ord::get_db_tech]
    set kept {}
    dict for {name ohms} $::eco_cuts {
        set layer [$tech findLayer $name]
        lappend kept $layer [$layer getResistance]
        $layer setResistance $ohms
    }
    extract_parasitics -ext_model_file $::eco_rules
    write_spef $::env(RESULTS_DIR)/eco_${tag}.spef
    foreach {layer ohms} $kept {
        $layer setResistance $ohms
    }
    eco_read $tag 1.0
}

# Capacitance spread of each corner, times a factor
proc eco_read {tag factor} {
    set handle [open $::env(RESULTS_DIR)/eco_${tag}.spef]
    set text [read $handle]
    close $handle
    dict for {corner scale} $::eco_scales {
        set spef $::env(RESULTS_DIR)/eco_${tag}_${corner}.spef
        set handle [open $spef w]
        puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT [expr {$scale * $factor}] PF"] $text]
        close $handle
        read_spef -corner $corner $spef
        file delete $spef
    }
}

proc eco_report {label} {
    foreach corner {slow fast} {
        puts [format "ECO %s, %s corner: setup %.3f ns, hold %.3f ns" $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
    report_tns
    report_check_types -max_slew -max_capacitance -violators
}

proc eco_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Extracted view before repair
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X
eco_extract before
eco_report "before repair"

# Drivers over a slew or load limit, from the extracted view
# Pins are read from the check report. A violating load is mended at its net's
# driver. Pad pins are the board's side (their limits are waived at sign-off)
# and SRAM outputs cannot be sized.
proc eco_weak_drivers {} {
    set report $::env(RESULTS_DIR)/eco_checks.rpt
    report_check_types -max_slew -max_capacitance -violators > $report
    set handle [open $report]
    set lines [split [read $handle] "\n"]
    close $handle
    file delete $report
    set drivers [dict create]
    foreach line $lines {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] != 1} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [[sta::sta_to_db_pin $driver] getInst]
            set master [$inst getMaster]
            if {[$master isCore] && ![string match sg13g2_IOPad* [$master getName]]} {
                dict set drivers [$inst getName] $inst
            }
        }
    }
    return $drivers
}

# Next drive strength of a cell, two steps up where the library has them
proc eco_stronger {master} {
    if {![regexp {^(.*_)(\d+)$} [$master getName] -> stem drive]} {
        return NULL
    }
    set db [ord::get_db]
    set found NULL
    set steps 0
    foreach candidate {1 2 4 8 16} {
        if {$candidate <= $drive} {
            continue
        }
        set stronger [$db findMaster $stem$candidate]
        if {$stronger ne "NULL"} {
            set found $stronger
            incr steps
            if {$steps == 2} {
                break
            }
        }
    }
    return $found
}

# Repair by sizing only
# Buffers that the resizer adds get no wire in this view (EST-0027), so a
# repair that buffered here left a buf_1 on 214 fF after rerouting and cost
# 1.09 ns on r14's database. Slew and load are mended by a stronger driver,
# setup by sizing and pin swaps; hold buffers are short and stay allowed.
# Gate loads of a net, antenna diodes aside
proc eco_signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            lappend loads $iterm
        }
    }
    return $loads
}

# A driver over its limit that comes in one size only
# Run r30's hold delay cells hold32143 and hold32193 (sg13g2_dlygate4sd3_1,
# one size) sat at their sources and drove loads up to 1,400 um away: 331 and
# 311 fF at sign-off's slow corner against 300, and sizing had nothing to
# offer. Such a driver gets a buffer beside it that takes every load of its
# net, antenna diodes included, so that a strong cell drives the wire and the
# weak one only the buffer's input. Detailed placement legalizes the buffer.
# The driver moves onto a new net to the buffer, and the buffer drives the old
# net with its loads. The extracted wire of the old net then has no driver pin
# in this view, so its loads are timed as reached at once, early for hold: the
# repair below gives them their hold margin, which the routed wire only adds
# to. In r35 and r37 the loads moved instead, and the wire stayed timed on the
# driver's side, 0.15 ns or more late; _92031_'s path through the buffer into
# coefficient bank 2's A_DIN[14] then missed hold at sign-off by 0.023 ns and
# 0.103 ns.
set eco_split_cell sg13g2_buf_8

proc eco_split_net {inst cell} {
    set block [ord::get_db_block]
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            lappend outputs $iterm
        }
    }
    if {[llength $outputs] != 1} {
        utl::warn FLW 927 "ECO: [$inst getName] has [llength $outputs] driven outputs and is left as it is."
        return 0
    }
    set net [[lindex $outputs 0] getNet]
    if {[llength [$net getBTerms]] > 0} {
        utl::warn FLW 928 "ECO: [$inst getName] drives a port and is left as it is."
        return 0
    }
    set index 0
    while {[$block findInst eco_split_$index] ne "NULL"} {
        incr index
    }
    set name eco_split_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set split [odb::dbNet_create $block ${name}_net]
    set moved 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            incr moved
        }
    }
    set driver [lindex $outputs 0]
    $driver disconnect
    $driver connect $split
    [$buffer findITerm A] connect $split
    [$buffer findITerm X] connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 926 [format "ECO: %s (%s) drives %s, which takes its %d loads." \
        [$inst getName] [[$inst getMaster] getName] $name $moved]
    lappend ::eco_split_nets [$net getName]
    return 1
}

# Worst hold slack through the loads of each split net, in this view
set ::eco_split_nets {}
proc eco_split_report {label} {
    foreach name $::eco_split_nets {
        set net [get_nets -quiet $name]
        set loads {}
        if {[llength $net] == 1} {
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        }
        set paths {}
        if {[llength $loads] > 0} {
            set paths [find_timing_paths -through $loads -path_delay min -group_path_count 1]
        }
        if {[llength $paths] == 0} {
            utl::warn FLW 931 "ECO: no hold path through the loads of split net $name."
            continue
        }
        utl::info FLW 932 [format "ECO: hold %s through split net %s: %.3f ns, to %s." $label $name \
            [get_property [lindex $paths 0] slack] [get_full_name [get_property [lindex $paths 0] endpoint]]]
    }
}

set before [eco_snapshot]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental
# Rerouting moves some pins that met their limit over it (r14's database:
# 0.39 ns against 0.38; r17: lane 2's A_DIN[34] from 0.565 to 0.704 ns, on 25%
# more wire), so drivers are picked on 25% more capacitance.
eco_read before $eco_drive_margin
set weak [eco_weak_drivers]
eco_read before 1.0
set resized 0
set split 0
dict for {name inst} $weak {
    set stronger [eco_stronger [$inst getMaster]]
    if {$stronger ne "NULL"} {
        utl::info FLW 922 "ECO: $name [[$inst getMaster] getName] to [$stronger getName]."
        $inst swapMaster $stronger
        incr resized
    } else {
        incr split [eco_split_net $inst $eco_split_cell]
    }
}
utl::info FLW 923 "ECO: $resized drivers made stronger and $split given a buffer for slew and load."
# Buffers far from a driver that sizing cannot help
# On r26 the loop filter's select path stayed the worst after each reroute
# (-0.174 and -0.084 ns at sign-off), and sizing found nothing to do there:
# its slow stages are cells that come in one size only (nand4_1 and o21ai_1,
# 0.61 and 0.65 ns), each driving a single buffer 150 to 250 um away (33 and
# 44 fF). On paths within a margin, such a buffer is moved to its driver, two
# sizes stronger where it is a buf_1 or buf_2, so that the strong cell drives
# the wire; detailed placement then legalizes it. The extracted view keeps the
# old wires, so the move's gain shows only after the reroute.
set eco_move_margin 0.5
set eco_move_reach 50.0

proc eco_buffers_to_drivers {margin reach {dry 0}} {
    set moved [dict create]
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack]
    foreach path_end $paths {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} {
                continue
            }
            set driver [$iterm getInst]
            set master [$driver getMaster]
            if {![$master isCore] || [string match sg13g2_buf_* [$master getName]]
                || [eco_stronger $master] ne "NULL"} {
                continue
            }
            set loads [eco_signal_loads [$iterm getNet]]
            if {[llength $loads] != 1} {
                continue
            }
            set buffer [[lindex $loads 0] getInst]
            set name [$buffer getName]
            if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]
                || [$buffer getPlacementStatus] ne "PLACED" || [dict exists $moved $name]} {
                continue
            }
            lassign [$driver getLocation] dx dy
            lassign [$buffer getLocation] bx by
            set distance [expr {(abs($bx - $dx) + abs($by - $dy)) / 1000.0}]
            if {$distance <= $reach} {
                continue
            }
            set cell [[$buffer getMaster] getName]
            set stronger [$buffer getMaster]
            if {$cell in {sg13g2_buf_1 sg13g2_buf_2}} {
                set stronger [eco_stronger $stronger]
            }
            utl::info FLW 924 [format "ECO: %s (%s) moved %.0f um to its driver %s (%s), slack %.3f ns." \
                $name [$stronger getName] $distance [$driver getName] [$master getName] \
                [get_property $path_end slack]]
            dict set moved $name 1
            if {!$dry} {
                $buffer swapMaster $stronger
                $buffer setLocation $dx $dy
            }
        }
    }
    utl::info FLW 925 "ECO: [dict size $moved] buffers moved to their drivers."
    return [dict size $moved]
}

# The buffers move before the clock balance, on the view that matches the
# extraction. r28's first attempt moved them after the balance and the sizing,
# and read the select path at +0.441 ns (sel_t[46]) where the same extraction
# reads +0.091 ns before them; the balance rewires tree nets and the sizing
# had changed only 3 cells, so the later view is not relied on here.
eco_buffers_to_drivers $eco_move_margin $eco_move_reach
# MCLK balance (flow/eco_clock.tcl), before the repairs that read the clock
source [file join [file dirname [info script]] eco_clock.tcl]
eco_clock_balance
repair_timing -setup -sequence "sizeup,swap" -setup_margin $eco_setup_margin -repair_tns 100 -verbose
eco_split_report "before its repair"
if {[sta::worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -verbose
}
eco_split_report "after its repair"

# Synchronizer first stages
# In test mode the port and SPI domains clock through the test clock muxes,
# which the clock balance above moves, so their clock wires in this view are
# the old ones. In run r39 the SPI's toggles read at least 0.1 ns of hold into
# their synchronizers here and -0.030 ns at sign-off (shift mode, fast). A
# first stage is a crossing in functional mode, where a delay cell ahead of it
# costs nothing, so each one under 0.3 ns of hold here gets one.
set eco_sync_hold 0.3
set eco_sync_cell sg13g2_dlygate4sd3_1
set delayed 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach pin [get_pins -quiet u_core.*sync.meta*/D] {
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack >= $eco_sync_hold} {
        continue
    }
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    insert_buffer -buffer_cell $eco_sync_cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_sync_delay_$delayed -net_name eco_sync_net_$delayed
    utl::info FLW 933 [format "ECO: %s reads %.3f ns of hold, given %s." [get_full_name $pin] $slack $eco_sync_cell]
    incr delayed
}
utl::info FLW 934 "ECO: $delayed synchronizer first stages given a delay cell."
# Hold cells that the repair left away from their loads
# In run r30 the hold repair after global routing left hold32143 and
# hold32193 (sg13g2_dlygate4sd3_1) at their sources, with loads up to
# 1,400 um away: 331 and 311 fF at sign-off's slow corner against the cell's
# 300. Those two are mended above (eco_split_net). A cell that the repair
# here adds would not show such a wire, since this view gives a new net no
# wire (EST-0027). A cell that this repair added (the resizer names them
# hold*) is therefore moved to the centre of its loads when it lies further
# than a reach from it, so that its source, which drove that wire before the
# repair, drives it again and the delay cell drives a short net. A chain of
# new cells is settled in further passes.
set eco_hold_reach 150.0

proc eco_hold_cells_to_loads {before reach} {
    set block [ord::get_db_block]
    set moved [dict create]
    for {set pass 0} {$pass < 3} {incr pass} {
        set count 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $before $name] || ![string match hold* $name]} {
                continue
            }
            set out [$inst findITerm X]
            if {$out eq "NULL" || [$out getNet] eq "NULL"} {
                continue
            }
            set loads [eco_signal_loads [$out getNet]]
            if {[llength $loads] == 0} {
                continue
            }
            set sx 0.0
            set sy 0.0
            foreach load $loads {
                lassign [[$load getInst] getLocation] lx ly
                set sx [expr {$sx + $lx}]
                set sy [expr {$sy + $ly}]
            }
            set cx [expr {int($sx / [llength $loads])}]
            set cy [expr {int($sy / [llength $loads])}]
            lassign [$inst getLocation] x y
            set distance [expr {(abs($cx - $x) + abs($cy - $y)) / 1000.0}]
            if {$distance <= $reach} {
                continue
            }
            utl::info FLW 929 [format "ECO: hold cell %s (%s) moved %.0f um to the centre of its %d loads." \
                $name [[$inst getMaster] getName] $distance [llength $loads]]
            $inst setLocation $cx $cy
            dict set moved $name 1
            incr count
        }
        if {$count == 0} {
            break
        }
    }
    utl::info FLW 930 "ECO: [dict size $moved] hold cells moved to their loads."
    return [dict size $moved]
}
eco_hold_cells_to_loads $before $eco_hold_reach
detailed_placement
check_placement -verbose

# Every signal wire goes, and the router starts again from new guides
# With only the changed nets unrouted, the detailed router reported 660,000
# violations in its first pass, and it cannot read back some of its own wires
# into bank and pad pins (DRT-1010, a non-orthogonal step at the pin). Global
# routing runs again with the layers and capacities of the route stage
# (flow/global_route_layers.tcl), which this step does not inherit.
set block [ord::get_db_block]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr changed
    }
}
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
utl::info FLW 921 "ECO: $changed cells new, resized or moved; $unrouted nets to route again."

global_connect
# Every net is dirty, so the incremental router routes the whole chip in one
# pass. On the mended RTL's route (run r35) it left congestion where the stage's
# own global routing had none, and stopped with GRT-0232. The incremental pass
# is allowed its congestion and only closes the incremental mode; the routes
# that count come from a whole global routing with the route stage's
# congestion iterations, which stops on any overflow that it cannot remove.
global_route -end_incremental -allow_congestion
global_route -congestion_iterations 30 -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 5} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}

# No extraction after the reroute: extract_parasitics rewrites the wires it
# reads and drops the router's patches (32,815 in 20,000 nets of r17's routed
# database), which sign-off's routing check then counts as Min_Area misses.
file delete $::env(RESULTS_DIR)/eco_before.spef
