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

# Lock registers at their pads
# Each lock flag leaves through a register of its own, and the pad takes 4.8 ns
# into the board's 10 pF, so the register moves to the core edge straight in
# from its pad with any buffer between them removed (run r24: lock[3] 2.85 mm
# from its pad, -1.58 ns).
set core [$block getCoreArea]
set lock_buffers {}
set lock_registers {}
foreach port {0 1 2 3} {
    set pad [$block findInst pad_lock_$port]
    set net [[$pad findITerm c2p] getNet]
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
        lappend lock_buffers [[$driver getInst] getName]
        set driver [[[$driver getInst] findITerm A] getNet]
        set driver [$driver getFirstOutput]
    }
    if {$driver eq "NULL" || ![string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 923 "lock\[$port\] is not driven by a register."
    }
    lappend lock_registers [list [$driver getInst] $pad]
}
if {[llength $lock_buffers] > 0} {
    remove_buffers {*}$lock_buffers
}
foreach pair $lock_registers {
    lassign $pair register pad
    lassign [[$pad findITerm c2p] getAvgXY] found pin_x pin_y
    set y [expr {$pin_y < [$core yMin] ? [$core yMin] + $inset : [$core yMax] - $inset}]
    $register setLocation [expr {$pin_x - [[$register getMaster] getWidth] / 2}] $y
}
utl::info FLW 922 "Lock registers: [llength $lock_buffers] buffers removed, [llength $lock_registers] registers moved to their pads."
