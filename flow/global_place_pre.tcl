# Test control nets left alone during global placement
# The timing-driven repair inside global placement stopped on the scan enable
# pad's net (RSZ-2008, wire step options empty, run r12), whose pin sits beside
# the northwest bank. The scan and test nets are buffered by the repair after
# global placement instead; flow/regions_off.tcl releases them.
foreach pad {pad_scan_en pad_test_mode} {
    set_dont_touch [get_nets -of_objects [get_pins $pad/p2c]]
}
