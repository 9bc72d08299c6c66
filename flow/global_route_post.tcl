# Timing after the antenna diodes
# The diodes come after the stock repair at global route. Repairing the design
# once more after them split 30 nets into weak buf_1 branches, since the resizer
# counts a diode as a load, and cost 1.5 ns of setup (run r12), so only timing
# is repaired here. Loads are held by flow/set_rc.tcl's corner parasitics.
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antenna_timing.rpt
estimate_parasitics -global_routing

# Slack at both corners on the routed estimate
foreach corner {slow fast} {
    puts [format "%s corner: setup %.3f ns, hold %.3f ns" $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
report_tns
report_check_types -max_slew -max_capacitance -violators
