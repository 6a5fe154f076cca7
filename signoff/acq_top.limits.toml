# Acquisition front end, top level: limits from the specification.
kind = "block"
kit = "ihp-sg13g2"

# Ceiling on the top's own cells: twice its estimate of 11,000.
cells = 22000

[limits]
# The 2% static drop is shared out: 1% at the top, 1% in the partition.
ir_drop_pct = 1.0

[timing]
max_delay_ns = 8.333

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# Scan shift and stuck-at capture run on the tester's 25 MHz clock through the
# PLL bypass.
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ref_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["adc_data_i*", "adc_valid_i"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "fire_i"
modes = ["func"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = ["rec_data_o*", "rec_valid_o", "rec_last_o", "rec_chan_o*"]
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "rec_ready_i"
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["reg_req_i", "reg_we_i", "reg_addr_i*", "reg_wdata_i*"]
modes = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["reg_ack_o", "reg_rdata_o*"]
modes = ["func"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 30

# A frame of 16 records leaves within 8,192 cycles of the frame's end.
[[goal]]
figure = "bench_frame_cycles"
max = 8192

# Outline fixed again at release 3.0's RTL freeze, from the partition's 52%
# utilization with the test logic, at 1.55 to 1.65:1. This ceiling comes
# from the estimated area of that logic. Release 2.2's die was 2,195 x 3,512 um.
[[goal]]
figure = "die_area_um2"
max = 8200000
