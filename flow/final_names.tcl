# Net names apart from instance names
# Yosys refuses a netlist in which a net and an instance share a name, and
# the tree steps name a trunk, balance or tap buffer and its output net alike.
# Such nets get a suffix before the final netlist is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "Nets renamed apart from instances: $renamed"
