# MCLK balance on the extracted view, a step of the ECO (flow/eco.tcl)
# Run r19's routed chip, extracted before the ECO, read 0.663 ns of MCLK skew
# (limit 0.6, aim 0.5): the flops of two leaf clock gates in the loop filter
# came 0.26 ns after the flop mean (3.12 ns), behind a leaf net of the tree
# that ran 0.26 ns late, and the SRAM clocks of lane 1 and coefficient bank 0
# led the flop mean by 0.29 and 0.27 ns, where the plan asks 0.15. The tree's
# estimates at placement do not see either. Here each late gate is moved to a
# tree net that brings its flops near the mean. An SRAM tap that leads too
# far is given the cell that brings its pin closest to the plan's lead, and
# one that leads too little is fed from an earlier tree net. All of it is read
# on the slow corner, where the skew is set.

# Latest flop group allowed above the flop mean, and the SRAM lead of the plan
set ::eco_clock_window 0.15
set ::eco_clock_target 0.10
set ::eco_sram_lead 0.15
set ::eco_sram_spread 0.05
# Wire delay of a new clock connection, per um of distance at the slow corner
set ::eco_clock_wire 0.00015
# A clock net keeps IHP's fanout limit of 8
set ::eco_clock_fanout 8
# The tree's fifth-level nets lie about 360 um apart, and the nearest one can
# be full. On run r39's final database (sign-off's extraction, slow corner), 32
# late gates found no net within 250 um that brought their flops near the
# mean, and 3 within 600 um.
set ::eco_clock_reach 600.0
set ::eco_sram_reach 600.0
# A tap's feed runs 300 to 600 um, where r22's extracted tree read 0.075 to
# 0.09 ps a um. The slew at the end of such a wire slows the tap too (lane 3's
# buf_16 by 0.027 ns over 516 um), which a trial does not see.
set ::eco_sram_wire 0.00008
set ::eco_sram_tap_wire 0.00013
set ::eco_sram_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}

proc eco_clock_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            incr count
        }
    }
    return $count
}

proc eco_clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

# Late arrival of one db pin at the slow corner
proc eco_clock_arrival {iterm} {
    foreach pin [get_pins -quiet -of_objects [get_nets [[$iterm getNet] getName]]] {
        if {[sta::sta_to_db_pin $pin] eq $iterm} {
            return [get_property $pin arrival_max_rise]
        }
    }
    utl::error FLW 940 "ECO clock: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
}

# Flops on MCLK: their mean arrival and, for each leaf clock gate, its flops' latest
proc eco_clock_flops {} {
    set sum 0.0
    set count 0
    set gates [dict create]
    set gate_of [dict create]
    foreach pin [all_registers -clock mclk -rise_clock mclk -clock_pins] {
        if {![regexp {^sg13g2_s?df} [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        set sum [expr {$sum + $arrival}]
        incr count
        # walk up through the gated branch's buffers to its clock gate
        set net [[sta::sta_to_db_pin $pin] getNet]
        set key [$net getName]
        if {![dict exists $gate_of $key]} {
            set gate ""
            for {set step 0} {$step < 8} {incr step} {
                set driver [eco_clock_driver $net]
                if {$driver eq "NULL"} {
                    break
                }
                set inst [$driver getInst]
                set master [[$inst getMaster] getName]
                if {$master eq "sg13g2_slgcp_1"} {
                    set gate [$inst getName]
                    break
                }
                if {![string match sg13g2_buf_* $master]} {
                    break
                }
                set net [[$inst findITerm A] getNet]
                if {[string match *mclk_root* [$net getName]]} {
                    break
                }
            }
            dict set gate_of $key $gate
        }
        set gate [dict get $gate_of $key]
        if {$gate ne "" && (![dict exists $gates $gate] || [dict get $gates $gate] < $arrival)} {
            dict set gates $gate $arrival
        }
    }
    return [list [expr {$sum / $count}] $gates]
}

# Nets of the ungated tree that can take one more load
proc eco_clock_candidates {} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_*mclk_root* [$inst getName]]} {
            continue
        }
        set output [$inst findITerm X]
        set net [$output getNet]
        if {$net eq "NULL" || [eco_clock_loads $net] >= $::eco_clock_fanout} {
            continue
        }
        set xy [$output getAvgXY]
        lappend candidates [list $net [lindex $xy 1] [lindex $xy 2] [eco_clock_arrival $output]]
    }
    return $candidates
}

