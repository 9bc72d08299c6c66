# Fences off after global placement, then the scan chains

set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
utl::info FLW 914 "Placement regions removed after global placement."

foreach pad {pad_scan_en pad_test_mode} {
    unset_dont_touch [get_nets -of_objects [get_pins $pad/p2c]]
}

source [file join [file dirname [info script]] scan_stitch.tcl]
