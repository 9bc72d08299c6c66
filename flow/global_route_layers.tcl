# Global routing layers and capacity at route time
# Metal2 carries the cells' pin access and most of it is held back, which keeps
# the detailed router out of crowded Metal2 tiles. At 0.5 on Metal3, seven
# gcells over u_loop (x 662 to 698 um) stayed one or two horizontal tracks
# short, so Metal3 keeps a little more.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Margins for the repair at global route
# Antenna diodes come after this repair and load its nets further. A copied
# gate's enable net, 700 um of wire from an o21ai_1, reached 3.6 ns of slew
# with four diodes (limit 2.5 ns), and SRAM outputs 77 fF against 64 (run
# r10). Hold at the SRAM inputs missed by 0.03 ns after extraction with the
# 0.05 ns margin of placement.
set ::env(SLEW_MARGIN) 50
set ::env(CAP_MARGIN) 25
set ::env(HOLD_SLACK_MARGIN) 0.1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Pad pins as one shape
# Each pad's port comes out of the floorplan as two abutting TopMetal2 pins,
# and the router accepts one pin a port (DRT-0302). They are replaced by one
# pin over their joint outline. Supply ports keep their pins, one at each of
# their eight pads: joined, they made one pin across the die (run r08).
foreach bterm [[ord::get_db_block] getBTerms] {
    set bpins [$bterm getBPins]
    if {[llength $bpins] < 2 || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set layers {}
    set xs {}
    set ys {}
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            lappend layers [$box getTechLayer]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
    }
    if {[llength [lsort -unique $layers]] != 1} {
        utl::error FLW 931 "Pins of [$bterm getName] lie on several layers."
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width > 200000 || $height > 200000} {
        utl::error FLW 932 "Pins of [$bterm getName] lie apart, over $width by $height dbu."
    }
    foreach bpin $bpins {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [lindex $layers 0] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
    $bpin setPlacementStatus FIRM
}

# Clock nets on default rules
# With the tree's double-spacing rules on 212 trunk nets, 50 gcells over u_loop
# stayed 1 to 2 tracks over capacity through four rounds of 30 congestion
# iterations, and the router dropped the rules one net a round (GRT-0273).
# They are taken off all clock nets at once.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
