# Four-channel partition, hardened once and placed four times
include = "signoff/acq_quad.limits.toml"
design = "signoff/designs/acq_quad.json"

# The kit's extra DRC rules, which a run without --release adds, took up to
# 28 minutes on one level; every tool's time-out is doubled for them.
patience = 2

[files]
synth = "build/acq_quad/synth/acq_quad.v"
def = "build/acq_quad/final/acq_quad.def"
gds = "build/acq_quad/final/acq_quad.gds"

[[mode]]
name = "func"
sdc = ["constraints/acq_quad.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_quad.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/acq_quad.capture.sdc"]

# Port budgets at the boundary, from mean clock arrival
# In capture the main reset comes from the tester's pin through the top's
# reset mux: 16 ns at the tester and about 8 ns across the top.
[[timing.port]]
name = "rst_ni"
modes = ["capture"]
input_ns = [0.0, 24.0]

[[timing.port]]
name = ["smp_data_i*", "smp_valid_i"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["rst_ni", "shot_start_i", "shot_first_i", "cfg_en_i", "cfg_we_i", "cfg_addr_i*", "cfg_wdata_i*", "rd_start_i", "rd_ready_i"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["shot_done_o", "cfg_rdata_o*", "rd_valid_o", "rd_last_o", "rd_chan_o*", "rd_data_o*"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in_i*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out_o*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in_i*"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out_o*"
modes = ["shift", "capture"]
output_ns = [0.0, 16.0]

# The top's repeaters drive the inputs, and each output sees 26 fF of wire and a repeater
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 30

# The testbench's model of the SRAM, which follows the kit's and can hold
# a planted cell fault for the self-test cases
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/sram_macro_model.sv"]

# The top's bench around the partition runs the PLL's model
[[macro]]
name = "acq_pll"
model = ["views/pll/acq_pll.sv"]
lef = "views/pll/acq_pll.lef"
lib = { slow = "views/pll/acq_pll_slow_1p08V_125C.lib", typical = "views/pll/acq_pll_typ_1p20V_25C.lib", fast = "views/pll/acq_pll_fast_1p32V_m40C.lib" }

[[crossing]]
scheme = "static"
from = ["scan_mode_i"]
reason = "test mode pin, changed only with the clocks stopped"

[[inserted]]
hold = { scan_en_i = 0, scan_mode_i = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis, and the RTL ties the scan outputs low"

# The setting bus is 16 bits wide for every partition, and no setting of this
# partition is wider than 12 bits, so the top four bits are read by nothing.
[[allow]]
what = "unread_input"
names = ["cfg_wdata_i[12]", "cfg_wdata_i[13]", "cfg_wdata_i[14]", "cfg_wdata_i[15]"]
reason = "the setting bus is 16 bits wide and the partition's widest setting is 12 bits"

# A port-level bench of the partition alone, for the setting read latency and
# the readout's words after ready falls, which the top's bench cannot see
[[extra_bench]]
top = "acq_quad_tb"
files = ["tb/acq_quad_tb.sv"]
plusargs = ["+seed=1"]

# Share of the top's 125 mW: four partitions beside about 14 mW of the top's
# own logic and 3.6 mW of PLL, with some margin. Release 3.0 moved it from
# 26.5 to 26.6 mW, because the workload with no self-test in it still draws
# 0.12 mW more than 2.2's partition (26.51 against 26.39 mW at typical): the
# self-test's five clock gates on the free-running tree and 40 more clock
# buffers in the grown outline take 0.08 mW of it, and the top keeps over
# 4 mW of margin.
[[goal]]
figure = "power_mw"
max = 26.6

# Planted faults in the memory self-test, which the mutant draw may miss
[[fault]]
patch = "tests/faults/compare_stuck_pass.patch"
fails = "bench:run/test=mbist,period_of=clk"

[[fault]]
patch = "tests/faults/march_element_skipped.patch"
fails = "bench:run/test=mbist,period_of=clk"

[[fault]]
patch = "tests/faults/checkerboard_lost.patch"
fails = "bench:run/test=mbist,period_of=clk"

[[fault]]
patch = "tests/faults/rdata_gate_closed.patch"
fails = "bench:run/test=mbist,period_of=clk"

[[fault]]
patch = "tests/faults/bist_select_unguarded.patch"
fails = "bench:run/test=mbist,period_of=clk"

[[fault]]
patch = "tests/faults/fail_flag_kept_in_reset.patch"
fails = "bench:run/test=mbist,period_of=clk"

[[fault]]
patch = "tests/faults/bist_select_kept_in_reset.patch"
fails = "bench:run/test=mbist,period_of=clk"
