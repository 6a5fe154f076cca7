# Acquisition front end, top level with four partitions and the PLL
include = "signoff/acq_top.limits.toml"
design = "design.json"

# The kit's extra DRC rules, which a run without --release adds, took up to
# 28 minutes on one level; every tool's time-out is doubled for them.
patience = 2

# The partition's final views, from its routed database
[vars]
quad_views = "build/acq_quad/views"

[files]
synth = "build/acq_top/synth/acq_top.v"
def = "build/acq_top/final/acq_top.def"
gds = "build/acq_top/final/acq_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/acq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/acq_top.capture.sdc"]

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

# In capture the tester drives and strobes every port at 25 MHz, the reset
# pins too, and keeps 16 ns of the 40 ns period each way
[[timing.port]]
name = ["adc_data_i*", "adc_valid_i", "fire_i", "rec_ready_i", "reg_req_i", "reg_we_i", "reg_addr_i*", "reg_wdata_i*",
        "rst_ni", "rst_reg_ni"]
modes = ["capture"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["rec_data_o*", "rec_valid_o", "rec_last_o", "rec_chan_o*", "reg_ack_o", "reg_rdata_o*"]
modes = ["capture"]
output_ns = [0.0, 16.0]

# Scan ports. In functional mode nothing outside uses them, so the limits ask for no budget;
# the constraints still give the scan input registers the share that shift gives.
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
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_out_o*"]
modes = ["shift", "capture"]
output_ns = [0.0, 16.0]

# Supplies
# The specification names no pads, so VDD and VSS are fed where a pad ring
# would join the grid: at both ends of every TopMetal2 strap, 2 um inside
# the strap's end. AVDD and AVSS are fed at their pins on the south edge.
# The lists are written by flow/common/power_sources.py from the final DEF,
# and own check power-sources holds them to it.
[power]
sources.AVDD = [["TopMetal2", 62.16, 1.00]]
sources.AVSS = [["TopMetal2", 132.16, 1.00]]
sources.VDD = [
  ["TopMetal2", 204.16, 52.56], ["TopMetal2", 2234.00, 52.56], ["TopMetal2", 204.16, 82.56], ["TopMetal2", 2234.00, 82.56],
  ["TopMetal2", 204.16, 112.56], ["TopMetal2", 2234.00, 112.56], ["TopMetal2", 204.16, 142.56], ["TopMetal2", 2234.00, 142.56],
  ["TopMetal2", 204.16, 172.56], ["TopMetal2", 2234.00, 172.56], ["TopMetal2", 204.16, 202.56], ["TopMetal2", 2234.00, 202.56],
  ["TopMetal2", 2.00, 232.56], ["TopMetal2", 2234.00, 232.56], ["TopMetal2", 2.00, 262.56], ["TopMetal2", 2234.00, 262.56],
  ["TopMetal2", 2.00, 292.56], ["TopMetal2", 2234.00, 292.56], ["TopMetal2", 2.00, 322.56], ["TopMetal2", 2234.00, 322.56],
  ["TopMetal2", 2.00, 352.56], ["TopMetal2", 2234.00, 352.56], ["TopMetal2", 2.00, 382.56], ["TopMetal2", 2234.00, 382.56],
  ["TopMetal2", 2.00, 412.56], ["TopMetal2", 2234.00, 412.56], ["TopMetal2", 2.00, 442.56], ["TopMetal2", 2234.00, 442.56],
  ["TopMetal2", 2.00, 472.56], ["TopMetal2", 2234.00, 472.56], ["TopMetal2", 2.00, 502.56], ["TopMetal2", 2234.00, 502.56],
  ["TopMetal2", 2.00, 532.56], ["TopMetal2", 2234.00, 532.56], ["TopMetal2", 2.00, 562.56], ["TopMetal2", 2234.00, 562.56],
  ["TopMetal2", 2.00, 592.56], ["TopMetal2", 2234.00, 592.56], ["TopMetal2", 2.00, 622.56], ["TopMetal2", 2234.00, 622.56],
  ["TopMetal2", 2.00, 652.56], ["TopMetal2", 2234.00, 652.56], ["TopMetal2", 2.00, 682.56], ["TopMetal2", 2234.00, 682.56],
  ["TopMetal2", 2.00, 712.56], ["TopMetal2", 2234.00, 712.56], ["TopMetal2", 2.00, 742.56], ["TopMetal2", 2234.00, 742.56],
  ["TopMetal2", 2.00, 772.56], ["TopMetal2", 2234.00, 772.56], ["TopMetal2", 2.00, 802.56], ["TopMetal2", 2234.00, 802.56],
  ["TopMetal2", 2.00, 832.56], ["TopMetal2", 2234.00, 832.56], ["TopMetal2", 2.00, 862.56], ["TopMetal2", 2234.00, 862.56],
  ["TopMetal2", 2.00, 892.56], ["TopMetal2", 2234.00, 892.56], ["TopMetal2", 2.00, 922.56], ["TopMetal2", 2234.00, 922.56],
  ["TopMetal2", 2.00, 952.56], ["TopMetal2", 2234.00, 952.56], ["TopMetal2", 2.00, 982.56], ["TopMetal2", 2234.00, 982.56],
  ["TopMetal2", 2.00, 1012.56], ["TopMetal2", 2234.00, 1012.56], ["TopMetal2", 2.00, 1042.56], ["TopMetal2", 2234.00, 1042.56],
  ["TopMetal2", 2.00, 1072.56], ["TopMetal2", 2234.00, 1072.56], ["TopMetal2", 2.00, 1102.56], ["TopMetal2", 2234.00, 1102.56],
  ["TopMetal2", 2.00, 1132.56], ["TopMetal2", 2234.00, 1132.56], ["TopMetal2", 2.00, 1162.56], ["TopMetal2", 2234.00, 1162.56],
  ["TopMetal2", 2.00, 1192.56], ["TopMetal2", 2234.00, 1192.56], ["TopMetal2", 2.00, 1222.56], ["TopMetal2", 2234.00, 1222.56],
  ["TopMetal2", 2.00, 1252.56], ["TopMetal2", 2234.00, 1252.56], ["TopMetal2", 2.00, 1282.56], ["TopMetal2", 2234.00, 1282.56],
  ["TopMetal2", 2.00, 1312.56], ["TopMetal2", 2234.00, 1312.56], ["TopMetal2", 2.00, 1342.56], ["TopMetal2", 2234.00, 1342.56],
  ["TopMetal2", 2.00, 1372.56], ["TopMetal2", 2234.00, 1372.56], ["TopMetal2", 2.00, 1402.56], ["TopMetal2", 2234.00, 1402.56],
  ["TopMetal2", 2.00, 1432.56], ["TopMetal2", 2234.00, 1432.56], ["TopMetal2", 2.00, 1462.56], ["TopMetal2", 2234.00, 1462.56],
  ["TopMetal2", 2.00, 1492.56], ["TopMetal2", 2234.00, 1492.56], ["TopMetal2", 2.00, 1522.56], ["TopMetal2", 2234.00, 1522.56],
  ["TopMetal2", 2.00, 1552.56], ["TopMetal2", 2234.00, 1552.56], ["TopMetal2", 2.00, 1582.56], ["TopMetal2", 2234.00, 1582.56],
  ["TopMetal2", 2.00, 1612.56], ["TopMetal2", 2234.00, 1612.56], ["TopMetal2", 2.00, 1642.56], ["TopMetal2", 2234.00, 1642.56],
  ["TopMetal2", 2.00, 1672.56], ["TopMetal2", 2234.00, 1672.56], ["TopMetal2", 2.00, 1702.56], ["TopMetal2", 2234.00, 1702.56],
  ["TopMetal2", 2.00, 1732.56], ["TopMetal2", 2234.00, 1732.56], ["TopMetal2", 2.00, 1762.56], ["TopMetal2", 2234.00, 1762.56],
  ["TopMetal2", 2.00, 1792.56], ["TopMetal2", 2234.00, 1792.56], ["TopMetal2", 2.00, 1822.56], ["TopMetal2", 2234.00, 1822.56],
  ["TopMetal2", 2.00, 1852.56], ["TopMetal2", 2234.00, 1852.56], ["TopMetal2", 2.00, 1882.56], ["TopMetal2", 2234.00, 1882.56],
  ["TopMetal2", 2.00, 1912.56], ["TopMetal2", 2234.00, 1912.56], ["TopMetal2", 2.00, 1942.56], ["TopMetal2", 2234.00, 1942.56],
  ["TopMetal2", 2.00, 1972.56], ["TopMetal2", 2234.00, 1972.56], ["TopMetal2", 2.00, 2002.56], ["TopMetal2", 2234.00, 2002.56],
  ["TopMetal2", 2.00, 2032.56], ["TopMetal2", 2234.00, 2032.56], ["TopMetal2", 2.00, 2062.56], ["TopMetal2", 2234.00, 2062.56],
  ["TopMetal2", 2.00, 2092.56], ["TopMetal2", 2234.00, 2092.56], ["TopMetal2", 2.00, 2122.56], ["TopMetal2", 2234.00, 2122.56],
  ["TopMetal2", 2.00, 2152.56], ["TopMetal2", 2234.00, 2152.56], ["TopMetal2", 2.00, 2182.56], ["TopMetal2", 2234.00, 2182.56],
  ["TopMetal2", 2.00, 2212.56], ["TopMetal2", 2234.00, 2212.56], ["TopMetal2", 2.00, 2242.56], ["TopMetal2", 2234.00, 2242.56],
  ["TopMetal2", 2.00, 2272.56], ["TopMetal2", 2234.00, 2272.56], ["TopMetal2", 2.00, 2302.56], ["TopMetal2", 2234.00, 2302.56],
  ["TopMetal2", 2.00, 2332.56], ["TopMetal2", 2234.00, 2332.56], ["TopMetal2", 2.00, 2362.56], ["TopMetal2", 2234.00, 2362.56],
  ["TopMetal2", 2.00, 2392.56], ["TopMetal2", 2234.00, 2392.56], ["TopMetal2", 2.00, 2422.56], ["TopMetal2", 2234.00, 2422.56],
  ["TopMetal2", 2.00, 2452.56], ["TopMetal2", 2234.00, 2452.56], ["TopMetal2", 2.00, 2482.56], ["TopMetal2", 2234.00, 2482.56],
  ["TopMetal2", 2.00, 2512.56], ["TopMetal2", 2234.00, 2512.56], ["TopMetal2", 2.00, 2542.56], ["TopMetal2", 2234.00, 2542.56],
  ["TopMetal2", 2.00, 2572.56], ["TopMetal2", 2234.00, 2572.56], ["TopMetal2", 2.00, 2602.56], ["TopMetal2", 2234.00, 2602.56],
  ["TopMetal2", 2.00, 2632.56], ["TopMetal2", 2234.00, 2632.56], ["TopMetal2", 2.00, 2662.56], ["TopMetal2", 2234.00, 2662.56],
  ["TopMetal2", 2.00, 2692.56], ["TopMetal2", 2234.00, 2692.56], ["TopMetal2", 2.00, 2722.56], ["TopMetal2", 2234.00, 2722.56],
  ["TopMetal2", 2.00, 2752.56], ["TopMetal2", 2234.00, 2752.56], ["TopMetal2", 2.00, 2782.56], ["TopMetal2", 2234.00, 2782.56],
  ["TopMetal2", 2.00, 2812.56], ["TopMetal2", 2234.00, 2812.56], ["TopMetal2", 2.00, 2842.56], ["TopMetal2", 2234.00, 2842.56],
  ["TopMetal2", 2.00, 2872.56], ["TopMetal2", 2234.00, 2872.56], ["TopMetal2", 2.00, 2902.56], ["TopMetal2", 2234.00, 2902.56],
  ["TopMetal2", 2.00, 2932.56], ["TopMetal2", 2234.00, 2932.56], ["TopMetal2", 2.00, 2962.56], ["TopMetal2", 2234.00, 2962.56],
  ["TopMetal2", 2.00, 2992.56], ["TopMetal2", 2234.00, 2992.56], ["TopMetal2", 2.00, 3022.56], ["TopMetal2", 2234.00, 3022.56],
  ["TopMetal2", 2.00, 3052.56], ["TopMetal2", 2234.00, 3052.56], ["TopMetal2", 2.00, 3082.56], ["TopMetal2", 2234.00, 3082.56],
  ["TopMetal2", 2.00, 3112.56], ["TopMetal2", 2234.00, 3112.56], ["TopMetal2", 2.00, 3142.56], ["TopMetal2", 2234.00, 3142.56],
  ["TopMetal2", 2.00, 3172.56], ["TopMetal2", 2234.00, 3172.56], ["TopMetal2", 2.00, 3202.56], ["TopMetal2", 2234.00, 3202.56],
  ["TopMetal2", 2.00, 3232.56], ["TopMetal2", 2234.00, 3232.56], ["TopMetal2", 2.00, 3262.56], ["TopMetal2", 2234.00, 3262.56],
  ["TopMetal2", 2.00, 3292.56], ["TopMetal2", 2234.00, 3292.56], ["TopMetal2", 2.00, 3322.56], ["TopMetal2", 2234.00, 3322.56],
  ["TopMetal2", 2.00, 3352.56], ["TopMetal2", 2234.00, 3352.56], ["TopMetal2", 2.00, 3382.56], ["TopMetal2", 2234.00, 3382.56],
  ["TopMetal2", 2.00, 3412.56], ["TopMetal2", 2234.00, 3412.56], ["TopMetal2", 2.00, 3442.56], ["TopMetal2", 2234.00, 3442.56],
  ["TopMetal2", 2.00, 3472.56], ["TopMetal2", 2234.00, 3472.56], ["TopMetal2", 2.00, 3502.56], ["TopMetal2", 2234.00, 3502.56],
  ["TopMetal2", 2.00, 3532.56], ["TopMetal2", 2234.00, 3532.56], ["TopMetal2", 2.00, 3562.56], ["TopMetal2", 2234.00, 3562.56],
]
sources.VSS = [
  ["TopMetal2", 204.16, 37.56], ["TopMetal2", 2234.00, 37.56], ["TopMetal2", 204.16, 67.56], ["TopMetal2", 2234.00, 67.56],
  ["TopMetal2", 204.16, 97.56], ["TopMetal2", 2234.00, 97.56], ["TopMetal2", 204.16, 127.56], ["TopMetal2", 2234.00, 127.56],
  ["TopMetal2", 204.16, 157.56], ["TopMetal2", 2234.00, 157.56], ["TopMetal2", 204.16, 187.56], ["TopMetal2", 2234.00, 187.56],
  ["TopMetal2", 2.00, 217.56], ["TopMetal2", 2234.00, 217.56], ["TopMetal2", 2.00, 247.56], ["TopMetal2", 2234.00, 247.56],
  ["TopMetal2", 2.00, 277.56], ["TopMetal2", 2234.00, 277.56], ["TopMetal2", 2.00, 307.56], ["TopMetal2", 2234.00, 307.56],
  ["TopMetal2", 2.00, 337.56], ["TopMetal2", 2234.00, 337.56], ["TopMetal2", 2.00, 367.56], ["TopMetal2", 2234.00, 367.56],
  ["TopMetal2", 2.00, 397.56], ["TopMetal2", 2234.00, 397.56], ["TopMetal2", 2.00, 427.56], ["TopMetal2", 2234.00, 427.56],
  ["TopMetal2", 2.00, 457.56], ["TopMetal2", 2234.00, 457.56], ["TopMetal2", 2.00, 487.56], ["TopMetal2", 2234.00, 487.56],
  ["TopMetal2", 2.00, 517.56], ["TopMetal2", 2234.00, 517.56], ["TopMetal2", 2.00, 547.56], ["TopMetal2", 2234.00, 547.56],
  ["TopMetal2", 2.00, 577.56], ["TopMetal2", 2234.00, 577.56], ["TopMetal2", 2.00, 607.56], ["TopMetal2", 2234.00, 607.56],
  ["TopMetal2", 2.00, 637.56], ["TopMetal2", 2234.00, 637.56], ["TopMetal2", 2.00, 667.56], ["TopMetal2", 2234.00, 667.56],
  ["TopMetal2", 2.00, 697.56], ["TopMetal2", 2234.00, 697.56], ["TopMetal2", 2.00, 727.56], ["TopMetal2", 2234.00, 727.56],
  ["TopMetal2", 2.00, 757.56], ["TopMetal2", 2234.00, 757.56], ["TopMetal2", 2.00, 787.56], ["TopMetal2", 2234.00, 787.56],
  ["TopMetal2", 2.00, 817.56], ["TopMetal2", 2234.00, 817.56], ["TopMetal2", 2.00, 847.56], ["TopMetal2", 2234.00, 847.56],
  ["TopMetal2", 2.00, 877.56], ["TopMetal2", 2234.00, 877.56], ["TopMetal2", 2.00, 907.56], ["TopMetal2", 2234.00, 907.56],
  ["TopMetal2", 2.00, 937.56], ["TopMetal2", 2234.00, 937.56], ["TopMetal2", 2.00, 967.56], ["TopMetal2", 2234.00, 967.56],
  ["TopMetal2", 2.00, 997.56], ["TopMetal2", 2234.00, 997.56], ["TopMetal2", 2.00, 1027.56], ["TopMetal2", 2234.00, 1027.56],
  ["TopMetal2", 2.00, 1057.56], ["TopMetal2", 2234.00, 1057.56], ["TopMetal2", 2.00, 1087.56], ["TopMetal2", 2234.00, 1087.56],
  ["TopMetal2", 2.00, 1117.56], ["TopMetal2", 2234.00, 1117.56], ["TopMetal2", 2.00, 1147.56], ["TopMetal2", 2234.00, 1147.56],
  ["TopMetal2", 2.00, 1177.56], ["TopMetal2", 2234.00, 1177.56], ["TopMetal2", 2.00, 1207.56], ["TopMetal2", 2234.00, 1207.56],
  ["TopMetal2", 2.00, 1237.56], ["TopMetal2", 2234.00, 1237.56], ["TopMetal2", 2.00, 1267.56], ["TopMetal2", 2234.00, 1267.56],
  ["TopMetal2", 2.00, 1297.56], ["TopMetal2", 2234.00, 1297.56], ["TopMetal2", 2.00, 1327.56], ["TopMetal2", 2234.00, 1327.56],
  ["TopMetal2", 2.00, 1357.56], ["TopMetal2", 2234.00, 1357.56], ["TopMetal2", 2.00, 1387.56], ["TopMetal2", 2234.00, 1387.56],
  ["TopMetal2", 2.00, 1417.56], ["TopMetal2", 2234.00, 1417.56], ["TopMetal2", 2.00, 1447.56], ["TopMetal2", 2234.00, 1447.56],
  ["TopMetal2", 2.00, 1477.56], ["TopMetal2", 2234.00, 1477.56], ["TopMetal2", 2.00, 1507.56], ["TopMetal2", 2234.00, 1507.56],
  ["TopMetal2", 2.00, 1537.56], ["TopMetal2", 2234.00, 1537.56], ["TopMetal2", 2.00, 1567.56], ["TopMetal2", 2234.00, 1567.56],
  ["TopMetal2", 2.00, 1597.56], ["TopMetal2", 2234.00, 1597.56], ["TopMetal2", 2.00, 1627.56], ["TopMetal2", 2234.00, 1627.56],
  ["TopMetal2", 2.00, 1657.56], ["TopMetal2", 2234.00, 1657.56], ["TopMetal2", 2.00, 1687.56], ["TopMetal2", 2234.00, 1687.56],
  ["TopMetal2", 2.00, 1717.56], ["TopMetal2", 2234.00, 1717.56], ["TopMetal2", 2.00, 1747.56], ["TopMetal2", 2234.00, 1747.56],
  ["TopMetal2", 2.00, 1777.56], ["TopMetal2", 2234.00, 1777.56], ["TopMetal2", 2.00, 1807.56], ["TopMetal2", 2234.00, 1807.56],
  ["TopMetal2", 2.00, 1837.56], ["TopMetal2", 2234.00, 1837.56], ["TopMetal2", 2.00, 1867.56], ["TopMetal2", 2234.00, 1867.56],
  ["TopMetal2", 2.00, 1897.56], ["TopMetal2", 2234.00, 1897.56], ["TopMetal2", 2.00, 1927.56], ["TopMetal2", 2234.00, 1927.56],
  ["TopMetal2", 2.00, 1957.56], ["TopMetal2", 2234.00, 1957.56], ["TopMetal2", 2.00, 1987.56], ["TopMetal2", 2234.00, 1987.56],
  ["TopMetal2", 2.00, 2017.56], ["TopMetal2", 2234.00, 2017.56], ["TopMetal2", 2.00, 2047.56], ["TopMetal2", 2234.00, 2047.56],
  ["TopMetal2", 2.00, 2077.56], ["TopMetal2", 2234.00, 2077.56], ["TopMetal2", 2.00, 2107.56], ["TopMetal2", 2234.00, 2107.56],
  ["TopMetal2", 2.00, 2137.56], ["TopMetal2", 2234.00, 2137.56], ["TopMetal2", 2.00, 2167.56], ["TopMetal2", 2234.00, 2167.56],
  ["TopMetal2", 2.00, 2197.56], ["TopMetal2", 2234.00, 2197.56], ["TopMetal2", 2.00, 2227.56], ["TopMetal2", 2234.00, 2227.56],
  ["TopMetal2", 2.00, 2257.56], ["TopMetal2", 2234.00, 2257.56], ["TopMetal2", 2.00, 2287.56], ["TopMetal2", 2234.00, 2287.56],
  ["TopMetal2", 2.00, 2317.56], ["TopMetal2", 2234.00, 2317.56], ["TopMetal2", 2.00, 2347.56], ["TopMetal2", 2234.00, 2347.56],
  ["TopMetal2", 2.00, 2377.56], ["TopMetal2", 2234.00, 2377.56], ["TopMetal2", 2.00, 2407.56], ["TopMetal2", 2234.00, 2407.56],
  ["TopMetal2", 2.00, 2437.56], ["TopMetal2", 2234.00, 2437.56], ["TopMetal2", 2.00, 2467.56], ["TopMetal2", 2234.00, 2467.56],
  ["TopMetal2", 2.00, 2497.56], ["TopMetal2", 2234.00, 2497.56], ["TopMetal2", 2.00, 2527.56], ["TopMetal2", 2234.00, 2527.56],
  ["TopMetal2", 2.00, 2557.56], ["TopMetal2", 2234.00, 2557.56], ["TopMetal2", 2.00, 2587.56], ["TopMetal2", 2234.00, 2587.56],
  ["TopMetal2", 2.00, 2617.56], ["TopMetal2", 2234.00, 2617.56], ["TopMetal2", 2.00, 2647.56], ["TopMetal2", 2234.00, 2647.56],
  ["TopMetal2", 2.00, 2677.56], ["TopMetal2", 2234.00, 2677.56], ["TopMetal2", 2.00, 2707.56], ["TopMetal2", 2234.00, 2707.56],
  ["TopMetal2", 2.00, 2737.56], ["TopMetal2", 2234.00, 2737.56], ["TopMetal2", 2.00, 2767.56], ["TopMetal2", 2234.00, 2767.56],
  ["TopMetal2", 2.00, 2797.56], ["TopMetal2", 2234.00, 2797.56], ["TopMetal2", 2.00, 2827.56], ["TopMetal2", 2234.00, 2827.56],
  ["TopMetal2", 2.00, 2857.56], ["TopMetal2", 2234.00, 2857.56], ["TopMetal2", 2.00, 2887.56], ["TopMetal2", 2234.00, 2887.56],
  ["TopMetal2", 2.00, 2917.56], ["TopMetal2", 2234.00, 2917.56], ["TopMetal2", 2.00, 2947.56], ["TopMetal2", 2234.00, 2947.56],
  ["TopMetal2", 2.00, 2977.56], ["TopMetal2", 2234.00, 2977.56], ["TopMetal2", 2.00, 3007.56], ["TopMetal2", 2234.00, 3007.56],
  ["TopMetal2", 2.00, 3037.56], ["TopMetal2", 2234.00, 3037.56], ["TopMetal2", 2.00, 3067.56], ["TopMetal2", 2234.00, 3067.56],
  ["TopMetal2", 2.00, 3097.56], ["TopMetal2", 2234.00, 3097.56], ["TopMetal2", 2.00, 3127.56], ["TopMetal2", 2234.00, 3127.56],
  ["TopMetal2", 2.00, 3157.56], ["TopMetal2", 2234.00, 3157.56], ["TopMetal2", 2.00, 3187.56], ["TopMetal2", 2234.00, 3187.56],
  ["TopMetal2", 2.00, 3217.56], ["TopMetal2", 2234.00, 3217.56], ["TopMetal2", 2.00, 3247.56], ["TopMetal2", 2234.00, 3247.56],
  ["TopMetal2", 2.00, 3277.56], ["TopMetal2", 2234.00, 3277.56], ["TopMetal2", 2.00, 3307.56], ["TopMetal2", 2234.00, 3307.56],
  ["TopMetal2", 2.00, 3337.56], ["TopMetal2", 2234.00, 3337.56], ["TopMetal2", 2.00, 3367.56], ["TopMetal2", 2234.00, 3367.56],
  ["TopMetal2", 2.00, 3397.56], ["TopMetal2", 2234.00, 3397.56], ["TopMetal2", 2.00, 3427.56], ["TopMetal2", 2234.00, 3427.56],
  ["TopMetal2", 2.00, 3457.56], ["TopMetal2", 2234.00, 3457.56], ["TopMetal2", 2.00, 3487.56], ["TopMetal2", 2234.00, 3487.56],
  ["TopMetal2", 2.00, 3517.56], ["TopMetal2", 2234.00, 3517.56], ["TopMetal2", 2.00, 3547.56], ["TopMetal2", 2234.00, 3547.56],
]

# The testbench's model of the SRAM, which follows the kit's and can hold
# a planted cell fault for the self-test cases
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/sram_macro_model.sv"]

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
# The PLL takes its reset straight from the pin and the PLL reset bit, with
# no synchronizer, as the specification's reset table says. It stands ahead
# of the reset entries, which cover every other place that the resets reach.
[[crossing]]
scheme = "other"
from = ["rst_ni", "u_regport.pll_rst_q*"]
to = ["u_pll"]
reason = "the PLL's reset is an asynchronous input of the analog block, taken directly from rst_ni and the PLL reset bit"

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

# The register port is 32 bits wide, and no writable field of any register
# lies above bit 15, so bits 31 to 16 of the write data are read by nothing.
[[allow]]
what = "unread_input"
names = ["reg_wdata_i[16]", "reg_wdata_i[17]", "reg_wdata_i[18]", "reg_wdata_i[19]",
         "reg_wdata_i[20]", "reg_wdata_i[21]", "reg_wdata_i[22]", "reg_wdata_i[23]",
         "reg_wdata_i[24]", "reg_wdata_i[25]", "reg_wdata_i[26]", "reg_wdata_i[27]",
         "reg_wdata_i[28]", "reg_wdata_i[29]", "reg_wdata_i[30]", "reg_wdata_i[31]"]
reason = "no writable field of the register map lies above bit 15 of the 32-bit write data"

# Release 2.0 power target at the typical corner on the workload, from 161.1 mW in release 1.1
[[goal]]
figure = "power_mw"
max = 125

# Frames whose shots miss the interface window in some shots and not in
# others, and samples without a fire after a reset, which the main bench lacks
[[extra_bench]]
top = "acq_top_extra_tb"
files = ["tests/acq_top_extra_tb.sv"]
plusargs = ["+seed=1", "+seed=6"]

# The metal revision register by name, read-only, and its unlisted neighbours
[[extra_bench]]
top = "revision_tb"
files = ["tests/revision_tb.sv"]
inc = ["checks"]

# Planted faults in the memory self-test, which the mutant draw may miss
[[fault]]
patch = "tests/faults/compare_stuck_pass.patch"
fails = "bench:run/test=mbist"
release = true

[[fault]]
patch = "tests/faults/march_element_skipped.patch"
fails = "bench:run/test=mbist"
release = true

[[fault]]
patch = "tests/faults/checkerboard_lost.patch"
fails = "bench:run/test=mbist"
release = true

[[fault]]
patch = "tests/faults/rdata_gate_closed.patch"
fails = "bench:run/test=mbist"
release = true

[[fault]]
patch = "tests/faults/bist_select_unguarded.patch"
fails = "bench:run/test=mbist"
release = true

[[fault]]
patch = "tests/faults/start_ignores_arm.patch"
fails = "bench:run/test=mbist"

[[fault]]
patch = "tests/faults/start_ignores_frame.patch"
fails = "bench:run/test=mbist"

[[fault]]
patch = "tests/faults/restart_in_test.patch"
fails = "bench:run/test=mbist"

[[fault]]
patch = "tests/faults/fire_taken_in_test.patch"
fails = "bench:run/test=mbist"

[[fault]]
patch = "tests/faults/fail_flag_kept_in_reset.patch"
fails = "bench:run/test=mbist"

[[fault]]
patch = "tests/faults/bist_select_kept_in_reset.patch"
fails = "bench:run/test=mbist"
