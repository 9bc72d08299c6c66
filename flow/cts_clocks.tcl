# MCLK tree: trunk, leaf clock gates, tree, balance and SRAM taps
# The stock builder alone left 5 ns of skew (run r07). Here the pad drives a
# buffered trunk to the core centre, every clock gate is cloned so that each
# copy serves one group of nearby flops, the builder grows the H-tree from the
# trunk's end, the register tree is delayed to meet the gated branches, and
# the SRAM clock pins are tapped from the tree ahead of the flop mean.

# Clocks for the tree builder
# mclk_test shares the MCLK port with mclk, and two clocks on one source stop
# the tree builder (CTS-0114). It is dropped here and comes back when
# flow/cts_repair.tcl reads the SDC again.
delete_clock [get_clocks mclk_test]

# Legalisation reach in this step
# Trunk and tap buffers can land beside a bank, where the next free sites lie
# beyond the legaliser's default reach of 500 sites (DPL-0036).
rename ::detailed_placement ::detailed_placement_stock
proc ::detailed_placement {args} {
    ::detailed_placement_stock -max_displacement {1000 400} {*}$args
}

set ::akeley_gate_group 16
set ::akeley_trunk_stages 6

# SRAM lead at this step
# The plan's lead is 0.15 ns. Routed, the pins came 0.03 to 0.12 ns further
# ahead of the flop mean than this step's placement estimate (r11: 0.18 to
# 0.27 ns, and coefficient bank 2 at 0.35 set the skew), so the taps aim short.
set ::akeley_sram_lead 0.08

# Split sinks into groups of at most size by halving along the longer side
proc ::akeley_split {items size} {
    set count [llength $items]
    if {$count <= $size} {
        return [list $items]
    }
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set groups [expr {($count + $size - 1) / $size}]
    set first [expr {int(round(double($count) * ($groups / 2) / $groups))}]
    return [concat [::akeley_split [lrange $sorted 0 [expr {$first - 1}]] $size] \
        [::akeley_split [lrange $sorted $first end] $size]]
}

# Clock gates at the leaves
# Flat synthesis gives one gate to each enable, with up to 512 flops across the
# die. Each gate is copied once for every group of flops, placed at the group's
# centre, and its output net renamed mclk_gated_G_I for the tree builder.
proc ::akeley_clone_gates {} {
    set block [ord::get_db_block]
    set gate_index 0
    set copies 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
            continue
        }
        set output [$inst findITerm GCLK]
        set old_net [$output getNet]
        set sinks {}
        foreach iterm [$old_net getITerms] {
            if {$iterm ne $output} {
                set xy [$iterm getAvgXY]
                lappend sinks [list $iterm [lindex $xy 1] [lindex $xy 2]]
            }
        }
        $output disconnect
        set group_index 0
        foreach group [::akeley_split $sinks $::akeley_gate_group] {
            if {$group_index == 0} {
                set gate $inst
            } else {
                set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_leaf$group_index"]
                foreach pin {CLK GATE SCE} {
                    [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
                }
                incr copies
            }
            set net [odb::dbNet_create $block "mclk_gated_${gate_index}_$group_index"]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            set x 0
            set y 0
            foreach sink $group {
                [lindex $sink 0] disconnect
                [lindex $sink 0] connect $net
                incr x [lindex $sink 1]
                incr y [lindex $sink 2]
            }
            $gate setLocation [expr {$x / [llength $group] - 4080}] [expr {$y / [llength $group]}]
            $gate setPlacementStatus PLACED
            lappend ::akeley_gated_nets "mclk_gated_${gate_index}_$group_index"
            incr group_index
        }
        odb::dbNet_destroy $old_net
        incr gate_index
    }
    puts "Clock gates: $gate_index, copies added $copies, gated nets [llength $::akeley_gated_nets]"
}

