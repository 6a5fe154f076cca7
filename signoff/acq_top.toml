# Acquisition front end, top level with four partitions and the PLL
include = ["signoff/acq_top.limits.toml", "signoff/acq_top.shared.toml"]
design = "design.json"

# The partition's final views, from its routed database
[vars]
quad_views = "build/acq_quad/views"

[files]
synth = "build/acq_top/synth/acq_top.v"
def = "build/acq_top/final/acq_top.def"
gds = "build/acq_top/final/acq_top.gds"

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
