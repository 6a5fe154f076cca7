# Acquisition front end, top level with four partitions and the PLL
include = "signoff/acq_top.limits.toml"
design = "design.json"

# The partition's final views, from its routed database
[vars]
quad_views = "build/acq_quad/views"

[files]
synth = "build/acq_top/synth/acq_top.v"
def = "build/acq_top/place/acq_top.def"
gds = "build/acq_top/final/acq_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/acq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_top.shift.sdc"]

# The functional ports keep their budgets in shift, where the 40 ns period meets them easily
[[timing.port]]
name = ["adc_data_i*", "adc_valid_i"]
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "fire_i"
modes = ["shift"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = ["rec_data_o*", "rec_valid_o", "rec_last_o", "rec_chan_o*"]
modes = ["shift"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "rec_ready_i"
modes = ["shift"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["reg_req_i", "reg_we_i", "reg_addr_i*", "reg_wdata_i*"]
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["reg_ack_o", "reg_rdata_o*"]
modes = ["shift"]
output_ns = [0.0, 16.0]

# Scan ports. In functional mode nothing outside uses them, so they are held only to the period.
[[timing.port]]
name = ["scan_in_i*"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["scan_out_o*"]
modes = ["func"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["scan_in_i*"]
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_out_o*"]
modes = ["shift"]
output_ns = [0.0, 16.0]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Black box. Its Liberty carries the 3 mA from AVDD as leakage, so no macro_mw
# is given, which would count it twice.
[[macro]]
name = "acq_pll"
lef = "views/pll/acq_pll.lef"
lib = { slow = "views/pll/acq_pll_slow_1p08V_125C.lib", typical = "views/pll/acq_pll_typ_1p20V_25C.lib", fast = "views/pll/acq_pll_fast_1p32V_m40C.lib" }
model = ["views/pll/acq_pll.sv"]

[[macro]]
name = "acq_quad"
lef = "$quad_views/acq_quad.lef"
gds = "build/acq_quad/final/acq_quad.gds"
lib = { slow = "$quad_views/acq_quad_slow_1p08V_125C.lib", typical = "$quad_views/acq_quad_typ_1p20V_25C.lib", fast = "$quad_views/acq_quad_fast_1p32V_m40C.lib" }

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_ni"]
modes = ["func"]
reason = "system reset pin, asynchronous, released through reset synchronizers on clk and reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["rst_reg_ni"]
modes = ["func"]
reason = "register port reset pin, asynchronous, taken through a two-flop synchronizer on reg_clk"

[[crossing]]
scheme = "reset"
from = ["u_regport.pll_rst_q*"]
modes = ["func"]
reason = "the PLL reset bit on reg_clk clears the lock filter through its reset synchronizer on clk"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.req_q*", "u_regport.ack_line_q*"]
reason = "four-phase request to clk and acknowledge lines back to reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regport.hold_addr_q*", "u_regport.hold_we_q*", "u_regport.hold_wdata_q*", "u_regport.tag_q*", "u_regport.rdata_hold_q*"]
reason = "address, write data, tag and read data are held stable while the request or acknowledge passes"

# PLL
[[crossing]]
scheme = "synchroniser"
from = ["u_pll"]
reason = "PLL lock, asynchronous, into clk for the lock filter and into reg_clk for STATUS"

[[crossing]]
scheme = "static"
from = ["u_regport.divr_q*", "u_regport.divf_q*", "u_regport.divq_q*"]
reason = "PLL dividers, written only while the PLL reset bit is already set"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.locked_q*"]
reason = "main reset state, read on reg_clk as STATUS"

[[crossing]]
scheme = "static"
from = ["scan_mode_i"]
reason = "test mode pin, changed only with the clocks stopped"

[[inserted]]
hold = { scan_en_i = 0, scan_mode_i = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis, and the RTL ties the scan outputs low"
