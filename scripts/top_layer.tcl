# Signal wiring above the top routing layer
# Run: ODB=... [DAMAGE=...] TOP=Metal5 openroad -no_init -exit scripts/top_layer.tcl
# Ports' bond-pad pins are left out; every routed segment and via of a signal
# or clock net is counted.
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
    puts "FAIL no database"
    exit 1
}
read_db $::env(ODB)
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
    source $::env(DAMAGE)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top [[$tech findLayer $::env(TOP)] getRoutingLevel]
set nets 0
set segments 0
set checked 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr checked
    set above 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set layer [[[$decoder getVia] getTopLayer] getRoutingLevel]
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
            set layer [[$decoder getLayer] getRoutingLevel]
        } else {
            continue
        }
        if {$layer > $top} {
            incr above
        }
    }
    if {$above} {
        incr nets
        incr segments $above
        if {$nets <= 5} {
            puts "  [$net getName]: $above shapes above $::env(TOP)"
        }
    }
}
if {$checked == 0} {
    puts "FAIL no routed signal net in [file tail $::env(ODB)]"
    exit 1
}
if {$nets} {
    puts "FAIL $nets of $checked routed signal nets have $segments shapes above $::env(TOP)"
    exit 1
}
puts "PASS no shape of $checked routed signal nets lies above $::env(TOP)"
