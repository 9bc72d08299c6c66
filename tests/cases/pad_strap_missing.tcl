# Bad power grid: the strap from pad_vdd_n0 to the VDD ring removed
set block [ord::get_db_block]
set pad [[$block findInst pad_vdd_n0] getBBox]
foreach swire [[$block findNet VDD] getSWires] {
    foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ni {TopMetal1 TopMetal2}
            || [$sbox xMin] >= [$pad xMax] || [$sbox xMax] <= [$pad xMin]
            || [$sbox yMin] >= [$pad yMax] || [$sbox yMax] <= [$pad yMin]} {
            continue
        }
        puts "Removing [[$sbox getTechLayer] getName] strap ([$sbox xMin] [$sbox yMin]) ([$sbox xMax] [$sbox yMax]) of VDD"
        odb::dbSBox_destroy $sbox
    }
}
