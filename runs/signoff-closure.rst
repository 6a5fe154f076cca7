Whole sign-off, closure and release 1.0
=======================================

The first whole pass left the top open on its equivalence and RTL checks,
because the top's RTL tied the partitions' ``scan_in_i`` low while stitching
drove those pins from top flops (design review, finding 13). The top's RTL
now holds a scan input register for each main chain, and stitching starts
each chain on it. Both levels were laid out again from their floorplans,
since the stitching and route scripts that both share were merged in the
same change (``flow/common/scan_chains.tcl``, ``global_repair.tcl``,
``detail_route.tcl`` and ``flow/top/session.tcl``).

Runs
----

The layouts were first built in the working build and judged with
``--record`` there (``make quad-signoff top-signoff
SIGNOFF_FLAGS=--record``), which renewed ``runs/signoff.csv`` in commit
``3f242b5``. Both levels gave SIGNOFF PASS, and the top's ``equiv`` and
``rtl`` checks passed, so both rows of ``signoff/pending`` went.

The run that counts is the release run. It started from a fresh clone of
``3f242b5`` with an empty build folder, on 8 threads for the layouts and
``-j 6`` for the sign-off command::

  make signoff THREADS=8 SIGNOFF_FLAGS=--release
  make own-check-cases THREADS=4
  make handoff handoff-reload handoff-reload-case THREADS=4

The whole ``make signoff`` took 28 minutes, and it ended with::

  signoff: signed off (acq_quad SIGNOFF PASS, acq_top SIGNOFF PASS, own checks 9 passed and 0 failed)

Both levels passed every check under the release bars, their record check
included, against the figures committed in ``3f242b5``::

  SIGNOFF PASS acq_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, faults

At a release the partition's extra bench does not count, so its coverage
and mutants were judged on the top's testbench alone (lines and branches
100%, mutants 28 of 30 and 19 of 20). The top's ``equiv`` and ``rtl`` each
proved 105 outputs, 3,668 registers and 345 macro inputs equal, with the
scan enable and scan mode held low. The own checks then passed all nine, and
``make own-check-cases`` ended with ``failing cases: 10 passed, 0 failed``,
among them the new chain-head case of the top's floorplan check and the late
``clk_adc_o`` case of the flat timing check.

The hand-off was built from the same clone, and the reload check timed it
alone against the flat run::

  PASS  setup func slow      hand-off 1.059 ns, flat run 1.059 ns, difference 0.000 (limit 0.005)
  PASS  hold func slow       hand-off 0.145 ns, flat run 0.147 ns, difference 0.002 (limit 0.005)
  PASS  setup func fast      hand-off 2.967 ns, flat run 2.965 ns, difference 0.002 (limit 0.005)
  PASS  hold func fast       hand-off 0.045 ns, flat run 0.047 ns, difference 0.002 (limit 0.005)
  PASS  setup shift slow     hand-off 6.985 ns, flat run 6.985 ns, difference 0.000 (limit 0.005)
  PASS  hold shift slow      hand-off 0.126 ns, flat run 0.128 ns, difference 0.002 (limit 0.005)
  PASS  setup shift fast     hand-off 7.854 ns, flat run 7.854 ns, difference 0.000 (limit 0.005)
  PASS  hold shift fast      hand-off 0.038 ns, flat run 0.040 ns, difference 0.002 (limit 0.005)

Its failing case, a hand-off whose ``rec_data_o`` output budget was raised
from 4.2 to 7.9 ns, failed as planted (setup -1.828 ns against +1.059 ns).
``make doc-pins`` in the clone wrote the committed pin list unchanged, and
the routed DEFs and chain lists equal those of the working build.

An earlier clean run, on ``ba38ebd``, was started with ``HOME`` unset in its
environment. Magic, which the ``lvs`` check runs, then crashes as it starts
(exit -11, reproduced by hand with and without ``HOME``), so the partition's
``lvs`` ended as an error. Every other check of the partition passed, and the
top's passed as far as the run went before it was stopped. Its figures are not
used.

Figures before and after
------------------------

====================================  ==========================  ==========================
Figure (slow corner unless noted)     first pass (``1dee49f``)    release (``3f242b5``)
====================================  ==========================  ==========================
top ``equiv`` and ``rtl``             open, 8 of 345 partition    pass, 345 of 345
                                      inputs differ
``acq_quad`` setup, hold (fast)       +1.100, +0.063 ns           +1.100, +0.063 ns
``acq_top`` setup, hold (fast)        +0.770, +0.090 ns           +1.601, +0.072 ns
flat setup, hold at fast (``func``)   +0.671, +0.082 ns           +1.059, +0.047 ns
flat hold at fast (``shift``)         at least +0.082 ns          +0.040 ns
flat insertion, skew                  3.317, 0.485 ns             3.289, 0.491 ns
``clk_adc_o``, ``clk_pulser_o``       not measured                0.744, 0.844 ns, earliest
arrival                                                           sink 2.799 ns
top cell area                         384,257 um2                 386,293 um2
top power (typical, workload)         160.98 mW                   160.97 mW
IR drop VDD, VSS, AVDD at the top     0.375, 0.097, 0.026 %       0.369, 0.104, 0.026 %
IR drop VDD, VSS in the partition     0.047, 0.045 %              0.047, 0.045 %
top chains 0 to 7                     2,675 to 2,677 flops        2,676 and 2,678 flops
mutants, top (all, control)           30 of 30, 18 of 20          30 of 30, 18 of 20
mutants, partition (all, control)     28 of 30, 19 of 20          29 of 30, 19 of 20
====================================  ==========================  ==========================

The partition's layout came out as before, since its RTL and constraints'
figures did not change. The top's worst setup path moved out of the
readout's normalizer to ``rec_ready_i`` into ``u_readout.head_data_q``, and
its worst hold is the sample valid into ``u_quad0/smp_valid_i`` at the fast
corner. The scan input registers brought eight hold paths into the
partitions' scan inputs, which the flat run in ``shift`` at the fast corner
covers (+0.040 ns there, the least of all its paths).

The AVDD item of the top's ``ir`` check loads the PLL's 3.6 mW, 3.0 mA at
1.2 V, at ``u_pll`` and feeds the net at its one pin::

  drop/AVDD pass 0.02575 % (at most 1), 0.309 mV at u_pll (62.16, 30.16)
  Maximum current    : 3.00e-03 A

Stricter antenna deck
---------------------

The kit's antenna deck counts a diode that only a higher metal joins. Its
stricter form from the kit notes (the diode terms of ``antenna.drc`` taken out
by ``sed`` into a copy under the build folder, never committed) was run once
by hand on the top's GDS of the working build, whose stage inputs equal those
of ``3f242b5``, with the partitions merged in. It ran rules Ant.a to Ant.i in
11 minutes and reported no marker. It is not a make target, so it is not part
of ``make signoff``.

Not run or unchecked
--------------------

Metal fill and density are left to the chip, and the top's DRC notes that
density was not checked. The PLL and the SRAMs are black boxes to DRC and
LVS. Flat timing runs at the slow and fast corners, and the typical corner
only per level in the sign-off command. The AVDD drop has no own script, and
the sign-off ``ir`` figure above stands for it. The scan shift covers shift
alone, without a capture cycle, and no test patterns exist. The partition's
``clk_i`` pin stands at 287 um of its 768 um east edge, not at mid-height as
first planned.
