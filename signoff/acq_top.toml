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