proc eco_clock_gates {mean gates} {
    set block [ord::get_db_block]
    set candidates [eco_clock_candidates]
    set moved 0
    dict for {name latest} $gates {
        if {$latest <= $mean + $::eco_clock_window} {
            continue
        }
        set gate [$block findInst $name]
        set clock [$gate findITerm CLK]
        set arrival [eco_clock_arrival $clock]
        set xy [$clock getAvgXY]
        set best ""
        set best_distance 1e9
        foreach candidate $candidates {
            lassign $candidate net x y feed
            if {$net eq [$clock getNet] || [eco_clock_loads $net] >= $::eco_clock_fanout} {
                continue
            }
            set distance [expr {(abs($x - [lindex $xy 1]) + abs($y - [lindex $xy 2])) / 1000.0}]
            if {$distance > $::eco_clock_reach} {
                continue
            }
            set estimate [expr {$latest - $arrival + $feed + $distance * $::eco_clock_wire}]
            if {abs($estimate - $mean) <= $::eco_clock_target && $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
                set best_estimate $estimate
            }
        }
        if {$best eq ""} {
            utl::warn FLW 941 [format "ECO clock: %s, flops up to %.3f ns against a mean of %.3f, has no tree net in reach." \
                $name $latest $mean]
            continue
        }
        set old [[$clock getNet] getName]
        $clock disconnect
        $clock connect [lindex $best 0]
        incr moved
        utl::info FLW 942 [format "ECO clock: %s from %s to %s, flops up to %.3f ns, estimated %.3f (mean %.3f)." \
            $name $old [[lindex $best 0] getName] $latest $best_estimate $mean]
    }
    return $moved
}

# Earlier feed for an SRAM tap that leads too little
# The tree step picks the taps' feeds on placement estimates, and in run r21
# three taps came level with the flop mean. The tap's own input net and every
# ungated tree net within reach are weighed in two ways: the pin takes the net
# and the tap goes, which saves the tap's delay (a second tap in a chain goes
# this way), or the tap's input moves there with each tap cell in turn, the
# delay cells letting a tap sit on the gates' earlier tree. A trial is timed
# on the extracted view, where the new wire has no parasitics yet, so its
# estimate adds the wire at the rate measured on the tree. Leaf nets are left
# out, because a long wire there would delay their flops. The way that lands
# nearest the plan's lead is taken, and only if it lands within the window.
proc eco_clock_sram_feed {sram tap lead mean} {
    set db [ord::get_db]
    set pin [$sram findITerm A_CLK]
    set input [$tap findITerm A]
    set old [$input getNet]
    set cell [[$tap getMaster] getName]
    set input_xy [$input getAvgXY]
    set pin_xy [$pin getAvgXY]

    set feed [eco_clock_driver $old]
    set feed_xy [$feed getAvgXY]
    set distance [expr {(abs([lindex $feed_xy 1] - [lindex $pin_xy 1]) + abs([lindex $feed_xy 2] - [lindex $pin_xy 2])) / 1000.0}]
    set best [list $old $pin $cell $distance [expr {$mean - [eco_clock_arrival $feed] - $distance * $::eco_sram_wire}]]

    foreach candidate [eco_clock_candidates] {
        lassign $candidate net x y arrival
        if {$net eq $old || [string match *leaf* [$net getName]]} {
            continue
        }
        set distance [expr {(abs($x - [lindex $pin_xy 1]) + abs($y - [lindex $pin_xy 2])) / 1000.0}]
        set estimate [expr {$mean - $arrival - $distance * $::eco_sram_wire}]
        if {$distance <= $::eco_sram_reach && abs($estimate - $::eco_sram_lead) < abs([lindex $best 4] - $::eco_sram_lead)} {
            set best [list $net $pin $cell $distance $estimate]
        }
        set distance [expr {(abs($x - [lindex $input_xy 1]) + abs($y - [lindex $input_xy 2])) / 1000.0}]
        if {$distance > $::eco_sram_reach || $mean - $arrival < $::eco_sram_lead} {
            continue
        }
        $input disconnect
        $input connect $net
        foreach trial $::eco_sram_cells {
            $tap swapMaster [$db findMaster $trial]
            set estimate [expr {$mean - [eco_clock_arrival $pin] - $distance * $::eco_sram_tap_wire}]
            if {abs($estimate - $::eco_sram_lead) < abs([lindex $best 4] - $::eco_sram_lead)} {
                set best [list $net $input $trial $distance $estimate]
            }
        }
        $tap swapMaster [$db findMaster $cell]
        $input disconnect
        $input connect $old
    }

    lassign $best net iterm trial distance estimate
    if {abs($estimate - $::eco_sram_lead) > $::eco_sram_spread} {
        utl::warn FLW 947 [format "ECO clock: %s, lead %.3f ns, has no tree net in reach that brings it within %.2f ns of the plan's lead (nearest %.3f on %s)." \
            [$sram getName] $lead $::eco_sram_spread $estimate [$net getName]]
        return 0
    }
    if {$iterm eq $pin} {
        set way "tap [$tap getName] removed, pin on [$net getName]"
        eco_clock_remove_tap $tap
        $pin connect $net
        eco_clock_drop_idle $old
    } else {
        set way "tap [$tap getName] $trial from [$old getName] to [$net getName]"
        $tap swapMaster [$db findMaster $trial]
        $input disconnect
        $input connect $net
        eco_clock_drop_idle $old
    }
    utl::info FLW 946 [format "ECO clock: %s %s (%.0f um), lead %.3f ns, estimated %.3f (plan %.2f)." \
        [$sram getName] $way $distance $lead $estimate $::eco_sram_lead]
    return 1
}

