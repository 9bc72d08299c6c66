# Placement regions: each lane in a strip along its sample bank's pin edge, the interpolator at the core centre
# Global placement alone holds the fences. flow/regions_off.tcl removes them
# after it, so that repair, tree and antenna cells may go anywhere.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_depth 200.0
set bank_halo 2.0
set centre_density 0.5

proc um_box {box} {
    global dbu
    return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc fence {name box members} {
    global block dbu
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    utl::info FLW 911 [format "Region %s: %d cells in %.1f %.1f %.1f %.1f um." $name [llength $members] {*}$box]
}

# Members by module path
set lanes [dict create 0 {} 1 {} 2 {} 3 {}]
set sample_banks [dict create]
set interpolator {}
set interpolator_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] && [regexp {^u_core\.gen_lane\\?\[(\d)\\?\]\.u_lane\.u_sample_bank\.} $name -> lane]} {
        dict set sample_banks $lane $inst
    }
    if {![$master isCore]} {
        continue
    }
    if {[regexp {^u_core\.gen_lane\\?\[(\d)\\?\]\.u_lane\.} $name -> lane]} {
        dict lappend lanes $lane $inst
    } elseif {[string match {u_core.u_coef.*} $name] && ![string match {u_core.u_coef.bank_out_q*} $name]} {
        # The banks' read registers stay free to sit at the coefficient banks' pins
        lappend interpolator $inst
        set interpolator_area [expr {$interpolator_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}

# Lane strips
# The sample bank's pin edge faces the core centre, so the strip is the band
# of that depth on the bank's inner side, as long as the bank.
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
for {set lane 0} {$lane < 4} {incr lane} {
    if {![dict exists $sample_banks $lane]} {
        utl::error FLW 912 "No sample bank for lane $lane."
    }
    set bank [dict get $sample_banks $lane]
    lassign [um_box [$bank getBBox]] x0 y0 x1 y1
    set gap [expr {$bank_halo + 0.5}]
    switch [$bank getOrient] {
        MX   { set strip [list $x0 [expr {$y1 + $gap}] $x1 [expr {$y1 + $gap + $strip_depth}]] }
        R0   { set strip [list $x0 [expr {$y0 - $gap - $strip_depth}] $x1 [expr {$y0 - $gap}]] }
        R270 { set strip [list [expr {$x0 - $gap - $strip_depth}] $y0 [expr {$x0 - $gap}] $y1] }
        R90  { set strip [list [expr {$x1 + $gap}] $y0 [expr {$x1 + $gap + $strip_depth}] $y1] }
        default { utl::error FLW 913 "Sample bank $lane has orientation [$bank getOrient]." }
    }
    fence lane$lane $strip [dict get $lanes $lane]
}

# Interpolator at the centre, a square at half density
set half [expr {sqrt($interpolator_area / $centre_density) / 2.0}]
fence interpolator [list [expr {$centre_x - $half}] [expr {$centre_y - $half}] \
    [expr {$centre_x + $half}] [expr {$centre_y + $half}]] $interpolator
