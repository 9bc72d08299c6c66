# Akeley-ASRC, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name mclk -period 8.680 [get_ports mclk]
create_clock -name in0_bclk -period 40.690 [get_ports in0_bclk]
create_clock -name in1_bclk -period 40.690 [get_ports in1_bclk]
create_clock -name in2_bclk -period 40.690 [get_ports in2_bclk]
create_clock -name in3_bclk -period 40.690 [get_ports in3_bclk]
create_clock -name house_bclk -period 40.690 [get_ports house_bclk]
create_clock -name spi_sck -period 50.000 [get_ports spi_sck]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Functional mode: the test clock and reset muxes pass the functional clocks and resets.
set_case_analysis 0 [get_ports test_mode]
# The timer keeps a mux's unselected input live under case analysis, so the
# test clock inputs of the clock muxes are cut here to keep MCLK out of the
# functional domains.
set_disable_timing -from A1 -to X [get_cells u_core.u_mux_*]
# Scan is inserted after synthesis and shifts only in the shift mode.
set_case_analysis 0 [get_ports scan_en]
# The kit's scan flops keep their scan data checks whatever the enable. The
# scan links cross domains but move data only in the shift mode, so here they
# are bounded by its 40 ns period, and the shift mode checks their hold.
# Proof that the hold exception covers no functional path: a scan flop's next
# state is SCE ? SCD : D (its Liberty function), and every SCE is driven from
# scan_en, held at 0 by the case analysis above, so no value
# on SCD ever reaches Q.
set_max_delay 40.0 -ignore_clock_latency -to [get_pins */SCD]
set_false_path -hold -to [get_pins */SCD]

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

# House port, output data launched on the falling edge and valid 12 ns after it
set_input_delay -clock house_bclk -clock_fall -max 15.0 [get_ports house_lrclk]
set_input_delay -clock house_bclk -clock_fall -min 5.0 [get_ports house_lrclk]
set_output_delay -clock house_bclk -clock_fall -max 28.690 [get_ports {out_sdata[*]}]
set_output_delay -clock house_bclk -clock_fall -min 0.0 [get_ports {out_sdata[*]}]

# SPI, mode 0
set_input_delay -clock spi_sck -max 40.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -min 5.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sck -clock_fall -max 30.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -clock_fall -min 0.0 [get_ports spi_miso]

# spi_cs_n also resets the shifter, and the MISO register runs on the falling
# edge. CS falls at least 10 ns before an SCK rising edge, so the first falling
# edge that can meet the released register is the one after that rising edge.
# The bench asserts this part of the protocol on every transfer (SCK low when CS
# falls, no falling SCK edge within 35 ns of the fall).
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -fall_to [get_clocks spi_sck]
set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -fall_to [get_clocks spi_sck]

# Status outputs on MCLK
set_output_delay -clock mclk -max 0.0 [get_ports {lock[*] spi_irq}]
set_output_delay -clock mclk -min 0.0 [get_ports {lock[*] spi_irq}]

# Scan ports, idle here
set_input_delay -clock mclk -max 2.0 [get_ports {scan_in[*]}]
set_input_delay -clock mclk -min 1.0 [get_ports {scan_in[*]}]
set_output_delay -clock mclk -max 0.0 [get_ports {scan_out[*]}]
set_output_delay -clock mclk -min 0.0 [get_ports {scan_out[*]}]

# Asynchronous inputs
# reset_n asserts asynchronously and is released through each domain's own
# synchronizer, and mute is synchronized to MCLK. Each is bounded by one MCLK
# period so that every synchronizer sees it within a cycle.
# The zero input delay on MCLK only gives these paths a start.
set_input_delay -clock mclk 0.0 [get_ports {reset_n mute}]
set_max_delay 8.680 -ignore_clock_latency -from [get_ports {reset_n mute}]
set_false_path -hold -from [get_ports {reset_n mute}]

# The word clocks also feed the phase detectors' synchronizers on MCLK, where
# they are asynchronous. The bound counts from the bit clock edge, so it is the
# port's latest arrival (15 ns) plus one MCLK period.
set_max_delay 23.680 -ignore_clock_latency -from [get_ports {in0_lrclk in1_lrclk in2_lrclk in3_lrclk house_lrclk}] -to [get_clocks mclk]
set_false_path -hold -from [get_ports {in0_lrclk in1_lrclk in2_lrclk in3_lrclk house_lrclk}] -to [get_clocks mclk]

# Crossings
# Receiver frames, the output buffer half and the SPI requests cross as held
# data with a toggle through a two-flop synchronizer, the half that the
# transmitter plays returns through two more, and the control resets reach
# each domain's reset synchronizer. Every such path is bounded by one
# MCLK period, well inside the two destination cycles that the toggle takes.
foreach clock {in0_bclk in1_bclk in2_bclk in3_bclk house_bclk spi_sck} {
    set_max_delay 8.680 -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks mclk]
    set_false_path -hold -from [get_clocks $clock] -to [get_clocks mclk]
}
foreach clock {in0_bclk in1_bclk in2_bclk in3_bclk house_bclk spi_sck} {
    set_max_delay 8.680 -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks $clock]
    set_false_path -hold -from [get_clocks mclk] -to [get_clocks $clock]
}
