# Floorplan and scan targets, checked on the placed database and the flow's settings
# Run: ODB=... CONFIG=flow/config.mk [DAMAGE=tests/cases/....tcl] openroad -exit scripts/check_floorplan.tcl

set failures 0
proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "PASS $message"
    } else {
        puts "FAIL $message"
        incr failures
    }
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
    puts "FAIL no placed database (ODB)"
    exit 1
}
read_db $::env(ODB)
if {[info exists ::env(DAMAGE)]} {
    puts "Applying $::env(DAMAGE)"
    source $::env(DAMAGE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Flow settings
set settings [dict create]
set config [open $::env(CONFIG)]
while {[gets $config line] >= 0} {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $config
proc setting {key} {
    return [expr {[dict exists $::settings $key] ? [dict get $::settings $key] : ""}]
}
check {[setting MIN_ROUTING_LAYER] eq "Metal2" && [setting MAX_ROUTING_LAYER] eq "Metal5"} \
    "signal routing on Metal2 to Metal5 ([setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER])"
check {[setting DONT_BUFFER_PORTS] eq "1"} "ports left unbuffered behind the pads"
check {[lsearch -exact [setting DONT_USE_CELLS] sg13g2_IOPad*] >= 0} "pad cells kept out of mapping and repair"
check {[setting CORNERS] eq "slow fast"} "flow repairs at the slow and fast corners"

# Core and utilization
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
check {abs($core_width - $core_height) < 0.5} [format "core square (%.2f x %.2f um)" $core_width $core_height]

set cell_area 0.0
set macro_area 0.0
set macros {}
set flops {}
set plain_flops {}
set latches {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match sg13g2_IOPad* $name] || [string match "*Filler*" $name]
        || [string match sg13g2_Corner $name] || [string match bondpad* $name]
        || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match sg13g2_sdf* $name]} {
        lappend flops $inst
    } elseif {[string match sg13g2_df* $name]} {
        lappend plain_flops $inst
    } elseif {[string match sg13g2_dl* $name]} {
        lappend latches $inst
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
check {$unplaced == 0} "every core instance placed ($unplaced not)"
check {$utilization >= 45.0 && $utilization <= 70.0} [format "utilization %.1f%% within 45 to 70%%" $utilization]

# SRAM pinwheel
# Bank name, core edge it stands on, orientation, and where along that edge it starts
set plan {
    C0 south MX first  S0 south MX second
    C1 east R270 first S1 east R270 second
    C2 north R0 first  S2 north R0 second
    C3 west R90 first  S3 west R90 second
}
set banks [dict create]
foreach inst $macros {
    if {[regexp {u_coef\.gen_bank\\?\[(\d)\\?\]} [$inst getName] -> index]} {
        dict set banks C$index $inst
    } elseif {[regexp {gen_lane\\?\[(\d)\\?\]} [$inst getName] -> index]} {
        dict set banks S$index $inst
    }
}
check {[llength $macros] == 8 && [dict size $banks] == 8} "eight SRAM banks found by name ([dict size $banks])"

set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach {bank edge orientation order} $plan {
    if {![dict exists $banks $bank]} {
        continue
    }
    set inst [dict get $banks $bank]
    set box [$inst getBBox]
    check {[$inst getOrient] eq $orientation} "$bank orientation [$inst getOrient], planned $orientation"
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$bank fixed in place"
    set flush [dict get {south {yMin yMin} north {yMax yMax} east {xMax xMax} west {xMin xMin}} $edge]
    check {[$box [lindex $flush 0]] == [$core [lindex $flush 1]]} "$bank flush with the $edge core edge"

    # Pin edge: the side of the bank that holds its clock pin faces the centre
    set pin [[$inst findITerm A_CLK] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [dict create \
        south [expr {$pin_y - [$box yMin]}] north [expr {[$box yMax] - $pin_y}] \
        west [expr {$pin_x - [$box xMin]}] east [expr {[$box xMax] - $pin_x}]]
    set pin_edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set facing [dict get {south north north south east west west east} $edge]
    check {$pin_edge eq $facing} "$bank pin edge faces $pin_edge, towards the centre is $facing"
}

# Lane strips and the interpolator
# Each lane's cells lie in the 200 um strip along its sample bank's pin edge,
# and the broadcast register near the core centre (floorplan plan). Legalizing
# after the fences are lifted moved cells up to 10 um (run r12), hence the tolerance.
set strip_depth 200.0
set strip_tolerance 20.0
set tie_reach 50.0
set lane_boxes [dict create]
set bank_ties [dict create]
set broadcast {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || ![$inst isPlaced]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^u_core\.gen_lane\\?\[(\d)\\?\]\.u_lane\.u_sample_bank\.} $name -> lane]
        && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
        dict lappend bank_ties $lane $inst
    } elseif {[regexp {^u_core\.gen_lane\\?\[(\d)\\?\]\.u_lane\.} $name -> lane]} {
        set box [$inst getBBox]
        if {[dict exists $lane_boxes $lane]} {
            lassign [dict get $lane_boxes $lane] x0 y0 x1 y1 count
            dict set lane_boxes $lane [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}] [incr count]]
        } else {
            dict set lane_boxes $lane [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1]
        }
    } elseif {[regexp {^u_core\.u_coef\.coefficient\\?\[} $name]} {
        lappend broadcast $inst
    }
}
for {set lane 0} {$lane < 4} {incr lane} {
    if {![dict exists $banks S$lane] || ![dict exists $lane_boxes $lane]} {
        check {0} "lane $lane cells and sample bank found"
        continue
    }
    set bank [dict get $banks S$lane]
    set box [$bank getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] bx0 by0 bx1 by1
    set depth [expr {$strip_depth + 2.5 + $strip_tolerance}]
    set t $strip_tolerance
    switch [$bank getOrient] {
        MX   { set strip [list [expr {$bx0 - $t}] $by1 [expr {$bx1 + $t}] [expr {$by1 + $depth}]] }
        R0   { set strip [list [expr {$bx0 - $t}] [expr {$by0 - $depth}] [expr {$bx1 + $t}] $by0] }
        R270 { set strip [list [expr {$bx0 - $depth}] [expr {$by0 - $t}] $bx0 [expr {$by1 + $t}]] }
        R90  { set strip [list $bx1 [expr {$by0 - $t}] [expr {$bx1 + $depth}] [expr {$by1 + $t}]] }
        default { set strip {0 0 0 0} }
    }
    lassign [dict get $lane_boxes $lane] x0 y0 x1 y1 count
    lassign [list [um $x0] [um $y0] [um $x1] [um $y1]] x0 y0 x1 y1
    lassign $strip sx0 sy0 sx1 sy1
    check {$x0 >= $sx0 && $y0 >= $sy0 && $x1 <= $sx1 && $y1 <= $sy1} [format \
        "lane %d: %d cells in %.1f %.1f %.1f %.1f um, strip %.1f %.1f %.1f %.1f um" \
        $lane $count $x0 $y0 $x1 $y1 $sx0 $sy0 $sx1 $sy1]

    # The bank's own tie cells are placed at its pins and legalized beside them, which can
    # take one past the strip's end (run r33: 21.5 um past the bank), so they are held to
    # the bank itself.
    set farthest 0.0
    set ties [expr {[dict exists $bank_ties $lane] ? [dict get $bank_ties $lane] : {}}]
    foreach tie $ties {
        set tbox [$tie getBBox]
        set dx [expr {max(0.0, $bx0 - [um [$tbox xMax]], [um [$tbox xMin]] - $bx1)}]
        set dy [expr {max(0.0, $by0 - [um [$tbox yMax]], [um [$tbox yMin]] - $by1)}]
        set farthest [expr {max($farthest, $dx + $dy)}]
    }
    check {[llength $ties] > 0 && $farthest <= $tie_reach} [format \
        "S%d tie cells within %.0f um of the bank: %d, farthest %.1f um" $lane $tie_reach [llength $ties] $farthest]
}
set far 0
set centre_limit 200.0
foreach inst $broadcast {
    set box [$inst getBBox]
    set distance [expr {max(abs([um [expr {([$box xMin] + [$box xMax]) / 2 - $centre_x}]]), \
        abs([um [expr {([$box yMin] + [$box yMax]) / 2 - $centre_y}]]))}]
    if {$distance > $centre_limit} {
        incr far
    }
}
check {[llength $broadcast] > 0 && $far == 0} \
    "broadcast register within $centre_limit um of the core centre in x and y ($far of [llength $broadcast] bits beyond)"

