# Timing repair after the tree
# The stock repair in the CTS step is skipped. SDC_FILE is unset by now, so the
# constraints come back from ROUTE_SDC and the clocks are propagated again.
set ::clock_tree_built 1
read_sdc $::env(ROUTE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach corner {slow fast} {
    puts [format "Before repair, %s corner: setup %.3f ns, hold %.3f ns" $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}

source [file join [file dirname [info script]] rebuffer_chains.tcl]

# Run r23 left a chain of 36 rebuffer cells on the divider's remainder path
# here, 2.1 ns short, so chains are taken out as after placement.
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose
if {[remove_rebuffer_chains]} {
    estimate_parasitics -placement
    repair_timing -setup -sequence "unbuffer,sizeup,swap,clone,split" -repair_tns 100 \
        -setup_margin 0.0 -verbose
}
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Slack after repair
foreach corner {slow fast} {
    puts [format "%s corner: setup %.3f ns, hold %.3f ns" $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
report_tns

# Supply pins of the cells that repair added
global_connect
