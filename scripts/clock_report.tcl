# MCLK tree report: insertion, skew, SRAM lead and hold-buffer share at the slow corner
# Run: ODB=... [SPEF=...] [LIMITS=...] [DAMAGE=...] LIBS="..." PLATFORM_DIR=... openroad -exit scripts/clock_report.tcl

set skew_limit 0.6
set insertion_limit 3.5
set hold_share_limit 8.0
set sram_lead_plan 0.15
if {[info exists ::env(LIMITS)] && $::env(LIMITS) ne ""} {
    puts "Limits from $::env(LIMITS)"
    source $::env(LIMITS)
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
    puts "FAIL no database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "(ODB unset)"}]"
    exit 1
}
read_db $::env(ODB)
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
    puts "Applying $::env(DAMAGE)"
    source $::env(DAMAGE)
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_sdc constraints/akeley_asrc_func.sdc

# Parasitics
# Clocks are propagated before the parasitics are estimated, because OpenROAD
# leaves clock nets without wire parasitics while the clocks are ideal.
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted ($::env(SPEF))"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "Clocks propagated, parasitics $parasitics"
report_worst_slack -max -digits 3

# MCLK sinks: rising-edge flops and SRAM clock pins
set flops {}
set srams {}
foreach pin [all_registers -clock mclk -rise_clock mclk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13* $master]} {
        lappend srams $pin
    } elseif {[regexp {^sg13g2_s?df} $master]} {
        lappend flops $pin
    }
}

proc arrival {pin side} {
    return [get_property $pin arrival_${side}_rise]
}

# Clock buffers from the MCLK pad to each sink
# The walk goes back through buffers, inverters and clock gates only, and
# keeps each net's count, so the shared trunk is walked once. A sink that
# ends anywhere but the pad gets -1.
set block [ord::get_db_block]
set pad_net [[[$block findInst pad_mclk] findITerm p2c] getNet]
set buffers_at [dict create [$pad_net getName] 0]
proc buffers_from_pad {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set walked {}
    set count -1
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        if {[dict exists $::buffers_at [$net getName]]} {
            set count [dict get $::buffers_at [$net getName]]
            break
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getInst] getMaster]
        if {[regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} [$master getName]]} {
            set input A
        } elseif {[string match sg13g2_slgcp* [$master getName]]} {
            set input CLK
        } else {
            break
        }
        lappend walked [$net getName] [expr {$input eq "A"}]
        set iterm [[$driver getInst] findITerm $input]
    }
    foreach {is_buffer name} [lreverse $walked] {
        if {$count >= 0} {
            incr count $is_buffer
        }
        dict set ::buffers_at $name $count
    }
    return $count
}
set stages {}
set untreed {}
foreach pin [concat $flops $srams] {
    set buffers [buffers_from_pad $pin]
    dict set stages [get_full_name $pin] $buffers
    if {$buffers <= 0} {
        lappend untreed [get_full_name $pin]
    }
}
puts [format "Clock buffers from pad_mclk to each sink: %d to %d" \
    [tcl::mathfunc::min {*}[dict values $stages]] [tcl::mathfunc::max {*}[dict values $stages]]]

# Insertion from the mclk port, through its pad
set late {}
set early {}
foreach pin $flops {
    lappend late [arrival $pin max]
    lappend early [arrival $pin min]
}
set count [llength $flops]
set flop_mean [expr {[tcl::mathop::+ {*}$late] / $count}]
puts [format "Flops on MCLK: %d, insertion min %.3f max %.3f mean %.3f ns" \
    $count [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $flop_mean]

set sinks $flops
foreach pin $srams {
    set latest [arrival $pin max]
    set earliest [arrival $pin min]
    lappend late $latest
    lappend early $earliest
    lappend sinks $pin
    puts [format "  %-60s %.3f to %.3f ns, %.3f ns ahead of the flop mean (plan %.2f), %d buffers" \
        [get_full_name $pin] $earliest $latest [expr {$flop_mean - $latest}] $sram_lead_plan \
        [dict get $stages [get_full_name $pin]]]
}
puts "SRAM clock pins on MCLK: [llength $srams]"
set insertion [tcl::mathfunc::max {*}$late]

# Skew
# Latest late arrival less earliest early arrival, both with the SDC's OCV
# derates, less the pessimism on the path that the two sinks share.
set latest_index [lsearch -exact $late $insertion]
set earliest_index [lsearch -exact $early [tcl::mathfunc::min {*}$early]]
proc tree_path {pin} {
    set path {}
    set iterm [sta::sta_to_db_pin $pin]
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        lappend path "[$inst getName]/[[$driver getMTerm] getName]"
        set iterm ""
        foreach input {A CLK p2c} {
            set candidate [$inst findITerm $input]
            if {$candidate ne "NULL" && [$candidate isInputSignal]} {
                set iterm $candidate
                break
            }
        }
        if {$iterm eq ""} {
            break
        }
    }
    return $path
}
set common ""
foreach pin [tree_path [lindex $sinks $latest_index]] {
    if {$pin in [tree_path [lindex $sinks $earliest_index]]} {
        set common $pin
        break
    }
}
set credit 0.0
if {$common ne ""} {
    set credit [expr {[arrival [get_pins $common] max] - [arrival [get_pins $common] min]}]
}
set skew [expr {$insertion - [lindex $early $earliest_index] - $credit}]
puts [format "Skew %.3f ns: latest %s %.3f, earliest %s %.3f, common path to %s (%.3f)" \
    $skew [get_full_name [lindex $sinks $latest_index]] $insertion \
    [get_full_name [lindex $sinks $earliest_index]] [lindex $early $earliest_index] \
    [expr {$common eq "" ? "none" : $common}] $credit]

# Hold buffers over standard-cell area
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
set dbu [$block getDbUnitsPerMicron]
set hold_share [expr {100.0 * $hold_area / $cell_area}]
puts [format "Hold buffers: %d, %.0f of %.0f um2 standard-cell area (%.2f%%)" \
    $hold_count [expr {$hold_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}] $hold_share]

# Targets
set failures 0
proc check {pass label value limit} {
    if {$pass} {
        puts [format "PASS %s %.3f within %.3f" $label $value $limit]
    } else {
        puts [format "FAIL %s %.3f over %.3f" $label $value $limit]
        incr ::failures
    }
}
check [expr {$skew <= $skew_limit}] "MCLK skew" $skew $skew_limit
check [expr {$insertion <= $insertion_limit}] "MCLK insertion" $insertion $insertion_limit
check [expr {$hold_share < $hold_share_limit}] "hold-buffer share" $hold_share $hold_share_limit
if {[llength $srams] != 8 || $count == 0} {
    puts "FAIL expected eight SRAM clock pins and some flops on MCLK"
    incr failures
}

# A tree to measure
if {[llength $untreed] > 0} {
    puts "FAIL no clock tree: [llength $untreed] of [dict size $stages] MCLK sinks have no clock buffer\
        after pad_mclk or are not reached from it, first [lindex $untreed 0]"
    incr failures
}
if {$insertion <= 0.0 || $skew <= 0.0} {
    puts [format "FAIL MCLK tree not measured: insertion %.3f ns, skew %.3f ns" $insertion $skew]
    incr failures
}
exit [expr {$failures > 0}]