# Read registers at the bank pins
# Every A_DOUT load is a read register's D pin within 100 um of the pin
# (Manhattan), which keeps the output's wire well inside its 64 fF limit.
# Antenna diodes are not counted, a repair buffer is.
set read_limit 100.0
foreach {bank edge orientation order} $plan {
    if {![dict exists $banks $bank]} {
        continue
    }
    set worst 0.0
    set worst_name ""
    set loads 0
    set other 0
    foreach iterm [[dict get $banks $bank] getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        foreach load [[$iterm getNet] getITerms] {
            set master [[[$load getInst] getMaster] getName]
            if {![$load isInputSignal] || [string match *antenna* $master]} {
                continue
            }
            incr loads
            if {[[$load getMTerm] getName] ne "D" || ![string match sg13g2_sdf* $master]} {
                incr other
            }
            set box [$load getBBox]
            set distance [expr {abs([um [expr {([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2}]]) \
                + abs([um [expr {([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2}]])}]
            if {$distance > $worst} {
                set worst $distance
                set worst_name [[$load getInst] getName]
            }
        }
    }
    check {$loads > 0 && $other == 0 && $worst <= $read_limit} [format \
        "%s read registers at the pins: %d loads, %d not a register's D, farthest %.1f um %s" \
        $bank $loads $other $worst $worst_name]
}

# Rows clear of the banks
# No row ends within 3 um of a bank or runs within 2 um of one, so that NW.b1's
# 1.8 um holds (Floorplan, Macros, in the specification).
set row_halo_x 3.0
set row_halo_y 2.0
set close_rows 0
foreach row [$block getRows] {
    set rbox [$row getBBox]
    foreach inst $macros {
        set box [$inst getBBox]
        set hx [expr {round($row_halo_x * $dbu)}]
        set hy [expr {round($row_halo_y * $dbu)}]
        if {[$rbox xMin] < [$box xMax] + $hx && [$rbox xMax] > [$box xMin] - $hx
            && [$rbox yMin] < [$box yMax] + $hy && [$rbox yMax] > [$box yMin] - $hy} {
            incr close_rows
        }
    }
}
check {$close_rows == 0} "no row within $row_halo_x um of a bank's side or $row_halo_y um of its edge ($close_rows)"

# Gaps between the banks: no row and no cell in any of the eight channels
# Each channel lies between two banks of a side, or between a side's last bank
# and the next side's first, as deep as a bank. A corner channel leaves a band
# along the corner bank's pin edge for its output registers, 38 um beside a
# turned bank and 17 um beside an upright one.
set band_upright 17.0
set band_turned 38.0
set length [um [[[dict get $banks C0] getMaster] getWidth]]
set depth [um [[[dict get $banks C0] getMaster] getHeight]]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] x0 y0 x1 y1
set gap [expr {($x1 - $x0 - 2 * $length - $depth) / 2}]
set gaps [list \
    [list [expr {$x0 + $length}] $y0 [expr {$x0 + $length + $gap}] [expr {$y0 + $depth}]] \
    [list [expr {$x1 - $depth - $gap}] $y0 [expr {$x1 - $depth - $band_turned}] [expr {$y0 + $depth}]] \
    [list [expr {$x1 - $depth}] [expr {$y0 + $length}] $x1 [expr {$y0 + $length + $gap}]] \
    [list [expr {$x1 - $depth}] [expr {$y1 - $depth - $gap}] $x1 [expr {$y1 - $depth - $band_upright}]] \
    [list [expr {$x1 - $length - $gap}] [expr {$y1 - $depth}] [expr {$x1 - $length}] $y1] \
    [list [expr {$x0 + $depth + $band_turned}] [expr {$y1 - $depth}] [expr {$x0 + $depth + $gap}] $y1] \
    [list $x0 [expr {$y1 - $length - $gap}] [expr {$x0 + $depth}] [expr {$y1 - $length}]] \
    [list $x0 [expr {$y0 + $depth + $band_upright}] [expr {$x0 + $depth}] [expr {$y0 + $depth + $gap}]]]
proc inside_gap {box} {
    foreach gap $::gaps {
        lassign $gap gx0 gy0 gx1 gy1
        if {[um [$box xMin]] < $gx1 - 0.01 && [um [$box xMax]] > $gx0 + 0.01
            && [um [$box yMin]] < $gy1 - 0.01 && [um [$box yMax]] > $gy0 + 0.01} {
            return 1
        }
    }
    return 0
}
check {$gap >= 40.0} [format "gaps between the banks %.2f um wide" $gap]
set gap_rows 0
foreach row [$block getRows] {
    incr gap_rows [inside_gap [$row getBBox]]
}
check {$gap_rows == 0} "no row inside a gap between the banks ($gap_rows)"
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad] || ![$inst isPlaced]} {
        continue
    }
    incr intruders [inside_gap [$inst getBBox]]
}
check {$intruders == 0} "no cell inside a gap between the banks ($intruders)"

