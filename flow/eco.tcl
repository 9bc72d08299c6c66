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
set eco_slew_margin 10
set eco_cap_margin 10
set eco_setup_margin 0.03
set eco_hold_margin 0.03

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
    set raw $::env(RESULTS_DIR)/eco_${tag}.spef
    write_spef $raw
    foreach {layer ohms} $kept {
        $layer setResistance $ohms
    }

    # Capacitance spread of each corner
    set handle [open $raw]
    set text [read $handle]
    close $handle
    dict for {corner scale} $::eco_scales {
        set spef $::env(RESULTS_DIR)/eco_${tag}_${corner}.spef
        set handle [open $spef w]
        puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
        close $handle
        read_spef -corner $corner $spef
        file delete $spef
    }
    file delete $raw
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

# Repair
# The resizer estimates the nets it changes from the corner parasitics of
# flow/set_rc.tcl, which sign-off's extraction matched within a few percent.
set before [eco_snapshot]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -verbose
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose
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
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 5} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}

# Extracted view after repair
eco_extract after
eco_report "after repair"
