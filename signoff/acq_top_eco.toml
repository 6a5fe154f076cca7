# Acquisition front end, top level of release 1.1: release 1.0's routed top
# with ECO 1, the stall counter (eco/README.rst)
include = ["signoff/acq_top.limits.toml", "signoff/acq_top.shared.toml"]
design = "signoff/designs/acq_top_eco.json"

# The partition is reused unchanged, with its final views
[vars]
quad_views = "build/acq_quad/views"

# The patched copy's netlist is the reference for equivalence
[files]
synth = "build/acq_top_eco/synth/acq_top.v"
def = "build/acq_top_eco/final/acq_top.def"
gds = "build/acq_top_eco/final/acq_top.gds"

# The ECO against its start, release 1.0's top after its hold ECO and before
# fill. Ports, pins, outline, placement, clock tree and the TopMetal2 grid
# are kept.
[frozen]
start = "build/acq_top/eco/acq_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal2"]
except = [
  "u_readout.stall_q*", "u_regbank.stall_q*", "u_regbank.stall_count_q*",
  "_07822_", "rebuffer2326", "_07835_", "_07839_", "_07849_", "_07858_", "_07862_", "_07866_",
  "_07869_", "_07872_", "_07875_", "rebuffer2327", "rebuffer2328", "_07884_", "_07887_",
]
reason = "the 18 stall counter flops are new sinks of the main tree; the gates that drove bits 15 to 0 of the read data registers are replaced by ones that also take the count"

# ECO targets from the plan's estimate of about 18 flops and 80 to 120
# gates: up to 200 cells added with the select, the read terms, repeaters,
# hold cells and diodes; one gate replaced for each of the 16 read bits at
# most; none of release 1.0 moved; and at most 400 nets routed again, the
# new ones and the 1.0 nets that gain or lose a pin.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 16

[[goal]]
figure = "nets_rerouted"
max = 400