# A tap buffer and its output net go together
proc eco_clock_remove_tap {tap} {
    set net [[$tap findITerm X] getNet]
    odb::dbInst_destroy $tap
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
        }
        odb::dbNet_destroy $net
    }
}

# The first tap of a chain is left without a load when the second moves
proc eco_clock_drop_idle {net} {
    set driver [eco_clock_driver $net]
    if {[eco_clock_loads $net] == 0 && $driver ne "NULL" && [string match mclk_sram_tap_* [[$driver getInst] getName]]} {
        set input [[[$driver getInst] findITerm A] getNet]
        eco_clock_remove_tap [$driver getInst]
        eco_clock_drop_idle $input
    }
}

# Tap cell that brings the pin nearest the plan's lead, timed on the extracted
# view. A small cell can be the faster tap too, since a buf_16's input loads
# the long feed wire.
proc eco_clock_tap_cell {sram tap mean} {
    set db [ord::get_db]
    set pin [$sram findITerm A_CLK]
    set best [[$tap getMaster] getName]
    set best_lead [expr {$mean - [eco_clock_arrival $pin]}]
    foreach cell $::eco_sram_cells {
        $tap swapMaster [$db findMaster $cell]
        set trial [expr {$mean - [eco_clock_arrival $pin]}]
        if {abs($trial - $::eco_sram_lead) < abs($best_lead - $::eco_sram_lead)} {
            set best $cell
            set best_lead $trial
        }
    }
    $tap swapMaster [$db findMaster $best]
    return $best_lead
}

proc eco_clock_srams {mean} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match RM_IHPSG13* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [$inst findITerm A_CLK]
        set tap [[eco_clock_driver [$pin getNet]] getInst]
        set first [[$tap getMaster] getName]
        set lead [expr {$mean - [eco_clock_arrival $pin]}]
        if {abs($lead - $::eco_sram_lead) <= $::eco_sram_spread} {
            continue
        }
        set best_lead [eco_clock_tap_cell $inst $tap $mean]
        set best [[$tap getMaster] getName]
        if {$best ne $first} {
            incr changed
        }
        utl::info FLW 943 [format "ECO clock: %s tap %s %s to %s, lead %.3f to %.3f ns (plan %.2f)." \
            [$inst getName] [$tap getName] $first $best $lead $best_lead $::eco_sram_lead]
        if {$best_lead < $::eco_sram_lead - $::eco_sram_spread} {
            incr changed [eco_clock_sram_feed $inst $tap $best_lead $mean]
        }
    }
    return $changed
}

# A test clock mux far from the root buffer of its domain's tree
# In shift mode every domain's clock comes through its mux from the test feed.
# r26 placed the SPI mux 510 um from its tree's root, so that the mux2_2 drove
# 95 fF in 0.59 ns, and the SPI MISO register, which takes MCLK's falling edge
# through the pad's slower fall (0.72 ns against 0.19 rising), came 1.455 ns
# after the flop mean in shift mode, against sign-off's 1.2 ns for a register
# on a port path. Such a mux is moved beside its root buffer, and the antenna
# diodes at its pins go with it; detailed placement then legalizes them. The
# bit clocks' muxes lay 237 to 392 um from their roots in r26, and their
# registers met the limit, so a mux is moved from 450 um on.
set ::eco_mux_reach 450.0
set ::eco_mux_diode_reach 25.0

