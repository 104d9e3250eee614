# Functional clocks and ports of the 125 MHz grade

# Define the three board clocks
create_clock -name core_clk -period 8.0 [get_ports core_clk]
create_clock -name link_clk -period 10.0 [get_ports link_clk]
create_clock -name spi_clk -period 40.0 [get_ports spi_sclk]

# Forward link_clk through the output clock gate to the out_clk pin
create_generated_clock -name out_clk -source [get_ports link_clk] -divide_by 1 [get_ports out_clk]

# Reserve 3% of each period for setup and 50 ps for hold
set_clock_uncertainty -setup 0.24 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks {link_clk out_clk}]
set_clock_uncertainty -setup 1.20 [get_clocks spi_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold the test inputs at the board's levels
# The board ties test_mode, scan_en and scan_in low. This selects the board
# clocks at every group clock mux and the status levels at scan_out.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

# Time the ADC port against link_clk at the pins
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay -clock link_clk -max 4.5 $adc_inputs
set_input_delay -clock link_clk -min 1.0 $adc_inputs

# Time the output port against the forwarded out_clk
set_output_delay -clock out_clk -max 4.0 [get_ports {out_data[*]}]
set_output_delay -clock out_clk -min 0.0 [get_ports {out_data[*]}]

# Time the SPI port on rising spi_sclk
# spi_cs_n also clears the SPI frame logic, so its release is timed as a
# recovery check against spi_sclk.
set_input_delay -clock spi_clk -max 18.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_clk -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_clk -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]

# Budget the sequencer and status outputs
# The 12 ns clock-to-out over three core cycles leaves 3 x 8.0 - 12 =
# 12.0 ns outside.
set held_outputs [get_ports {tx_addr[*] tx_drive tx_convert scan_out[*]}]
set_output_delay -clock core_clk -max 12.0 $held_outputs
set_output_delay -clock core_clk -min 0.0 $held_outputs

# Time the held outputs over three cycles
# Each keeps its value for at least three core cycles: the sequencer holds
# tx_addr for a step and drives a four-cycle convert strobe, which the
# testbench asserts, and scan_out carries registered status levels.
set_multicycle_path 3 -setup -to $held_outputs
set_multicycle_path 2 -hold -to $held_outputs

# Bound the asynchronous inputs
# rst_n is released through the reset synchronizers and out_pause passes a
# two-flop synchronizer on link_clk, so only their delay matters.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n out_pause}]
set_false_path -hold -from [get_ports {rst_n out_pause}]

# Bound the crossings between core_clk and link_clk
# Both directions pass two-flop synchronizers, Gray-coded FIFO pointers or
# words held under a synchronized handshake. The bound keeps a Gray pointer
# within one period of either clock.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]

# Bound the crossings between core_clk and spi_clk
# Register writes and read requests cross as toggles into two-flop
# synchronizers, and the data they qualify is held until the toggle lands.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks spi_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks core_clk]

# Add the board drivers, loads and variation
source [file join [file dirname [info script]] .. wmsp_board.tcl]