# Pad ring order
set ring {
    west {pad_mclk pad_vss_w0 pad_vdd_w0 pad_reset_n pad_in0_bclk pad_in0_lrclk pad_in0_sdata pad_iovss_w0
          pad_iovdd_w0 pad_in1_bclk pad_in1_lrclk pad_in1_sdata pad_vdd_w1 pad_vss_w1 pad_test_mode pad_scan_en}
    north {pad_scan_in_0 pad_scan_in_1 pad_vss_n0 pad_vdd_n0 pad_in2_bclk pad_in2_lrclk pad_in2_sdata pad_iovss_n0
           pad_iovdd_n0 pad_in3_bclk pad_in3_lrclk pad_in3_sdata pad_vdd_n1 pad_vss_n1 pad_scan_in_2 pad_scan_in_3}
    east {pad_scan_out_0 pad_scan_out_1 pad_vss_e0 pad_vdd_e0 pad_out_sdata_0 pad_out_sdata_1 pad_house_bclk pad_iovss_e0
          pad_iovdd_e0 pad_house_lrclk pad_out_sdata_2 pad_out_sdata_3 pad_vdd_e1 pad_vss_e1 pad_scan_out_2 pad_scan_out_3}
    south {pad_lock_0 pad_lock_1 pad_vss_s0 pad_vdd_s0 pad_spi_sck pad_spi_cs_n pad_spi_mosi pad_iovss_s0
           pad_iovdd_s0 pad_spi_miso pad_spi_irq pad_mute pad_vdd_s1 pad_vss_s1 pad_lock_2 pad_lock_3}
}
set die [$block getDieArea]
foreach {side names} $ring {
    set found {}
    set misplaced {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend misplaced "$name missing"
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set near [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
            south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
        if {[lindex [lsort -stride 2 -index 1 -integer $near] 0] ne $side} {
            lappend misplaced $name
        }
        lappend found [list $name [expr {$side in {west east} ? $y : $x}]]
    }
    set order [lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}]
    check {[llength $misplaced] == 0 && [join $order] eq [join $names]} "$side pads in ring order [join $misplaced {, }]"
    if {[join $order] ne [join $names]} {
        puts "  found: $order"
    }
}
set mclk [[$block findInst pad_mclk] getBBox]
check {[$mclk xMin] - [$die xMin] < [$die dx] / 4 && [$mclk yMin] - [$die yMin] < [$die dy] / 4} "MCLK pad in the southwest corner"

