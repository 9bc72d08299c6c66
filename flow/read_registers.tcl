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

# Status registers at their pads
# The lock flags and the SPI interrupt each leave through a register of their
# own, and a pad takes 4.8 ns into the board's 10 pF, so each register moves to
# the core edge nearest its pad with any buffer between them removed (run r24:
# lock[3] 2.85 mm from its pad, -1.58 ns; spi_irq -0.44 ns at global route).
set core [$block getCoreArea]
set status_buffers {}
set status_registers {}
foreach name {pad_lock_0 pad_lock_1 pad_lock_2 pad_lock_3 pad_spi_irq} {
    set pad [$block findInst $name]
    set driver [[[$pad findITerm c2p] getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
        lappend status_buffers [[$driver getInst] getName]
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || ![string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 923 "$name is not driven by a register."
    }
    lappend status_registers [list [$driver getInst] $pad]
}
if {[llength $status_buffers] > 0} {
    remove_buffers {*}$status_buffers
}
foreach pair $status_registers {
    lassign $pair register pad
    lassign [[$pad findITerm c2p] getAvgXY] found pin_x pin_y
    set x [expr {min(max($pin_x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($pin_y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $y
}
utl::info FLW 922 "Status registers: [llength $status_buffers] buffers removed, [llength $status_registers] registers moved to their pads."