# SRAM clock pins
# The builder puts macros on a tree of their own, which reached the SRAMs up to
# 1.9 ns ahead of the flops. Their pins come off before the tree is built and
# are tapped from it afterwards.
proc ::akeley_srams_off {} {
    set ::akeley_srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match RM_IHPSG13* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm A_CLK]
            $iterm disconnect
            lappend ::akeley_srams $inst
        }
    }
}

# Trunk from the MCLK pad to the core centre
# The pad stands beside the southwest banks, so the trunk starts at the inner
# corner of the logic area and runs diagonally to the centre. The test clock
# muxes of the port domains hang on a buffer of their own at its end. Fed from
# its start, the receivers came 1.1 ns ahead of the core in the shift mode and
# missed hold into the lanes by 0.14 ns (run r08).
proc ::akeley_trunk {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set pad_net [[[$block findInst pad_mclk] findITerm p2c] getNet]
    set core [$block getCoreArea]
    set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set start_x 581500
    set start_y 583120

    set loads {}
    set muxes {}
    foreach iterm [$pad_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[string match {u_core.u_mux_*} [[$iterm getInst] getName]]} {
            lappend muxes $iterm
        } else {
            lappend loads $iterm
        }
    }

    set previous $pad_net
    set stages $::akeley_trunk_stages
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set fraction [expr {double($stage - 1) / ($stages - 1)}]
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] "mclk_trunk_$stage"]
        $buffer setLocation [expr {int($start_x + $fraction * ($centre_x - $start_x))}] \
            [expr {int($start_y + $fraction * ($centre_y - $start_y))}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        set net [odb::dbNet_create $block [expr {$stage == $stages ? "mclk_root" : "mclk_trunk_net_$stage"}]]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        if {$stage == $stages} {
            set feed [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] mclk_test_feed]
            $feed setLocation [expr {$centre_x + 20000}] $centre_y
            $feed setPlacementStatus PLACED
            [$feed findITerm A] connect $net
            set feed_net [odb::dbNet_create $block mclk_test_net]
            $feed_net setSigType CLOCK
            [$feed findITerm X] connect $feed_net
            foreach iterm $muxes {
                $iterm disconnect
                $iterm connect $feed_net
            }
        }
        set previous $net
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $previous
    }
    puts "Trunk: $stages buffers, [llength $loads] sinks on mclk_root, [llength $muxes] test muxes on mclk_test_net"
}

