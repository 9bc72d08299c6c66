# Fences off after global placement, then the scan chains

set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
utl::info FLW 914 "Placement regions removed after global placement."

if {[info exists ::fence_nets]} {
    foreach name $::fence_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            $net setDoNotTouch 0
        }
    }
    utl::info FLW 919 "Nets released to the repair after global placement: [llength $::fence_nets]."
}

# Rows that end beside a bank stop 3 um short of it
# A row's NWell reaches 0.14 um past its end and a bank's lies 0.225 um inside
# its outline, so NW.b1's 1.8 um needs 2.165 um between row and bank; the
# floorplan's 2 um halo left 1.635 um beside the turned banks (416 markers in
# run r14). The detailed placer moves the few cells that stood in the trimmed
# sites.
set dbu [$block getDbUnitsPerMicron]
set end_halo [expr {round(3.0 * $dbu)}]
set side_halo [expr {round(2.0 * $dbu)}]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks [$inst getBBox]
    }
}
set trimmed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    foreach bank $banks {
        if {[$box yMin] >= [$bank yMax] + $side_halo || [$box yMax] <= [$bank yMin] - $side_halo} {
            continue
        }
        if {$x1 <= [$bank xMin] && $x1 > [$bank xMin] - $end_halo} {
            set x1 [expr {[$bank xMin] - $end_halo}]
        }
        if {$x0 >= [$bank xMax] && $x0 < [$bank xMax] + $end_halo} {
            set x0 [expr {[$bank xMax] + $end_halo}]
        }
    }
    if {$x0 == [$box xMin] && $x1 == [$box xMax]} {
        continue
    }
    set site [$row getSite]
    set pitch [$row getSpacing]
    set origin [$row getOrigin]
    set start [expr {[lindex $origin 0] + int(ceil(double($x0 - [lindex $origin 0]) / $pitch)) * $pitch}]
    set count [expr {($x1 - $start) / $pitch}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$count > 0} {
        odb::dbRow_create $block $name $site $start [lindex $origin 1] $orient HORIZONTAL $count $pitch
    }
    incr trimmed
}
utl::info FLW 916 "Rows trimmed beside the banks: $trimmed."

# Tie cells to their loads
# The fences took a bank's tie cells to the centre by their names, from where
# they drove its BIST pins over 1.4 mm of wire (run r14). Each now sits at the
# mean of its load pins, and the detailed placer legalizes it.
set moved 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    set xs 0.0
    set ys 0.0
    set loads 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || ![$term isOutputSignal]} {
            continue
        }
        foreach load [$net getITerms] {
            if {$load ne $term} {
                set point [$load getAvgXY]
                if {[lindex $point 0]} {
                    set xs [expr {$xs + [lindex $point 1]}]
                    set ys [expr {$ys + [lindex $point 2]}]
                    incr loads
                }
            }
        }
    }
    if {$loads > 0} {
        $inst setLocation [expr {round($xs / $loads)}] [expr {round($ys / $loads)}]
        incr moved
    }
}
utl::info FLW 917 "Tie cells moved to their loads: $moved."

source [file join [file dirname [info script]] scan_stitch.tcl]
