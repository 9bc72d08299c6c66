# Wire and via parasitics at each corner, as sign-off extracts them
# Sign-off scales capacitance by 1.12 at the slow corner and by 0.88 at the fast
# one, and takes 20 ohm a cut on Via1 to Via4, 4 on TopVia1 and 2.2 on TopVia2.
# Repaired on the platform's nominal figures, nets came out up to 7% over their
# load limit at sign-off (r11: 304.6 fF, r12: 320.7 fF, against 300). The
# platform's figures are read from its file and scaled for each corner.
source $::env(PLATFORM_DIR)/setRC.tcl

set cuts {Via1 2.0e-2 Via2 2.0e-2 Via3 2.0e-2 Via4 2.0e-2 TopVia1 4.0e-3 TopVia2 2.2e-3}
set platform [open $::env(PLATFORM_DIR)/setRC.tcl]
set lines [split [read $platform] "\n"]
close $platform

foreach {corner scale} {slow 1.12 fast 0.88} {
    foreach line $lines {
        if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance \
                -capacitance [expr {$capacitance * $scale}]
        } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
            set_wire_rc -corner $corner $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
    }
    dict for {via resistance} $cuts {
        set_layer_rc -corner $corner -via $via -resistance $resistance
    }
}