proc eco_clock_test_muxes {} {
    set block [ord::get_db_block]
    set moved 0
    foreach mux [$block getInsts] {
        if {![string match u_core.u_mux_*.u_mux [$mux getName]]} {
            continue
        }
        set out [$mux findITerm X]
        set roots [eco_signal_loads [$out getNet]]
        if {[llength $roots] != 1} {
            continue
        }
        set root [[lindex $roots 0] getInst]
        lassign [$mux getLocation] mx my
        lassign [$root getLocation] rx ry
        set distance [expr {(abs($rx - $mx) + abs($ry - $my)) / 1000.0}]
        if {$distance <= $::eco_mux_reach} {
            continue
        }
        # Diodes on the mux's pins, within reach of it
        set nets {}
        foreach iterm [$mux getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend nets [$iterm getNet]
            }
        }
        set diodes {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
                    continue
                }
                lassign [$inst getLocation] dx dy
                if {(abs($dx - $mx) + abs($dy - $my)) / 1000.0 <= $::eco_mux_diode_reach} {
                    lappend diodes $inst
                }
            }
        }
        set nx [expr {$rx - [[$mux getMaster] getWidth]}]
        set ny $ry
        foreach inst [concat [list $mux] $diodes] {
            lassign [$inst getLocation] ix iy
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$ix - $mx + $nx}] [expr {$iy - $my + $ny}]
        }
        utl::info FLW 948 [format "ECO clock: %s moved %.0f um to its tree's root %s, with %d antenna diodes." \
            [$mux getName] $distance [$root getName] [llength $diodes]]
        incr moved
    }
    return $moved
}

# Test clock feed on the root of the built tree
# The trunk hangs the port domains' test clock muxes on mclk_test_feed at its
# end (flow/cts_clocks.tcl), but the tree builder takes the feed for one of
# its sinks: in run r30 it came off clknet_leaf_76_mclk_root, about 1.1 ns
# after the root, and in shift mode the house transmitter's falling-edge
# registers came 1.478 ns after the flop mean at sign-off (limit 1.2). On
# r30's global-route database with the platform's estimates, in the shift
# mode's constraints, they read +1.567 ns and the receivers of port 3 +1.201;
# the feed on the root buffer's output moved them to +0.611 and +0.261, and
# left every port register within 0.62 ns of the mean (the SPI's rising-edge
# registers at -0.568); on the first level below the root, +0.741 and -0.442.
# The port domains' flops then clock earlier in shift mode, and the hold
# repair after this balance reads the new paths on mclk_test.
proc eco_clock_test_feed {} {
    set block [ord::get_db_block]
    set feed [$block findInst mclk_test_feed]
    set root [$block findInst clkbuf_0_mclk_root]
    if {$feed eq "NULL" || $root eq "NULL"} {
        utl::error FLW 949 "ECO clock: no mclk_test_feed or clkbuf_0_mclk_root in the database."
    }
    set input [$feed findITerm A]
    set old [$input getNet]
    set net [[$root findITerm X] getNet]
    if {$old eq $net} {
        return 0
    }
    if {[eco_clock_loads $net] >= $::eco_clock_fanout} {
        utl::warn FLW 950 "ECO clock: [$net getName] has no room for mclk_test_feed."
        return 0
    }
    set early [eco_clock_arrival $input]
    $input disconnect
    $input connect $net
    utl::info FLW 951 [format "ECO clock: mclk_test_feed from %s to %s, its input from %.3f to %.3f ns." \
        [$old getName] [$net getName] $early [eco_clock_arrival $input]]
    return 1
}

proc eco_clock_balance {} {
    eco_clock_test_feed
    lassign [eco_clock_flops] mean gates
    set latest [tcl::mathfunc::max {*}[dict values $gates]]
    utl::info FLW 944 [format "ECO clock: flop mean %.3f ns, latest gated flop %.3f ns, %d leaf gates." \
        $mean $latest [dict size $gates]]
    set srams [eco_clock_srams $mean]
    set moved [eco_clock_gates $mean $gates]
    set muxes [eco_clock_test_muxes]
    utl::info FLW 945 "ECO clock: $moved leaf gates moved, $srams SRAM taps changed, $muxes test clock muxes moved."
}
