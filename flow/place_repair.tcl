# Setup repair at placement: the stock place stage stops after repair_design

source [file join [file dirname [info script]] rebuffer_chains.tcl]

# Two rounds, the second from the netlist without chains. The 0.15 ns margin
# covers what legalization and the chain removal give back.
foreach round {1 2} {
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 100 -setup_margin 0.15 -match_cell_footprint -verbose
    if {[remove_rebuffer_chains]} {
        estimate_parasitics -placement
        repair_timing -setup -sequence "unbuffer,sizeup,swap,clone,split" -repair_tns 100 \
            -setup_margin 0.15 -match_cell_footprint -verbose
    }
}

detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Supply pins of the cells that repair added
global_connect
