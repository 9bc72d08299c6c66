# Worst setup and hold slack between two groups of registers at one corner
# Run: ODB=... SPEF=... SDC=... LIBS="..." FROM=pattern TO=pattern openroad -exit scripts/path_slack.tcl

foreach key {ODB SDC LIBS FROM TO} {
    if {![info exists ::env($key)] || $::env($key) eq ""} {
        puts "FAIL $key not given"
        exit 1
    }
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

set from [get_cells $::env(FROM)]
set to [get_pins -of_objects [get_cells $::env(TO)] -filter "direction == input"]
if {[llength $from] == 0 || [llength $to] == 0} {
    puts "FAIL no registers match FROM ([llength $from]) or TO ([llength $to])"
    exit 1
}
foreach {kind check} {setup max hold min} {
    set path [find_timing_paths -from $from -to $to -path_delay $check -sort_by_slack]
    if {[llength $path] == 0} {
        puts "FAIL no $kind path from $::env(FROM) to $::env(TO)"
        exit 1
    }
    puts [format "%s slack %.3f ns: %s to %s" $kind [get_property [lindex $path 0] slack] \
        [get_full_name [get_property [lindex $path 0] startpoint]] \
        [get_full_name [get_property [lindex $path 0] endpoint]]]
}
report_checks -from $from -to $to -path_delay max -fields {fanout cap slew} -digits 3
