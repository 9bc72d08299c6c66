# Power grid: TopMetal ring strapped to every core supply pad, TopMetal straps over the core, Metal1 rails, SRAM grids by orientation

# Supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE
# The ring's sides are 10 um wide, so on TopMetal2 the VDD and VSS sides need
# 5 um between them over their whole run (TM2.bR); both layers get the same.
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
    -core_offsets 8.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.0 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 50.0 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM supplies
# VDD!, VDDARRAY! and VSS! are Metal4 bars across the bank, and VDD! reaches
# only 38.8 um in from the pin edge. Straps at an 18 um pitch put at least one
# VDD and VSS pair inside that band in every orientation.

# North and south banks: upright bars, crossed by Metal5
define_pdn_grid -name sram_upright -macro -orient {R0 MX R180 MY} -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
    -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_upright -layer Metal5 -width 2.0 -spacing 2.0 -pitch 18.0 -offset 4.0
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

# East and west banks: turned bars, crossed by TopMetal1 through a via stack
define_pdn_grid -name sram_turned -macro -orient {R90 R270 MXR90 MYR90} -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
    -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_turned -layer TopMetal1 -width 2.2 -spacing 2.0 -pitch 18.0 -offset 4.0
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_turned -layers {TopMetal1 TopMetal2}

# Grid, built here so that the pad straps can be fitted between its shapes
pdngen

# Pad straps
# Every VDD and VSS pad gets its own strap to its net's ring side. The ring's
# -connect_to_pads is not used: it puts each strap over the pad on the layer
# above the pad's top pin, so it skips the VDD pads, whose vdd pin reaches
# TopMetal2, and its TopMetal2 straps on the north and south sides end short of
# the ring's TopMetal2 side and are dropped as floating. Each strap below
# takes the layer and place that cross no other shape. With the kit's pad
# cells, VDD leaves on TopMetal2 (its TopMetal1 rail lies behind the pad's VSS
# rail), and VSS passes under the outer VDD ring on TopMetal1 to the north and
# south and over it on TopMetal2 to the east and west.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set top_layers {TopMetal1 TopMetal2}
set supply_pins {sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss}

# A strap is at least as wide as the ring (10 um) and at most 20 um, so that
# merged with a 5 um stripe it stays within the kit's 30 um width without
# slots (Slt.c). TopMetal2 lines wider than 5 um need 5 um of space over a
# parallel run of more than 50 um (TM2.bR).
set strap_min [expr {10 * $dbu}]
set strap_max [expr {20 * $dbu}]
set wide_space [expr {5 * $dbu}]
set wide_run [expr {50 * $dbu}]

# TopVia2 array on a 2 um pitch, 1 um inside the overlap of strap and target
proc strap_vias {swire area} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set cut [[ord::get_db_tech] findVia TopVia2EWNS]
    lassign $area x0 y0 x1 y1
    set pitch [expr {2 * $dbu}]
    set columns [expr {($x1 - $x0 - $pitch) / $pitch + 1}]
    set rows [expr {($y1 - $y0 - $pitch) / $pitch + 1}]
    set left [expr {($x0 + $x1 - ($columns - 1) * $pitch) / 2 / 5 * 5}]
    set bottom [expr {($y0 + $y1 - ($rows - 1) * $pitch) / 2 / 5 * 5}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            odb::dbSBox_create $swire $cut [expr {$left + $column * $pitch}] [expr {$bottom + $row * $pitch}] STRIPE
        }
    }
    return [expr {$columns * $rows}]
}

proc rect_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

