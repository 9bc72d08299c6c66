# The MCLK tree taken out: every buffer from the pad through the clock gates is
# removed and its loads moved onto its input net, as before clock tree synthesis

set block [ord::get_db_block]
set nets [list [[[$block findInst pad_mclk] findITerm p2c] getNet]]
set removed 0
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend cells [$iterm getInst]
        }
    }

    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL" && $gated ni $nets} {
                lappend nets $gated
            }
            continue
        }
        if {![string match sg13g2_buf_* $master]} {
            continue
        }

        # Loads of the buffer onto the net that fed it
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
            foreach load [$output getITerms] {
                if {[$load getInst] ne $inst} {
                    $load disconnect
                    $load connect $net
                }
            }
        }
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr removed
        if {$net ni $nets} {
            lappend nets $net
        }
    }
}
puts "Clock tree removed: $removed buffers"
