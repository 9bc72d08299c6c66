# Rows cut clear of the banks and out of the gaps between them
# A row's NWell must stay 1.8 um (NW.b1) from a bank's NWell, which is another
# net to the deck. The turned banks' NWell lies 1.6 um inside their outline, so
# rows end 2 um short of every bank on all sides.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

# The gaps between banks carry the pads' wiring and hold no cell. They are
# cut out of the rows rather than blocked, because the global placer counts a
# placement blockage against every fence region (GPL-0302, a negative target
# density in each lane's strip).
set block [ord::get_db_block]
set gaps {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend gaps [$blockage getBBox]
    }
}
set cut 0
foreach gap $gaps {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= [$gap yMax] || [$box yMax] <= [$gap yMin]
            || [$box xMin] >= [$gap xMax] || [$box xMax] <= [$gap xMin]} {
            continue
        }
        set site [$row getSite]
        set pitch [$row getSpacing]
        set orient [$row getOrient]
        set name [$row getName]
        set y [lindex [$row getOrigin] 1]
        set x0 [$box xMin]
        set x1 [$box xMax]
        odb::dbRow_destroy $row
        set left [expr {([$gap xMin] - $x0) / $pitch}]
        if {$left > 0} {
            odb::dbRow_create $block ${name}_a $site $x0 $y $orient HORIZONTAL $left $pitch
        }
        set start [expr {$x0 + int(ceil(double([$gap xMax] - $x0) / $pitch)) * $pitch}]
        set right [expr {($x1 - $start) / $pitch}]
        if {$right > 0} {
            odb::dbRow_create $block ${name}_b $site $start $y $orient HORIZONTAL $right $pitch
        }
        incr cut
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
    }
}
utl::info FLW 915 "Rows cut $cut times at [llength $gaps] gaps between the banks."
