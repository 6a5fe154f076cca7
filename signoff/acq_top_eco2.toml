# Acquisition front end, top level of release 2.2: release 2.1's final top
# with ECO 2 on the metal layers, the frame-abandoned flag and metal
# revision 0x01 (eco/README.rst)
include = ["signoff/acq_top.limits.toml", "signoff/acq_top.shared.toml"]
design = "signoff/designs/acq_top_eco2.json"

# The partition is reused unchanged, with its final views
[vars]
quad_views = "build/acq_quad/views"

# The patched copy's netlist is the reference for equivalence
[files]
synth = "build/acq_top_eco2/synth/acq_top.v"
def = "build/acq_top_eco2/final/acq_top.def"
gds = "build/acq_top_eco2/final/acq_top.gds"

# The ECO against release 2.1's final top, fill included. Cells, places,
# clock tree, pins and outline are kept, and so is every mask from Via3 up.
[frozen]
start = "build/acq_top/final/acq_top.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change wires spare cells of release 2.1 on Metal1 to Metal3 alone"

# Frames whose shots miss the interface window in some shots and not in
# others, and samples without a fire after a reset, which the main bench lacks
[[extra_bench]]
top = "acq_top_extra_tb"
files = ["tests/acq_top_extra_tb.sv"]
plusargs = ["+seed=1", "+seed=6"]

# The metal revision register by name, from the patched copy that reads 0x01
[[extra_bench]]
top = "revision_tb"
files = ["build/acq_top_eco2/src/tests/revision_tb.sv"]
inc = ["checks"]

# No cell is added, removed, moved or resized, and about 25 nets are routed
# again: the new ones, those that gain or lose a pin, the chain link and the
# revision bit
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40
