# Chains of rebuffer cells left by timing repair
# On this kit rebuffering can string dozens of rebuffer cells along a side
# path, which then fails. A repair round is therefore followed by taking out
# every chain of three or more such cells and repairing those paths again
# without buffering. remove_buffers strips every buffer when given no names,
# so it only runs on a list that is not empty.
proc remove_rebuffer_chains {} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
            lappend chained [$inst getName] [[$driver getInst] getName]
        }
    }
    set chained [lsort -unique $chained]
    if {[llength $chained] < 3} {
        return 0
    }
    utl::info FLW 920 "Removing [llength $chained] chained rebuffer cells."
    remove_buffers {*}$chained
    return 1
}

