# Slack at both corners on the routed estimate
foreach corner {slow fast} {
    puts [format "%s corner: setup %.3f ns, hold %.3f ns" $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
report_tns
