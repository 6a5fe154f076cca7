# Four-channel partition, placed four times: limits from the specification.
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the partition's estimate of 18,000 cells.
cells = 36000

[limits]
# The 2% static drop is shared out: 1% in the partition, 1% at the top.
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# Outline fixed again at release 3.0's RTL freeze for 52% utilization with the
# test logic. This ceiling comes from the estimated area of that logic. Release 2.2's
# partition was 1,935 x 768 um.
[[goal]]
figure = "die_area_um2"
max = 1600000