# Scan chains: follow each chain from its scan_in pad to its scan_out pad
proc chain_successor {net {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {($pin eq "SCD" && [string match sg13g2_sdf* $master])
            || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])
            || ($pin eq "c2p" && [string match pad_scan_out_* [$inst getName]])} {
            lappend found $iterm
        } elseif {$depth < 64 && [regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            # Repair buffers and hold delays on the way
            # The repair at global route can string dozens of buffers on a scan
            # load that sits beside a critical path (35 in run r41).
            set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[chain_successor [$output getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}
set on_chain [dict create]
set chains 0
for {set chain 0} {$chain < 4} {incr chain} {
    set net [[[$block findInst pad_scan_in_$chain] findITerm p2c] getNet]
    set length 0
    set ok 0
    set last ""
    while {$net ne "NULL" && $length <= [llength $flops] + 100} {
        set next [chain_successor $net]
        if {[llength $next] != 1} {
            break
        }
        set inst [[lindex $next 0] getInst]
        if {[$inst getName] eq "pad_scan_out_$chain"} {
            set ok 1
            break
        }
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            dict incr on_chain [$inst getName]
            set last $inst
            incr length
        }
        set net [[$inst findITerm Q] getNet]
    }
    check {$ok && $length > 0} "scan chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] ($length flops)"
    if {$ok} {
        incr chains
        set loads 0
        set flop_d 0
        foreach iterm [[[$last findITerm Q] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
                if {[[$iterm getMTerm] getName] eq "D"} {
                    incr flop_d
                }
            }
        }
        check {!($loads == 2 && $flop_d == 1)} "scan chain $chain ends on [$last getName], no synchronizer's first stage"
    }
}
check {$chains == 4} "four scan chains ($chains)"

# A lockup latch's D is a functional load, so no synchronizer's first stage
# may feed one.
set fed_by_stage 0
foreach latch $latches {
    if {![string match scan_lockup_* [$latch getName]]} {
        continue
    }
    set driver [[[$latch findITerm D] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set loads 0
    set flop_d 0
    foreach iterm [[$driver getNet] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $latch} {
            incr loads
            if {[[$iterm getMTerm] getName] eq "D"} {
                incr flop_d
            }
        }
    }
    if {$flop_d == 1 && $loads == 1} {
        incr fed_by_stage
        puts "  [$latch getName] follows [[$driver getInst] getName]"
    }
}
check {$fed_by_stage == 0} "no lockup latch fed by a synchronizer's first stage ($fed_by_stage)"
set missing [expr {[llength $flops] - [dict size $on_chain]}]
set twice [llength [lsearch -all -inline -not [dict values $on_chain] 1]]
check {[llength $plain_flops] == 0} "every flop is a scan flop ([llength $plain_flops] plain)"
check {$missing == 0 && $twice == 0} "every scan flop on exactly one chain ([llength $flops] flops, $missing off, $twice twice)"

# Supply pads strapped to the core ring
source [file join [file dirname [info script]] check_pad_straps.tcl]

puts "[expr {$failures ? "FLOORPLAN CHECK FAIL" : "FLOORPLAN CHECK PASS"}] ($failures failed)"
exit [expr {$failures ? 1 : 0}]
