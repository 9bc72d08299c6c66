# Akeley-ASRC, implementation constraints: functional timing and test timing together

source /opt/signoff/sdc.tcl

# Functional clocks
create_clock -name mclk -period 8.680 [get_ports mclk]
create_clock -name in0_bclk -period 40.690 [get_ports in0_bclk]
create_clock -name in1_bclk -period 40.690 [get_ports in1_bclk]
create_clock -name in2_bclk -period 40.690 [get_ports in2_bclk]
create_clock -name in3_bclk -period 40.690 [get_ports in3_bclk]
create_clock -name house_bclk -period 40.690 [get_ports house_bclk]
create_clock -name spi_sck -period 50.000 [get_ports spi_sck]

# Test clock
# test_mode and scan_en are left free, so that the flow times and repairs the
# shift mode's paths too. In test mode MCLK replaces every other clock through
# the test clock muxes and runs at the 40 ns shift period, so it is a second
# clock on the MCLK port. The functional MCLK is stopped at the muxes' test
# inputs, and the two modes never meet.
create_clock -name mclk_test -period 40.000 -add [get_ports mclk]
set_sense -type clock -stop_propagation -clocks [get_clocks mclk] [get_pins u_core.u_mux_*/A1]
set_clock_groups -physically_exclusive -group [get_clocks mclk_test] \
    -group [get_clocks {mclk in0_bclk in1_bclk in2_bclk in3_bclk house_bclk spi_sck}]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Board
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Input ports, data and frame sync launched on the BCLK falling edge
foreach port {0 1 2 3} {
    set_input_delay -clock in${port}_bclk -clock_fall -max 15.0 [get_ports "in${port}_sdata in${port}_lrclk"]
    set_input_delay -clock in${port}_bclk -clock_fall -min 5.0 [get_ports "in${port}_sdata in${port}_lrclk"]
}

# House port
set_input_delay -clock house_bclk -clock_fall -max 15.0 [get_ports house_lrclk]
set_input_delay -clock house_bclk -clock_fall -min 5.0 [get_ports house_lrclk]
set_output_delay -clock house_bclk -clock_fall -max 28.690 [get_ports {out_sdata[*]}]
set_output_delay -clock house_bclk -clock_fall -min 0.0 [get_ports {out_sdata[*]}]

# SPI, mode 0
set_input_delay -clock spi_sck -max 40.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -min 5.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sck -clock_fall -max 30.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -clock_fall -min 0.0 [get_ports spi_miso]

# CS falls at least 10 ns before an SCK rising edge, so the falling-edge MISO
# register is released for the falling edge after it.
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -fall_to [get_clocks spi_sck]
set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -fall_to [get_clocks spi_sck]

# Status outputs on MCLK
set_output_delay -clock mclk -max 0.0 [get_ports {lock[*] spi_irq scan_out[*]}]
set_output_delay -clock mclk -min 0.0 [get_ports {lock[*] spi_irq scan_out[*]}]

# Asynchronous inputs
# reset_n and mute are bounded by one MCLK period, and the word clocks into the
# phase detectors' synchronizers by their latest arrival plus one period.
# The zero input delay on MCLK only gives the first paths a start.
set functional_clocks [get_clocks {mclk in0_bclk in1_bclk in2_bclk in3_bclk house_bclk spi_sck}]
set_input_delay -clock mclk 0.0 [get_ports {reset_n mute}]
set_max_delay 8.680 -ignore_clock_latency -from [get_ports {reset_n mute}] -to $functional_clocks
set_false_path -hold -from [get_ports {reset_n mute}] -to $functional_clocks
set_max_delay 23.680 -ignore_clock_latency -from [get_ports {in0_lrclk in1_lrclk in2_lrclk in3_lrclk house_lrclk}] -to [get_clocks mclk]
set_false_path -hold -from [get_ports {in0_lrclk in1_lrclk in2_lrclk in3_lrclk house_lrclk}] -to [get_clocks mclk]

# Crossings
# Held data with a toggle and the control resets, bounded by one MCLK period.
foreach clock {in0_bclk in1_bclk in2_bclk in3_bclk house_bclk spi_sck} {
    set_max_delay 8.680 -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks mclk]
    set_false_path -hold -from [get_clocks $clock] -to [get_clocks mclk]
}
foreach clock {in0_bclk in1_bclk in2_bclk in3_bclk house_bclk spi_sck} {
    set_max_delay 8.680 -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks $clock]
    set_false_path -hold -from [get_clocks mclk] -to [get_clocks $clock]
}

# Scan paths between two bit clock or SPI domains exist only while scan_en is
# high, which is in test mode alone, where they are timed on mclk_test.
set slow_clocks {in0_bclk in1_bclk in2_bclk in3_bclk house_bclk spi_sck}
foreach from $slow_clocks {
    foreach to $slow_clocks {
        if {$from ne $to} {
            set_false_path -from [get_clocks $from] -to [get_clocks $to]
        }
    }
}

# Tester ports on the test clock
set tester_inputs [get_ports {reset_n mute test_mode scan_en scan_in[*] spi_cs_n spi_mosi house_lrclk in*_lrclk in*_sdata}]
set_input_delay -clock mclk_test -max 15.0 -add_delay $tester_inputs
set_input_delay -clock mclk_test -min 5.0 -add_delay $tester_inputs
set_output_delay -clock mclk_test -max 8.0 -add_delay [all_outputs]
set_output_delay -clock mclk_test -min 0.0 -add_delay [all_outputs]

# Scan data moves only in test mode, where mclk_test times it. The chains'
# links between functional domains are therefore left out of the functional
# clocks' timing. The SCD pins exist only once the flops are swapped for their
# scan twins, and the flow reads this file again at that point.
set_false_path -from $functional_clocks -to [get_pins -quiet */SCD]
