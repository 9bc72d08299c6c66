# Straps from the sixteen core supply pads to the core ring
# Run: ODB=... [DAMAGE=tests/cases/....tcl] openroad -no_init -exit scripts/check_pad_straps.tcl
# Sourced on a loaded database (scripts/check_floorplan.tcl), it reads nothing
# and adds its failures to the caller's global failures count.

namespace eval pad_straps {
    proc box {object} {
        return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
    }

    proc overlap {a b} {
        lassign $a ax0 ay0 ax1 ay1
        lassign $b bx0 by0 bx1 by1
        return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
    }

    # How a strap reaches a shape of its net: overlapping on the same layer,
    # or through TopVia2 cuts inside the overlap on the other top layer
    proc link {net layer strap target_layer target cuts} {
        if {![overlap $strap $target]} {
            return ""
        }
        if {$layer eq $target_layer} {
            return "overlap"
        }
        lassign $strap sx0 sy0 sx1 sy1
        lassign $target tx0 ty0 tx1 ty1
        set count 0
        foreach cut $cuts {
            lassign $cut owner x y
            if {$owner eq $net && $x >= max($sx0, $tx0) && $x <= min($sx1, $tx1)
                && $y >= max($sy0, $ty0) && $y <= min($sy1, $ty1)} {
                incr count
            }
        }
        return [expr {$count ? "$count vias" : ""}]
    }

    # Every variable stays local here, so that a caller's are left alone.
    proc check {} {
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set top_layers {TopMetal1 TopMetal2}

        # Supply wires, ring sides and TopVia2 cuts on the top layers
        set wires {}
        set rings {}
        set cuts {}
        foreach net [$block getNets] {
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    if {[$sbox isVia]} {
                        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                        if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} {
                            lappend cuts [list [$net getName] {*}[$sbox getViaXY]]
                        }
                        continue
                    }
                    set layer [[$sbox getTechLayer] getName]
                    if {$layer ni $top_layers} {
                        continue
                    }
                    lappend wires [list [$net getName] $layer [box $sbox] [$sbox getWireShapeType]]
                    if {[$sbox getWireShapeType] eq "RING"} {
                        lappend rings [list [$net getName] $layer [box $sbox]]
                    }
                }
            }
        }

        # At least as wide as the ring itself
        set min_width [expr {10 * $dbu}]
        lassign [box [$block getCoreArea]] cx0 cy0 cx1 cy1
        set supply_pins {sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss}
        set pads 0
        set failures 0
        puts [format "%-12s %-5s %-3s %-9s %-34s %6s  %-9s %-9s" pad side net layer "strap (um)" width pad ring]
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![dict exists $supply_pins $master]} {
                continue
            }
            incr pads
            set iterm [$inst findITerm [dict get $supply_pins $master]]
            set net [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
            set pad [box [$inst getBBox]]
            lassign $pad px0 py0 px1 py1
            if {$py0 >= $cy1} {
                set side north
            } elseif {$py1 <= $cy0} {
                set side south
            } elseif {$px0 >= $cx1} {
                set side east
            } else {
                set side west
            }
            set pins {}
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                if {[$layer getName] in $top_layers} {
                    lappend pins [list [$layer getName] [box $rect]]
                }
            }

            # The strap leaves the pad towards the core and links one of the
            # pad's pins to the net's ring side.
            set found ""
            foreach wire $wires {
                lassign $wire owner layer strap type
                if {$owner ne $net || $type eq "RING" || ![overlap $strap $pad]} {
                    continue
                }
                lassign $strap sx0 sy0 sx1 sy1
                set leaves [dict get [dict create north [expr {$sy0 < $py0}] south [expr {$sy1 > $py1}] \
                    east [expr {$sx0 < $px0}] west [expr {$sx1 > $px1}]] $side]
                set pad_link ""
                foreach pin $pins {
                    set pad_link [link $net $layer $strap {*}$pin $cuts]
                    if {$pad_link ne ""} {
                        break
                    }
                }
                set ring_link ""
                foreach ring $rings {
                    lassign $ring ring_net ring_layer ring_box
                    if {$ring_net eq $net} {
                        set ring_link [link $net $layer $strap $ring_layer $ring_box $cuts]
                        if {$ring_link ne ""} {
                            break
                        }
                    }
                }
                if {$leaves && $pad_link ne "" && $ring_link ne ""} {
                    set found [list $layer $strap $pad_link $ring_link]
                    break
                }
            }
            if {$found eq ""} {
                puts [format "%-12s %-5s %-3s %-9s %-34s %6s  %-9s %-9s FAIL no strap from the pad to the %s ring" \
                    [$inst getName] $side $net - - - - - $net]
                incr failures
                continue
            }

            # Width, and shapes of other nets or of the pad's other pins on the strap's layer
            lassign $found layer strap pad_link ring_link
            lassign $strap sx0 sy0 sx1 sy1
            set width [expr {$side in {north south} ? $sx1 - $sx0 : $sy1 - $sy0}]
            set shorts {}
            foreach wire $wires {
                lassign $wire owner other_layer other
                if {$owner ne $net && $other_layer eq $layer && [overlap $strap $other]} {
                    lappend shorts $owner
                }
            }
            foreach other [$inst getITerms] {
                if {$other eq $iterm} {
                    continue
                }
                foreach geometry [$other getGeometries] {
                    lassign $geometry other_layer rect
                    if {[$other_layer getName] eq $layer && [overlap $strap [box $rect]]} {
                        lappend shorts [[$other getMTerm] getName]
                    }
                }
            }
            set problems {}
            if {$width < $min_width} {
                lappend problems [format "narrower than %.1f um" [expr {double($min_width) / $dbu}]]
            }
            if {$shorts ne ""} {
                lappend problems "touches [join [lsort -unique $shorts] {, }] on $layer"
            }
            puts [format "%-12s %-5s %-3s %-9s %-34s %6.2f  %-9s %-9s %s" [$inst getName] $side $net $layer \
                [format "(%.2f %.2f) (%.2f %.2f)" {*}[lmap value $strap {expr {double($value) / $dbu}}]] \
                [expr {double($width) / $dbu}] $pad_link $ring_link \
                [expr {$problems eq "" ? "PASS" : "FAIL [join $problems {, }]"}]]
            if {$problems ne ""} {
                incr failures
            }
        }
        if {$pads != 16} {
            puts "FAIL $pads core supply pads, 16 expected"
            incr failures
        }
        puts "[expr {$failures ? "PAD STRAP CHECK FAIL" : "PAD STRAP CHECK PASS"}] ($pads pads, $failures failed)"
        return $failures
    }
}

if {[ord::get_db_block] eq "NULL"} {
    if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
        puts "FAIL no database (ODB)"
        exit 1
    }
    read_db $::env(ODB)
    if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
        puts "Applying $::env(DAMAGE)"
        source $::env(DAMAGE)
    }
    exit [expr {[pad_straps::check] ? 1 : 0}]
}
incr ::failures [pad_straps::check]
