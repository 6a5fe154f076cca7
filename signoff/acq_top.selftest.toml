# Power of the top level during a memory self-test, for the test note
include = "signoff/acq_top.toml"
name = "acq_top_selftest"

# The first test of the self-test run, on good SRAMs, from its start write
# to the read that finds it done
[power]
workload = "test=mbist"
from_ns = "test_from_ns"
to_ns = "test_to_ns"
