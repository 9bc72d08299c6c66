# SRAM read registers at the pins
# The read path leaves about 1.2 ns for the wire from A_DOUT to its register
# (Timing budgets in the plan), and the placer left the registers 270 to 360 um
# from the pins with buffers between (run r12). Before the repair after global
# placement, the buffers on the outputs come out and each register moves to
# just inside its pin, for the legalizer to settle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inset [expr {round(6.0 * $dbu)}]

proc output_loads {iterm} {
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend loads $load
        }
    }
    return $loads
}

# Buffers on the outputs
set buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [output_loads $iterm] {
            if {[regexp {^sg13g2_buf_} [[[$load getInst] getMaster] getName]]} {
                lappend buffers [[$load getInst] getName]
            }
        }
    }
}
if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
}

# Registers beside their pins
set moved 0
set other 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set step [dict get {MX {0 1} R0 {0 -1} R270 {-1 0} R90 {1 0}} [$inst getOrient]]
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach load [output_loads $iterm] {
            set register [$load getInst]
            if {[[$load getMTerm] getName] ne "D" || ![string match sg13g2_sdf* [[$register getMaster] getName]]} {
                incr other
                continue
            }
            $register setLocation [expr {$pin_x + [lindex $step 0] * $inset - [[$register getMaster] getWidth] / 2}] \
                [expr {$pin_y + [lindex $step 1] * $inset}]
            incr moved
        }
    }
}
utl::info FLW 921 "Read registers: [llength $buffers] output buffers removed, $moved registers moved to their pins, $other other loads."
