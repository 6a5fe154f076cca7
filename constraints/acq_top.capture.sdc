# Top level acq_top, stuck-at capture mode

# Clocks
# The tester's clock enters on pll_ref_i and reaches the main clock tree through
# the bypass mux, while the PLL is held in reset. A pattern pulses clk or
# reg_clk, never both.
create_clock -name clk -period 40.0 [get_ports pll_ref_i]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk_i]

# The sample clock outputs follow the bypass mux, so they carry the tester's clock.
create_generated_clock -name clk_adc -source [get_ports pll_ref_i] -divide_by 1 [get_ports clk_adc_o]
create_generated_clock -name clk_pulser -source [get_ports pll_ref_i] -divide_by 1 [get_ports clk_pulser_o]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Capture
# Scan mode selects pll_ref_i at the bypass mux, holds the PLL in reset and
# bypasses the reset synchronizers. The scan enable is low, so every flop
# takes its functional input and the clock gates follow their enables.
set_case_analysis 1 [get_ports scan_mode_i]
set_case_analysis 0 [get_ports scan_en_i]

# The PLL is held in reset by scan mode, so its lock output stays low.
set_case_analysis 0 [get_pins u_pll/LOCK]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Scan ports
# Chains 0 to 7 are on clk and chain 8 on reg_clk. The tester keeps 16 of the
# 40 ns period each way, as in shift.
set main_scan_in [get_ports {scan_in_i[0] scan_in_i[1] scan_in_i[2] scan_in_i[3] scan_in_i[4] scan_in_i[5] scan_in_i[6] scan_in_i[7]}]
set main_scan_out [get_ports {scan_out_o[0] scan_out_o[1] scan_out_o[2] scan_out_o[3] scan_out_o[4] scan_out_o[5] scan_out_o[6] scan_out_o[7]}]
set_input_delay {*}$main -max 16.0 $main_scan_in
set_input_delay {*}$main -min 0.0 $main_scan_in
set_output_delay {*}$main -max 16.0 $main_scan_out
set_output_delay {*}$main -min 0.0 $main_scan_out
set_input_delay {*}$register -max 16.0 [get_ports {scan_in_i[8]}]
set_input_delay {*}$register -min 0.0 [get_ports {scan_in_i[8]}]
set_output_delay {*}$register -max 16.0 [get_ports {scan_out_o[8]}]
set_output_delay {*}$register -min 0.0 [get_ports {scan_out_o[8]}]

# Functional ports
# The tester drives and strobes them at 25 MHz with the scan ports' 16 ns.
set_input_delay {*}$main -max 16.0 [get_ports {adc_data_i* adc_valid_i fire_i rec_ready_i}]
set_input_delay {*}$main -min 0.0 [get_ports {adc_data_i* adc_valid_i fire_i rec_ready_i}]
set_output_delay {*}$main -max 16.0 [get_ports {rec_data_o* rec_valid_o rec_last_o rec_chan_o*}]
set_output_delay {*}$main -min 0.0 [get_ports {rec_data_o* rec_valid_o rec_last_o rec_chan_o*}]
set_input_delay {*}$register -max 16.0 [get_ports {reg_req_i reg_we_i reg_addr_i* reg_wdata_i*}]
set_input_delay {*}$register -min 0.0 [get_ports {reg_req_i reg_we_i reg_addr_i* reg_wdata_i*}]
set_output_delay {*}$register -max 16.0 [get_ports {reg_ack_o reg_rdata_o*}]
set_output_delay {*}$register -min 0.0 [get_ports {reg_ack_o reg_rdata_o*}]

# Reset pins
# Scan mode takes each domain's reset straight from its pin, bypassing the
# synchronizers, and the tester releases a pin within its 16 ns. rst_ni clears
# the clk registers of both levels and the PLL control registers on reg_clk
# asynchronously, so its recovery and removal are timed against both clocks.
# rst_reg_ni resets the register port's handshake synchronously on reg_clk,
# so it meets setup and hold there.
set_input_delay {*}$main -max 16.0 [get_ports rst_ni]
set_input_delay {*}$main -min 0.0 [get_ports rst_ni]
set_input_delay {*}$register -max 16.0 -add_delay [get_ports rst_ni]
set_input_delay {*}$register -min 0.0 -add_delay [get_ports rst_ni]
set_input_delay {*}$register -max 16.0 [get_ports rst_reg_ni]
set_input_delay {*}$register -min 0.0 [get_ports rst_reg_ni]

# Register port crossings
# reg_clk and clk stay asynchronous in capture. Each path between them is
# bounded to 8.333 ns as in functional mode, with no hold requirement.
set main_registers [all_registers -clock clk]
set port_registers [all_registers -clock reg_clk]
set_max_delay 8.333 -ignore_clock_latency -from $port_registers -to $main_registers
set_false_path -hold -from $port_registers -to $main_registers
set_max_delay 8.333 -ignore_clock_latency -from $main_registers -to $port_registers
set_false_path -hold -from $main_registers -to $port_registers
