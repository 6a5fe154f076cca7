# Power of the partition during a memory self-test, for the test note
include = "signoff/acq_quad.toml"
name = "acq_quad_selftest"

# The first test of the self-test run, on good SRAMs, from its start write
# to the read that finds it done
[power]
workload = "test=mbist,period_of=clk"
from_ns = "test_from_ns"
to_ns = "test_to_ns"
