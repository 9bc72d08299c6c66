# Load and slew after the antenna diodes
# The diodes come after the stock repair at global route and load its nets
# further. In run r11 a repair buffer drove 304.6 fF against 300 at sign-off,
# so the design is repaired once more with the diodes in. The resizer counts a
# diode as a load, and on its own this repair split 30 nets into weak buf_1
# branches that cost 1.5 ns of setup (run r12), so timing is repaired after it.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antenna_design.rpt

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
