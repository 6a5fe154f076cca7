ECO 1: readout stall counter
============================

Release 1.1 adds one register to release 1.0, ``STALL_COUNT`` at 0x015 (see
the specification's section "Stall counter" and the interface description's
top registers). It is made as a functional ECO on the routed top of release
1.0, so that the partitions, the floorplan, the clock trees and the power grid
keep their sign-off.

``stall_count.patch`` holds the change to the RTL, the reference model and
the testbench. Release 1.0's files are not changed: ``make eco-src`` copies
the files that the patch touches to ``build/acq_top_eco/src`` and applies it
there. The ECO's sign-off configuration (``signoff/acq_top_eco.toml``) and
its design file (``signoff/designs/acq_top_eco.json``) list the unchanged
RTL where it is and the patched files from that copy, with the patched bench.
The copy is synthesized in ``build/acq_top_eco/synth`` as the reference for
equivalence; the layout change itself is made by ``flow/eco/`` on release
1.0's routed top after its hold ECO and before fill.