# Flop arrivals on MCLK, split into gated and free branches
proc ::akeley_arrivals {} {
    set sums {gated 0.0 free 0.0}
    set counts {gated 0 free 0}
    set all {}
    foreach pin [all_registers -clock mclk -rise_clock mclk -clock_pins] {
        if {![regexp {^sg13g2_s?df} [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        set net [[sta::sta_to_db_pin $pin] getNet]
        set kind [expr {[string match *mclk_root* [$net getName]] ? "free" : "gated"}]
        dict set sums $kind [expr {[dict get $sums $kind] + $arrival}]
        dict incr counts $kind
        lappend all $arrival
    }
    set result {}
    foreach kind {gated free} {
        dict set result $kind [expr {[dict get $sums $kind] / max(1, [dict get $counts $kind])}]
    }
    dict set result mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    dict set result min [tcl::mathfunc::min {*}$all]
    dict set result max [tcl::mathfunc::max {*}$all]
    return $result
}

proc ::akeley_report_arrivals {label} {
    estimate_parasitics -placement
    set arrivals [::akeley_arrivals]
    puts [format "%s: flops %.3f to %.3f ns, mean %.3f, gated mean %.3f, free mean %.3f" $label \
        [dict get $arrivals min] [dict get $arrivals max] [dict get $arrivals mean] \
        [dict get $arrivals gated] [dict get $arrivals free]]
    return $arrivals
}

# Register tree delay
# The gated branches pass a gate and a small tree of their own, so the
# register tree's root gets buffers in front until the two means meet.
proc ::akeley_balance {} {
    set root ""
    foreach iterm [[[ord::get_db_block] findNet mclk_root] getITerms] {
        if {[string match clkbuf_regs_* [[$iterm getInst] getName]]} {
            set root [$iterm getInst]
        }
    }
    if {$root eq ""} {
        puts "Balance: no register tree root on mclk_root"
        return
    }
    set location [[$root findITerm A] getAvgXY]
    for {set step 1} {$step <= 6} {incr step} {
        set arrivals [::akeley_report_arrivals "Balance step $step"]
        set gap [expr {[dict get $arrivals gated] - [dict get $arrivals free]}]
        if {$gap < 0.06} {
            break
        }
        set input [[$root findITerm A] getNet]
        insert_buffer -net [$input getName] -load_pins [get_pins [$root getName]/A] \
            -buffer_cell sg13g2_buf_16 -buffer_name mclk_balance_$step -net_name mclk_balance_net_$step \
            -location [list [expr {[lindex $location 1] / 1000.0}] [expr {[lindex $location 2] / 1000.0 + 4}]]
    }
}

# SRAM taps
# Each SRAM clock pin gets a buffer beside it, fed from the tree net whose
# arrival puts the pin closest to the lead below the flop mean. Only nets of
# the free tree from mclk_root are candidates, since a gated branch would gate
# the SRAM too, and only those with room under the fanout limit of 8.
proc ::akeley_sram_taps {} {
    set block [ord::get_db_block]
    set arrivals [::akeley_report_arrivals "Before SRAM taps"]
    set target [expr {[dict get $arrivals mean] - $::akeley_sram_lead}]
    set candidates {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_*mclk_root* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {[llength [$net getITerms]] <= 7} {
            set xy [[$inst findITerm X] getAvgXY]
            lappend candidates [list $inst [lindex $xy 1] [lindex $xy 2] \
                [get_property [get_pins [$inst getName]/X] arrival_max_rise]]
        }
    }
    set tap 0
    set taps {}
    foreach sram $::akeley_srams {
        set pin [$sram findITerm A_CLK]
        set xy [$pin getAvgXY]
        set pin_x [lindex $xy 1]
        set pin_y [lindex $xy 2]
        set box [$sram getBBox]
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set step_x [expr {$pin_x < $centre_x - 20000 ? -1 : ($pin_x > $centre_x + 20000 ? 1 : 0)}]
        set step_y [expr {$pin_y < $centre_y - 20000 ? -1 : ($pin_y > $centre_y + 20000 ? 1 : 0)}]
        if {[$sram getOrient] in {R90 R270}} {
            set step_y 0
        } else {
            set step_x 0
        }
        set tap_x [expr {$pin_x + $step_x * 15000}]
        set tap_y [expr {$pin_y + $step_y * 15000}]

        # the buffer and its wires add about 0.2 ns behind the feeding net
        set best ""
        set best_cost 1e9
        foreach candidate $candidates {
            set distance [expr {abs([lindex $candidate 1] - $tap_x) + abs([lindex $candidate 2] - $tap_y)}]
            if {$distance > 600000} {
                continue
            }
            set estimate [expr {[lindex $candidate 3] + 0.2 + $distance * 0.00000015}]
            set cost [expr {abs($estimate - $target)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [lindex $candidate 0]
            }
        }
        incr tap
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] mclk_sram_tap_$tap]
        $buffer setLocation $tap_x $tap_y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [[$best findITerm X] getNet]
        set net [odb::dbNet_create $block mclk_sram_net_$tap]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        $pin connect $net
        dict set taps [$sram getName] $buffer
        puts "SRAM tap: [$sram getName] from [$best getName]"
    }
    # a second and third choice, with the first estimate's error taken off
    for {set round 1} {$round <= 3} {incr round} {
        estimate_parasitics -placement
        foreach sram $::akeley_srams {
            set pin [$sram findITerm A_CLK]
            set buffer [dict get $taps [$sram getName]]
            set feed [[$buffer findITerm A] getNet]
            set arrival [get_property [get_pins "[$sram getName]/A_CLK"] arrival_max_rise]
            set error [expr {$arrival - $target}]
            if {abs($error) < 0.03} {
                continue
            }
            set buffer_xy [[$buffer findITerm A] getAvgXY]
            set feed_arrival 0.0
            foreach candidate $candidates {
                if {[[[lindex $candidate 0] findITerm X] getNet] eq $feed} {
                    set feed_arrival [lindex $candidate 3]
                }
            }
            set best ""
            set best_cost [expr {abs($error)}]
            foreach candidate $candidates {
                set distance [expr {abs([lindex $candidate 1] - [lindex $buffer_xy 1]) + abs([lindex $candidate 2] - [lindex $buffer_xy 2])}]
                if {$distance > 600000} {
                    continue
                }
                set cost [expr {abs([lindex $candidate 3] - $feed_arrival + $error)}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [lindex $candidate 0]
                }
            }
            if {$best ne ""} {
                [$buffer findITerm A] disconnect
                [$buffer findITerm A] connect [[$best findITerm X] getNet]
            }
        }
    }

    # a bank that no free net reaches late enough gets a second buffer
    for {set round 1} {$round <= 2} {incr round} {
        estimate_parasitics -placement
        foreach sram $::akeley_srams {
            set pin [get_pins "[$sram getName]/A_CLK"]
            if {[get_property $pin arrival_max_rise] < $target - 0.08} {
                set xy [[$sram findITerm A_CLK] getAvgXY]
                incr tap
                insert_buffer -net [[[$sram findITerm A_CLK] getNet] getName] -load_pins $pin \
                    -buffer_cell sg13g2_buf_8 -buffer_name mclk_sram_tap_$tap -net_name mclk_sram_net_$tap \
                    -location [list [expr {[lindex $xy 1] / 1000.0}] [expr {[lindex $xy 2] / 1000.0}]]
            }
        }
    }

    estimate_parasitics -placement
    foreach sram $::akeley_srams {
        set arrival [get_property [get_pins "[$sram getName]/A_CLK"] arrival_max_rise]
        puts [format "SRAM %s: %.3f ns, %.3f ns ahead of the flop mean" [$sram getName] $arrival \
            [expr {[dict get $arrivals mean] - $arrival}]]
    }
}

# Tree builder
# The builder grows the tree from mclk_root and from each gated net, and from
# the port clocks' test muxes, which drive whole receivers in test mode. The
# obstruction-aware mode pushed every H-tree buffer to the core's top edge.
rename ::clock_tree_synthesis ::clock_tree_synthesis_stock
proc ::clock_tree_synthesis {args} {
    set ::akeley_gated_nets {}
    ::akeley_clone_gates
    ::akeley_srams_off
    ::akeley_trunk
    ::detailed_placement

    # The gate copies multiply the loads on each enable and test-enable net,
    # which went unbuffered in run r08 (89 loads, 7.9 ns of slew), so the
    # nets are repaired before the tree is built.
    estimate_parasitics -placement
    repair_design
    ::detailed_placement

    # The builder copies the driver of a clock net whose sinks lie far apart,
    # and in run r23 it copied the house clock's test mux for the house reset
    # synchronizer at the core centre. The copy's output has no clock of the
    # SDC, so MCLK reached those two flops in the func mode of the flow. The
    # builder leaves a fixed driver alone, so the test muxes are made firm.
    set nets [concat mclk_root $::akeley_gated_nets]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match {u_core.u_mux_*} [$inst getName]]} {
            lappend nets [[[$inst findITerm X] getNet] getName]
            $inst setPlacementStatus FIRM
        }
    }
    ::clock_tree_synthesis_stock {*}$args -no_obstruction_aware \
        -macro_clustering_size 8 -macro_clustering_max_diameter 100 -clk_nets $nets

    set_propagated_clock [all_clocks]
    ::akeley_balance
    ::akeley_sram_taps
    ::akeley_report_arrivals "After taps"
}
