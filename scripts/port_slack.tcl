# Slack of each port group against its board budget, func mode, one corner

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set clock_tree_built 1
read_sdc constraints/akeley_asrc_func.sdc
set_propagated_clock [all_clocks]

puts [format "WORST\t%.4f\t%.4f" [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

# Port groups: row of the board timing table, name, budget, then the paths
# The word clocks reach both their port's receiver and a phase detector's
# synchronizer on MCLK; the two are separate budgets.
set groups {
    input  in0         {valid 5 to 15 ns after in0_bclk falls}
        {-from [get_ports {in0_sdata in0_lrclk}] -to [get_clocks in0_bclk]}
    input  in1         {valid 5 to 15 ns after in1_bclk falls}
        {-from [get_ports {in1_sdata in1_lrclk}] -to [get_clocks in1_bclk]}
    input  in2         {valid 5 to 15 ns after in2_bclk falls}
        {-from [get_ports {in2_sdata in2_lrclk}] -to [get_clocks in2_bclk]}
    input  in3         {valid 5 to 15 ns after in3_bclk falls}
        {-from [get_ports {in3_sdata in3_lrclk}] -to [get_clocks in3_bclk]}
    input  house_lrclk {valid 5 to 15 ns after house_bclk falls}
        {-from [get_ports house_lrclk] -to [get_clocks house_bclk]}
    output out_sdata   {valid within 12 ns of house_bclk falling, 10 pF}
        {-to [get_ports {out_sdata[*]}]}
    spi_in spi_in      {10 ns setup and 5 ns hold at spi_sck rising}
        {-from [get_ports {spi_mosi spi_cs_n}] -to [get_clocks spi_sck]}
    miso   spi_miso    {valid 20 ns after spi_sck falls, 10 pF}
        {-to [get_ports spi_miso]}
    async  reset_mute  {one MCLK period (8.680 ns)}
        {-from [get_ports {reset_n mute}]}
    async  word_clocks {latest arrival and one MCLK period (23.680 ns)}
        {-from [get_ports {in0_lrclk in1_lrclk in2_lrclk in3_lrclk house_lrclk}] -to [get_clocks mclk]}
    status lock_irq    {output delay 0 on mclk}
        {-to [get_ports {lock[*] spi_irq}]}
}

foreach {row name budget paths} $groups {
    foreach side {max min} {
        set ends [eval [list find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] $paths]
        if {![llength $ends]} {
            puts [join [list GROUP $row $name $budget $side none] \t]
            continue
        }
        set end [lindex $ends 0]
        puts [join [list GROUP $row $name $budget $side \
            [format %.4f [get_property $end slack]] \
            [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]] \t]
    }
}
