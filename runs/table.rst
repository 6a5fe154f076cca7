Runs
====

One row for each run that decided something. Slack is at the slow corner
(1.08 V, 125 C) in ``func`` with 5% OCV and 250 ps of setup uncertainty.
Before the clock tree, clocks are ideal and hold is not judged. Area is the
standard-cell area, and utilization counts standard cells and macros over the
core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2), utilization
   * - trial-synthesis (depth 24)
     - 0edc6bb
     - ``acq_quad``
     - synthesis
     - +0.15 (estimate)
     - 0
     - --
     - --
     - --
     - 16,465 cells
   * - trial-placement
     - 8bb8c82
     - ``acq_quad``
     - global placement
     - +0.769
     - 0
     - --
     - --
     - --
     - 422,187, 63.0%
   * - trial-placement
     - 8bb8c82
     - ``acq_top``
     - global placement
     - +1.847
     - 0
     - --
     - --
     - --
     - 337,765, 46.5% of the top's rows
   * - quad-first-pass
     - b5a8037
     - ``acq_quad``
     - clock tree, repaired at slow and fast
     - +1.041
     - 0
     - +0.100 (fast)
     - --
     - --
     - 436,957, 64.3%
   * - quad-first-pass
     - b5a8037
     - ``acq_quad``
     - detailed route, filled, extracted
     - +0.904
     - 0
     - +0.085 (fast)
     - 0
     - 0
     - 438,929, 64.4%
   * - quad-first-pass
     - d607e15
     - ``acq_quad``
     - sign-off, both modes: OPEN (structure)
     - +0.907
     - 0
     - +0.076 (fast)
     - 0
     - 0
     - 438,928.8, 64.4%
   * - top-first-pass
     - e21653c
     - ``acq_quad``
     - sign-off at 1,935 x 768 um, both modes: PASS
     - +1.216
     - 0
     - +0.070 (fast)
     - 0
     - 0
     - 439,580, 52.4%
   * - top-first-pass
     - 1dee49f
     - ``acq_quad``
     - sign-off after the SRAM clock change, both modes: PASS
     - +1.101
     - 0
     - +0.063 (fast)
     - 0
     - 0
     - 440,796, 52.5%
   * - top-first-pass
     - 1dee49f
     - ``acq_top``
     - clock tree, repaired at slow and fast
     - +0.803
     - 0
     - +0.100 (fast)
     - --
     - --
     - 375,902, 83.1%
   * - top-first-pass
     - 1dee49f
     - ``acq_top``
     - detailed route, hold ECO, filled, extracted
     - +0.671
     - 0
     - +0.098 (fast)
     - 0
     - 0
     - 384,257, 83.2%
   * - top-first-pass
     - 1dee49f
     - ``acq_top``
     - sign-off, both modes: OPEN (equiv, rtl)
     - +0.770
     - 0
     - +0.090 (shift, fast)
     - 0
     - 0
     - 384,257, 83.2%
   * - signoff-pass-1
     - 1dee49f
     - ``acq_quad``
     - ``make signoff``, then ``--record``: PASS
     - +1.100
     - 0
     - +0.063 (fast)
     - 0
     - 0
     - 440,796, 52.5%
   * - signoff-pass-1
     - 1dee49f
     - ``acq_top``
     - ``make signoff``: FAIL (record), then ``--record``: OPEN (equiv, rtl)
     - +0.770
     - 0
     - +0.090 (fast)
     - 0
     - 0
     - 384,257, 83.2%
   * - signoff-pass-1
     - 1dee49f
     - both levels, flat
     - own flat timing on extracted wires, skew 0.485 ns
     - +0.671
     - 0
     - +0.082 (fast)
     - --
     - --
     - --
   * - signoff-closure
     - 3f242b5
     - ``acq_quad``
     - ``make signoff --release`` from a fresh clone: PASS
     - +1.100
     - 0
     - +0.063 (fast)
     - 0
     - 0
     - 440,796, 52.5%
   * - signoff-closure
     - 3f242b5
     - ``acq_top``
     - ``make signoff --release`` from a fresh clone: PASS
     - +1.601
     - 0
     - +0.072 (fast)
     - 0
     - 0
     - 386,293, 83.2%
   * - signoff-closure
     - 3f242b5
     - both levels, flat
     - own flat timing on extracted wires, skew 0.491 ns, hand-off reload equal
     - +1.059
     - 0
     - +0.040 (``shift``, fast)
     - --
     - --
     - --
   * - eco-1
     - 9d8dc9c
     - ``acq_top_eco``
     - ECO stage on the 1.0 top, routed, the router's own extraction
     - +0.977
     - 0
     - +0.073 (fast)
     - 0
     - 0
     - 388,496, 83.3%
   * - eco-1
     - 1fa4c48
     - ``acq_quad``, ``acq_top``, ``acq_top_eco``
     - ``make signoff --release`` from a fresh clone: PASS for all three
     - +1.085 (ECO)
     - 0
     - +0.071 (fast)
     - 0
     - 0
     - 388,496, 83.3%
   * - eco-1
     - 1fa4c48
     - ECO, flat
     - own flat timing on extracted wires, skew 0.490 ns, hand-off reload equal
     - +0.977
     - 0
     - +0.040 (``shift``, fast)
     - --
     - --
     - --
   * - release-2.0
     - 15753f0
     - ``acq_quad``
     - whole sign-off with ``--record``: PASS (pins not yet kept)
     - +0.815
     - 0
     - +0.088 (fast)
     - 0
     - 0
     - 451,581, 53.2%
   * - release-2.0
     - 15753f0
     - ``acq_top``
     - whole sign-off with ``--record``: PASS (pins not yet kept)
     - +1.246
     - 0
     - +0.041 (fast)
     - 0
     - 0
     - 380,746
   * - release-2.0
     - 7e8fef4
     - ``acq_quad``
     - ``make signoff --release`` from a fresh clone: PASS, 26.12 mW
     - +1.117
     - 0
     - +0.072 (fast)
     - 0
     - 0
     - 456,583, 53.6%
   * - release-2.0
     - 7e8fef4
     - ``acq_top``
     - ``make signoff --release`` from a fresh clone: PASS, 117.53 mW
     - +1.510
     - 0
     - +0.059 (fast)
     - 0
     - 0
     - 378,477, 83.1%
   * - release-2.0
     - 7e8fef4
     - both levels, flat
     - own flat timing on extracted wires, skew 0.388 ns
     - +1.093
     - 0
     - +0.017 (``shift``, fast)
     - --
     - --
     - --
   * - spares-first
     - de02e86
     - ``acq_quad``
     - GDS with 12 spare groups; worst register 281 um from a group
     - +1.093 (flow)
     - 0
     - +0.081 (fast, flow)
     - 0
     - --
     - 456,614, 53.6%
   * - spares-first
     - de02e86
     - ``acq_top``
     - GDS with 24 spare groups; two input registers pushed out of the west
       margin (top floorplan check)
     - +1.535 (flow)
     - 0
     - +0.070 (fast, flow)
     - 0
     - --
     - 389,437
   * - release-2.1
     - 404500a
     - ``acq_quad``
     - whole sign-off with ``--record``: PASS, 26.39 mW
     - +1.087
     - 0
     - +0.077 (fast)
     - 0
     - 0
     - 456,614, 53.6%
   * - release-2.1
     - 85e7dc6
     - ``acq_top``
     - whole sign-off with ``--record``: PASS, 119.02 mW
     - +1.258
     - 0
     - +0.077 (fast)
     - 0
     - 0
     - 386,725, 83.2%
   * - release-2.1
     - 85e7dc6
     - both levels, flat
     - own flat timing on extracted wires, skew 0.450 ns
     - +1.093
     - 0
     - +0.013 (``shift``, fast)
     - --
     - --
     - --
   * - eco-2
     - 053600e
     - ``acq_top_eco2``
     - ECO stage, clean in its fourth edit and sixth routing try; 19 nets on Metal1 to Metal3
     - +1.258
     - 0
     - +0.077 (fast)
     - 0
     - 0
     - 386,725, 83.2%
   * - release-2.2, first
     - 5c55812
     - ``acq_top_eco2``
     - whole sign-off with ``--release``: FAIL, goal ``cells_removed`` 1 (a tie-low left unconnected)
     - +1.258
     - 0
     - +0.077 (fast)
     - 0
     - 0
     - 386,725, 83.2%
   * - release-2.2
     - 053600e
     - ``acq_top_eco2``
     - whole sign-off with ``--release``: PASS, 119.02 mW
     - +1.258
     - 0
     - +0.077 (fast)
     - 0
     - 0
     - 386,725, 83.2%
   * - release-2.2
     - 053600e
     - both levels, flat
     - own flat timing on extracted wires, skew 0.450 ns
     - +1.093
     - 0
     - +0.013 (``shift``, fast)
     - --
     - --
     - --
   * - release-3.0, first pass
     - 8526159
     - ``acq_quad``
     - routing in release 2.2's outline with the self-test: utilization off the band
     - +1.055
     - 0
     - +0.090 (fast)
     - 0
     - 0
     - 468,906, 54.42%
   * - release-3.0, freeze
     - 367329a
     - ``acq_quad``
     - GDS on the outline fixed again (1,975.32 x 783.68 um)
     - +0.926
     - 0
     - +0.086 (fast)
     - 0
     - 0
     - 468,743, 51.99%
   * - release-3.0, freeze
     - 367329a
     - ``acq_top``
     - GDS on the die of 2,236 x 3,574 um
     - +1.530
     - 0
     - +0.057 (fast)
     - 0
     - 0
     - 389,158, 83.4%
   * - release-3.0, sign-off trial
     - 9ee26bc
     - ``acq_quad``
     - whole sign-off without the DRC decks: FAIL on coverage and mutants (the self-test run found no SRAM model), ``record``
     - +0.940
     - 0
     - +0.077 (fast)
     - 0
     - --
     - 468,743, 51.99%
   * - release-3.0, sign-off trial
     - 9ee26bc
     - ``acq_top``
     - whole sign-off without the DRC decks: FAIL on the self-test run (no SRAM model), ``levels``, ``record``; 119.55 mW
     - +1.581
     - 0
     - +0.027 (fast)
     - 0
     - --
     - 389,158, 83.4%
   * - release-3.0, extra DRC
     - f347aa7
     - both levels
     - the kit's extra rules to the end: 0 markers
     - --
     - --
     - --
     - --
     - 0
     - --
   * - release-3.0, record
     - 45c829e
     - ``acq_quad``
     - whole sign-off without ``--release``, extra DRC rules and faults included, with ``--record``: PASS, 26.51 mW
     - +0.940
     - 0
     - +0.077 (fast)
     - 0
     - 0
     - 468,743, 51.99%
   * - release-3.0
     - a867841
     - ``acq_quad``
     - whole sign-off with ``--release``: PASS, 26.51 mW
     - +0.940
     - 0
     - +0.077 (fast)
     - 0
     - 0
     - 468,743, 51.99%
   * - release-3.0
     - a867841
     - ``acq_top``
     - whole sign-off with ``--release``: every check passed that had reported; faults and record still running
     - +1.581
     - 0
     - +0.027 (fast)
     - 0
     - 0
     - 389,158, 83.4%
   * - release-3.0
     - a867841
     - both levels, flat
     - own flat timing on extracted wires, three modes, skew 0.439 ns
     - +0.926
     - 0
     - +0.031 (``shift``, ``capture``, fast)
     - --
     - --
     - --
   * - release-3.0, second candidate, first top layout
     - f06dd31
     - ``acq_top``
     - sign-off's layout and timing checks: FAIL on removal in ``capture`` at the lock filter's reset synchronizer
     - +1.317
     - 0
     - -0.356 (``capture`` removal, slow)
     - 0
     - 0
     - 393,937, 83.4%
   * - release-3.0, second candidate, record
     - b0a6832
     - ``acq_top``
     - second hold ECO pass on the capture constraints; sign-off's layout and timing checks with ``--record``: all passed
     - +1.317
     - 0
     - +0.030 (fast)
     - 0
     - 0
     - 394,389, 83.4%
   * - release-3.0, second candidate
     - b0a6832
     - both levels, flat
     - own flat timing on extracted wires, three modes, skew 0.443 ns
     - +0.926
     - 0
     - +0.086 (``func``, fast)
     - --
     - --
     - --
   * - release-3.0, second candidate
     - 1a81a0e
     - ``acq_quad``
     - whole sign-off with ``--release``: PASS, 26.51 mW
     - +0.940
     - 0
     - +0.077 (fast)
     - 0
     - 0
     - 468,743, 51.99%
   * - release-3.0, second candidate
     - 1a81a0e
     - ``acq_top``
     - whole sign-off with ``--release``: PASS, 120.31 mW
     - +1.317
     - 0
     - +0.030 (fast)
     - 0
     - 0
     - 394,389, 83.4%
   * - release-3.0, second candidate, extra DRC
     - 1a81a0e
     - both levels
     - the kit's extra rules to the end: 0 markers
     - --
     - --
     - --
     - --
     - 0
     - --
   * - release-3.0, SRAM model and reset cases
     - fe69eb0
     - ``acq_quad``
     - sign-off function checks (bench, coverage, gatesim, mutants, faults) on the release's netlists: PASS
     - --
     - --
     - --
     - --
     - --
     - --
   * - release-3.0, SRAM model and reset cases
     - fe69eb0
     - ``acq_top``
     - sign-off function checks (bench, coverage, gatesim, mutants, faults) on the release's netlists: PASS
     - --
     - --
     - --
     - --
     - --
     - --
