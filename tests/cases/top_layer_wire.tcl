# A TopMetal1 segment on a routed signal net, for the top-layer check's bad input
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer TopMetal1]
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        set encoder [odb::dbWireEncoder]
        $encoder begin [$net getWire]
        $encoder newPath $layer ROUTED
        $encoder addPoint 1000000 1000000
        $encoder addPoint 1010000 1000000
        $encoder end
        puts "TopMetal1 segment added to [$net getName]"
        break
    }
}
