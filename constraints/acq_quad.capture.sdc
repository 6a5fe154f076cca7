# Partition acq_quad, stuck-at capture mode

# Clock
create_clock -name clk -period 40.0 [get_ports clk_i]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Capture
# Scan mode bypasses the reset retiming flop. The scan enable is low, so every
# flop takes its functional input and the clock gates follow their enables.
set_case_analysis 1 [get_ports scan_mode_i]
set_case_analysis 0 [get_ports scan_en_i]

# Drivers and loads
# Each pin faces the top's buffered wire, whose repeaters are sg13g2_buf_4. The last
# repeater lies about 150 um from the pin, which gives 26 fF of wire at 0.17 fF/um,
# and an output also drives that repeater's 3.5 fF, 30 fF in all.
set west_inputs [get_ports {smp_data_i* smp_valid_i}]
set east_inputs [get_ports {shot_start_i shot_first_i cfg_en_i cfg_we_i cfg_addr_i* cfg_wdata_i* rd_start_i rd_ready_i}]
set east_outputs [get_ports {shot_done_o cfg_rdata_o* rd_valid_o rd_last_o rd_chan_o* rd_data_o*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_i rst_ni scan_in_i*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $west_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $east_inputs
set_load 0.026 [get_ports {rst_ni scan_in_i*}]
set_load 0.026 $west_inputs
set_load 0.026 $east_inputs
set_load 0.030 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan ports
# The tester keeps 16 of the 40 ns period each way, as in shift.
set_input_delay {*}$outside -max 16.0 [get_ports scan_in_i*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in_i*]
set_output_delay {*}$outside -max 16.0 [get_ports scan_out_o*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out_o*]

# Functional ports
# They face the top's flops on the same clock, so they keep their functional
# budgets, which the 40 ns period meets easily.
set_input_delay {*}$outside -max 2.5 $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs
set_input_delay {*}$outside -max 5.0 $east_inputs
set_input_delay {*}$outside -min 0.0 $east_inputs
set_output_delay {*}$outside -max 5.0 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs

# Main reset
# A reset pattern pulses the top's rst_ni with the clock stopped, and in scan
# mode that pin reaches this one through the top's reset mux, bypassing the
# synchronizer. The tester releases it within 16 ns, and the top's buffered
# path from its north pin through that mux takes about 8 ns more at the slow
# corner. Recovery and removal are timed at every flop that the pin clears.
set_input_delay {*}$outside -max 24.0 [get_ports rst_ni]
set_input_delay {*}$outside -min 0.0 [get_ports rst_ni]
