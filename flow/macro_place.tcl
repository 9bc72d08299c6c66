# SRAM pinwheel: two banks a side, flush with the core edge, pin edge facing the centre

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {double([$core xMin]) / $dbu}]
set y0 [expr {double([$core yMin]) / $dbu}]
set x1 [expr {double([$core xMax]) / $dbu}]
set y1 [expr {double([$core yMax]) / $dbu}]

# Banks by name: coefficient bank b (gen_bank[b]) and lane l's sample bank (gen_lane[l])
set banks [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {u_coef\.gen_bank\\?\[(\d)\\?\]} $name -> index]} {
        dict set banks C$index $inst
    } elseif {[regexp {gen_lane\\?\[(\d)\\?\]} $name -> index]} {
        dict set banks S$index $inst
    } else {
        utl::error FLW 902 "Macro $name is neither a coefficient nor a sample bank."
    }
}
if {[dict size $banks] != 8} {
    utl::error FLW 903 "Found [dict size $banks] of the eight SRAM banks."
}

# A bank's long side runs along the core edge, with its lower left corner at
# the place given below. Its pins lie on the long side
# of the LEF's south edge, so the south banks are mirrored (MX), the east bank
# turned R270 and the west R90, which faces every pin edge to the centre.
set master [[dict get $banks C0] getMaster]
set length [expr {double([$master getWidth]) / $dbu}]
set depth [expr {double([$master getHeight]) / $dbu}]
set side [expr {$x1 - $x0}]
set gap [expr {($side - 2 * $length - $depth) / 2}]
utl::info FLW 904 [format "Core %.2f um, bank gaps %.2f um." $side $gap]

set places [dict create \
    C0 [list $x0 $y0 MX] \
    S0 [list [expr {$x0 + $length + $gap}] $y0 MX] \
    C1 [list [expr {$x1 - $depth}] $y0 R270] \
    S1 [list [expr {$x1 - $depth}] [expr {$y0 + $length + $gap}] R270] \
    C2 [list [expr {$x1 - $length}] [expr {$y1 - $depth}] R0] \
    S2 [list [expr {$x1 - 2 * $length - $gap}] [expr {$y1 - $depth}] R0] \
    C3 [list $x0 [expr {$y1 - $length}] R90] \
    S3 [list $x0 [expr {$y1 - 2 * $length - $gap}] R90]]

dict for {bank place} $places {
    lassign $place x y orientation
    set inst [dict get $banks $bank]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus LOCKED
}

# Blocked gaps
# The channel between the two banks of a side and the corner channel after
# them carry the wiring from the pads, so no cell is placed there. A corner
# bank's first 191 um of pin edge faces a corner channel, which keeps a band of
# rows along that edge for the bank's output registers, 2 um of it the rows'
# halo. Along a turned bank the rows cross the band, whose 38 um then hold two
# scan flops (16.8 um) a row; along an upright bank 17 um give four rows.
set band_upright 17.0
set band_turned 38.0
set gaps [list \
    [list [expr {$x0 + $length}] $y0 [expr {$x0 + $length + $gap}] [expr {$y0 + $depth}]] \
    [list [expr {$x1 - $depth - $gap}] $y0 [expr {$x1 - $depth - $band_turned}] [expr {$y0 + $depth}]] \
    [list [expr {$x1 - $depth}] [expr {$y0 + $length}] $x1 [expr {$y0 + $length + $gap}]] \
    [list [expr {$x1 - $depth}] [expr {$y1 - $depth - $gap}] $x1 [expr {$y1 - $depth - $band_upright}]] \
    [list [expr {$x1 - $length - $gap}] [expr {$y1 - $depth}] [expr {$x1 - $length}] $y1] \
    [list [expr {$x0 + $depth + $band_turned}] [expr {$y1 - $depth}] [expr {$x0 + $depth + $gap}] $y1] \
    [list $x0 [expr {$y1 - $length - $gap}] [expr {$x0 + $depth}] [expr {$y1 - $length}]] \
    [list $x0 [expr {$y0 + $depth + $band_upright}] [expr {$x0 + $depth}] [expr {$y0 + $depth + $gap}]]]
foreach gap_box $gaps {
    create_blockage -region $gap_box
}

source [file join [file dirname [info script]] regions.tcl]