# Ring sides, and every shape on the top layers that a strap must keep clear of
set ring_sides {}
set shapes {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
                    if {[$layer getName] in $top_layers} {
                        lappend shapes [list [$layer getName] $rect]
                    }
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer ni $top_layers} {
                continue
            }
            if {[$box getWireShapeType] eq "RING"} {
                lappend ring_sides [list $layer [$net getName] $rect]
            }
            lappend shapes [list $layer $rect]
        }
    }
}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $supply_pins $master]} {
        continue
    }
    set iterm [$inst findITerm [dict get $supply_pins $master]]
    set net [[$iterm getNet] getName]
    set box [$inst getBBox]
    set pad [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

    # Side, and the indices of a rectangle's coordinates along (a0 a1) and
    # across (c0 c1) the strap
    if {[lindex $pad 1] >= [lindex $core 3]} {
        set side north
    } elseif {[lindex $pad 3] <= [lindex $core 1]} {
        set side south
    } elseif {[lindex $pad 0] >= [lindex $core 2]} {
        set side east
    } else {
        set side west
    }
    if {$side in {north south}} {
        lassign {1 3 0 2} a0 a1 c0 c1
    } else {
        lassign {0 2 1 3} a0 a1 c0 c1
    }
    set facing [expr {$side in {north east}}]
    set inner [lindex $pad [expr {$facing ? $a0 : $a1}]]
    set outer [lindex $pad [expr {$facing ? $a1 : $a0}]]

    # The pin's shapes on the core side of the pad, and the pad's other pins
    set pins {}
    set blocking {}
    foreach other [$inst getITerms] {
        foreach geometry [$other getGeometries] {
            lassign $geometry layer rect
            set layer [$layer getName]
            set rect [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            set centre [expr {([lindex $rect $a0] + [lindex $rect $a1]) / 2}]
            if {$layer ni $top_layers} {
                continue
            } elseif {$other ne $iterm} {
                lappend blocking [list $layer $rect]
            } elseif {abs($centre - $inner) < abs($centre - $outer)} {
                lappend pins [list $layer $rect]
            }
        }
    }

    # The net's ring side between the pad and the core
    set ring ""
    foreach ring_side $ring_sides {
        lassign $ring_side layer owner rect
        if {$facing} {
            set between [expr {[lindex $rect $a1] <= $inner && [lindex $rect $a0] >= [lindex $core $a1]}]
        } else {
            set between [expr {[lindex $rect $a0] >= $inner && [lindex $rect $a1] <= [lindex $core $a0]}]
        }
        if {$owner eq $net && $between && [lindex $rect $c0] <= [lindex $pad $c0] && [lindex $rect $c1] >= [lindex $pad $c1]} {
            set ring $ring_side
        }
    }
    if {$ring eq ""} {
        utl::error FLW 941 "No $net ring side faces pad [$inst getName]."
    }
    lassign $ring ring_layer owner ring_rect

    # Candidates on either top layer from each pin shape to the ring side, in
    # the gaps between other shapes on that layer. The first has the fewest
    # layer changes, then the greatest width, then lies nearest the pin's centre.
    set candidates {}
    foreach layer $top_layers {
        set spacing [[$tech findLayer $layer] getSpacing]
        foreach pin $pins {
            lassign $pin pin_layer pin_rect
            set along [list [expr {min([lindex $pin_rect $a0], [lindex $ring_rect $a0])}] \
                [expr {max([lindex $pin_rect $a1], [lindex $ring_rect $a1])}]]
            set across [list [expr {max([lindex $pin_rect $c0], [lindex $pad $c0] + 2 * $dbu)}] \
                [expr {min([lindex $pin_rect $c1], [lindex $pad $c1] - 2 * $dbu)}]]
            set gaps [list $across]
            foreach shape [concat $shapes $blocking] {
                lassign $shape shape_layer rect
                if {$shape_layer ne $layer || ($layer eq $ring_layer && $rect eq $ring_rect)
                    || [lindex $rect $a1] + $spacing <= [lindex $along 0]
                    || [lindex $rect $a0] - $spacing >= [lindex $along 1]} {
                    continue
                }
                set run [expr {min([lindex $rect $a1], [lindex $along 1]) - max([lindex $rect $a0], [lindex $along 0])}]
                set clearance [expr {$layer eq "TopMetal2" && $run > $wide_run ? max($spacing, $wide_space) : $spacing}]
                set low [expr {[lindex $rect $c0] - $clearance}]
                set high [expr {[lindex $rect $c1] + $clearance}]
                set remaining {}
                foreach gap $gaps {
                    lassign $gap gap_low gap_high
                    if {$high <= $gap_low || $low >= $gap_high} {
                        lappend remaining $gap
                        continue
                    }
                    if {$low > $gap_low} {
                        lappend remaining [list $gap_low $low]
                    }
                    if {$high < $gap_high} {
                        lappend remaining [list $high $gap_high]
                    }
                }
                set gaps $remaining
            }
            set changes [expr {($pin_layer ne $layer) + ($ring_layer ne $layer)}]
            foreach gap $gaps {
                lassign $gap gap_low gap_high
                set width [expr {min($gap_high - $gap_low, $strap_max) / 10 * 10}]
                if {$width < $strap_min} {
                    continue
                }
                set middle [expr {([lindex $across 0] + [lindex $across 1]) / 2}]
                set low [expr {min(max($middle - $width / 2, $gap_low), $gap_high - $width) / 5 * 5}]
                set offset [expr {abs($low + $width / 2 - $middle)}]
                lappend candidates [list $changes [expr {-$width}] $offset $layer $pin \
                    $along [list $low [expr {$low + $width}]]]
            }
        }
    }
    if {$candidates eq ""} {
        utl::error FLW 942 "No room for a strap from pad [$inst getName] to the $net ring."
    }
    set candidates [lsort -integer -index 2 $candidates]
    set candidates [lsort -integer -index 1 $candidates]
    set candidates [lsort -integer -index 0 $candidates]
    lassign [lindex $candidates 0] changes width offset layer pin along across

    # Strap, with TopVia2 where it changes layer at the pin or the ring
    set strap {0 0 0 0}
    lset strap $a0 [lindex $along 0]
    lset strap $a1 [lindex $along 1]
    lset strap $c0 [lindex $across 0]
    lset strap $c1 [lindex $across 1]
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    odb::dbSBox_create $swire [$tech findLayer $layer] {*}$strap STRIPE
    set cuts 0
    if {[lindex $pin 0] ne $layer} {
        incr cuts [strap_vias $swire [rect_overlap $strap [lindex $pin 1]]]
    }
    if {$ring_layer ne $layer} {
        incr cuts [strap_vias $swire [rect_overlap $strap $ring_rect]]
    }
    lappend shapes [list $layer $strap]
    utl::info FLW 940 [format "Pad strap %s %s %s on %s (%.2f %.2f) (%.2f %.2f), %d vias." \
        [$inst getName] $side $net $layer {*}[lmap value $strap {expr {double($value) / $dbu}}] $cuts]
}

# The stage calls pdngen again after this file. With the grids reset it has
# nothing left to build, so the straps above stay as drawn.
pdngen -reset
