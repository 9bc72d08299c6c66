# Hand-off views from the final database; STEP selects the part that this session writes

set out $::env(OUT)
set step $::env(STEP)

# Libraries ahead of the database, so that the SDC and the model take their units
if {$step ne "layout"} {
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
}
read_db $::env(ODB)

# Abstract and netlists
# Fill, I/O fill and corners, bond pads and antenna diodes carry no function,
# so both netlists leave them out. The supply pads stay in both.
if {$step eq "layout"} {
    write_abstract_lef -bloat_occupied_layers $out/akeley_asrc.lef

    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL PAD_SPACER COVER}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $out/akeley_asrc.v
    write_verilog -include_pwr_gnd -remove_cells $physical $out/akeley_asrc_pg.v
}

# Constraints of one mode, read as sign-off reads them
# The tree is built, so every clock is propagated. write_sdc gives times in ns
# and loads in pF, the units of the kit's libraries.
if {$step eq "sdc"} {
    set clock_tree_built 1
    read_sdc constraints/akeley_asrc_$::env(MODE).sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $out/akeley_asrc_$::env(MODE).sdc
}

# Timing model of one corner in the functional mode
# One corner per session: with several corners loaded, write_timing_model
# gives the fast model the slow delays.
if {$step eq "liberty"} {
    set corner $::env(CORNER)
    read_spef $out/akeley_asrc_$corner.spef
    set clock_tree_built 1
    read_sdc constraints/akeley_asrc_func.sdc
    set_propagated_clock [all_clocks]
    puts [format "%s: worst setup slack %.4f ns, hold %.4f ns" $corner \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
    write_timing_model -library_name akeley_asrc_$corner -cell_name akeley_asrc $out/akeley_asrc_$corner.lib
}
