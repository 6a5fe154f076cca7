# Top level acq_top, functional mode

# Clocks
# The main clock starts at the PLL's output pin, inside the block.
create_clock -name clk -period 8.333 [get_pins u_pll/CLK]
create_clock -name ref_clk -period 50.0 [get_ports pll_ref_i]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk_i]

# The sample clock leaves for the ADC capture block and the pulser after the
# bypass mux, and their trees are balanced to ours.
create_generated_clock -name clk_adc -source [get_pins u_pll/CLK] -divide_by 1 [get_ports clk_adc_o]
create_generated_clock -name clk_pulser -source [get_pins u_pll/CLK] -divide_by 1 [get_ports clk_pulser_o]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode off
# Both test pins are held low in functional operation, which leaves the PLL
# output on the bypass mux and the reset synchronizers in the reset paths.
set_case_analysis 0 [get_ports scan_mode_i]
set_case_analysis 0 [get_ports scan_en_i]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# West samples
set_input_delay {*}$main -max 3.3 [get_ports {adc_data_i* adc_valid_i}]
set_input_delay {*}$main -min 0.0 [get_ports {adc_data_i* adc_valid_i}]

# Fire strobe
set_input_delay {*}$main -max 3.75 [get_ports fire_i]
set_input_delay {*}$main -min 0.0 [get_ports fire_i]

# Record stream
set_input_delay {*}$main -max 4.2 [get_ports rec_ready_i]
set_input_delay {*}$main -min 0.0 [get_ports rec_ready_i]
set_output_delay {*}$main -max 4.2 [get_ports {rec_data_o* rec_valid_o rec_last_o rec_chan_o*}]
set_output_delay {*}$main -min 0.0 [get_ports {rec_data_o* rec_valid_o rec_last_o rec_chan_o*}]

# Register port
set_input_delay {*}$register -max 16.0 [get_ports {reg_req_i reg_we_i reg_addr_i* reg_wdata_i*}]
set_input_delay {*}$register -min 0.0 [get_ports {reg_req_i reg_we_i reg_addr_i* reg_wdata_i*}]
set_output_delay {*}$register -max 16.0 [get_ports {reg_ack_o reg_rdata_o*}]
set_output_delay {*}$register -min 0.0 [get_ports {reg_ack_o reg_rdata_o*}]

# Scan ports
# Nothing outside uses the chains in functional mode, but the scan input
# registers still sample scan_in_i[7:0], and a port delay of 0 counts as no
# budget. The ports keep the share of the period that shift gives them (16 of
# 40 ns), 3.3 ns of the main clock's and 16 ns of reg_clk's. Chain 8 is on
# reg_clk.
set main_scan_in [get_ports {scan_in_i[0] scan_in_i[1] scan_in_i[2] scan_in_i[3] scan_in_i[4] scan_in_i[5] scan_in_i[6] scan_in_i[7]}]
set main_scan_out [get_ports {scan_out_o[0] scan_out_o[1] scan_out_o[2] scan_out_o[3] scan_out_o[4] scan_out_o[5] scan_out_o[6] scan_out_o[7]}]
set_input_delay {*}$main -max 3.3 $main_scan_in
set_input_delay {*}$main -min 0.0 $main_scan_in
set_output_delay {*}$main -max 3.3 $main_scan_out
set_output_delay {*}$main -min 0.0 $main_scan_out
set_input_delay {*}$register -max 16.0 [get_ports {scan_in_i[8]}]
set_input_delay {*}$register -min 0.0 [get_ports {scan_in_i[8]}]
set_output_delay {*}$register -max 16.0 [get_ports {scan_out_o[8]}]
set_output_delay {*}$register -min 0.0 [get_ports {scan_out_o[8]}]

# Asynchronous resets
# rst_ni and rst_reg_ni are asynchronous to every clock. They reach the reset
# synchronizers and the PLL's RST, each within one main clock period, and have
# no hold requirement. Each also gets an input delay of 0 on the clocks whose
# synchronizers take it, because a path from an unclocked port leaves its
# endpoint unconstrained. The max delay still sets the bound.
set_input_delay -clock clk 0.0 [get_ports rst_ni]
set_input_delay -clock reg_clk 0.0 -add_delay [get_ports rst_ni]
set_input_delay -clock reg_clk 0.0 [get_ports rst_reg_ni]
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_ni rst_reg_ni}]
set_false_path -hold -from [get_ports {rst_ni rst_reg_ni}]

# Register port crossings
# The request and acknowledge pass two-flop synchronizers, and the address,
# write data and read data are held stable while they pass. Each path between
# reg_clk and clk is bounded to one main clock period instead of being timed
# against unrelated edges, and has no hold requirement.
set main_registers [all_registers -clock clk]
set port_registers [all_registers -clock reg_clk]
set_max_delay 8.333 -ignore_clock_latency -from $port_registers -to $main_registers
set_false_path -hold -from $port_registers -to $main_registers
set_max_delay 8.333 -ignore_clock_latency -from $main_registers -to $port_registers
set_false_path -hold -from $main_registers -to $port_registers

# PLL control
# The PLL reset bit and the dividers come from reg_clk registers and change only
# while the PLL is in reset. Their paths to the PLL's pins, which are timed
# against REF, are bounded instead.
set pll_controls [get_pins {u_pll/RST u_pll/DIVR* u_pll/DIVF* u_pll/DIVQ*}]
set_max_delay 8.333 -ignore_clock_latency -from $port_registers -to $pll_controls
set_false_path -hold -from $port_registers -to $pll_controls

# PLL lock
# Lock is asynchronous to clk and reg_clk and enters each through a two-flop
# synchronizer, so its paths are bounded, with no hold requirement.
set_max_delay 8.333 -ignore_clock_latency -through [get_pins u_pll/LOCK]
set_false_path -hold -through [get_pins u_pll/LOCK]
