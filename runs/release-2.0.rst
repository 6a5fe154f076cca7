Release 2.0: power recovery
===========================

Release 1.1 drew 161.09 mW at the top in its sign-off power run (typical
corner, the testbench's workload), of which each partition took 35.96 mW.
Release 2.0 brings that down with the function, the ports, the floorplan
and the timing targets of release 1.1 kept. The power table of release 1.1
(*Power by group, release 1.1*) showed where to look: the pre-trigger
line's 1,536 flops and the SRAMs took 8.3 mW each of a partition, and a
flop's clock pin cost about 4.7 uW whether or not the flop loaded.

The RTL changed in four steps, each estimated at placement with ``make
quad-power top-power``: the workload runs on the placed netlists, and a
session at the typical corner prices that activity with wires estimated
from placement and the tree priced from release 1.1's per equivalent sink.
On release 1.1's own placed levels the estimate gave 35.89 mW a partition
and 159.98 mW at the top, against sign-off's 35.96 and 161.09.

Measures at placement
---------------------

Each row is the estimate on the placed partition of that commit, with the
earlier rows' measures in. The top's own cells were estimated once, with
all measures in.

=====================================================  ===========  =============  ==========
Measure                                                Commit       Partition      Top
=====================================================  ===========  =============  ==========
release 1.1, its own placed levels                     ``1fa4c48``  35.89 mW       159.98 mW
pre-trigger line as a ring of gated rows               ``67ba728``  28.79 mW       --
gates on the partition's rarely loaded registers       ``e77f7ff``  26.62 mW       --
accumulator stages on their slot, idle first read      ``9080647``  23.27 mW       103.73 mW
=====================================================  ===========  =============  ==========

Every measure paid, so all were kept. The line gave the most (7.1 mW a
partition): its rows now clock once in 32 valid samples, and what remains
is the D pins, which still see every sample, and the 32 gates. The top's
gates (normalizer ranks, arbiter, spare, counters) took the top's own cells
from 16.42 to 10.65 mW in the estimate, the PLL's 3.6 mW included.

Sign-off
--------

The first whole sign-off of both layouts (``make signoff THREADS=8`` on
``23285d3``'s RTL) passed every check of the partition but ``record``,
whose figures had moved as planned::

  fail power_mw: 26.1, recorded as 35.958 (within 0.719)
  fail setup_slack_ns: 0.81496, recorded as 1.1005 (within 0.167)

The top then failed ``electrical`` and its registers' spread was too wide
(below). Once both were mended, and the pins put back at their release 1.1
places, both levels passed every check with ``--record`` on the layouts of
``ab5c0a0`` (figures committed in ``807200a``), and the release run
repeated them. Power by group, from the per-instance tables of those runs
(``make power-table``), against release 1.1's (*Power by group, release
1.1*):

=====================================  =======  ===========  ===========
Partition group                          Cells  1.1 (mW)     2.0 (mW)
=====================================  =======  ===========  ===========
pre-trigger line flops                   1,536  8.34         2.61
enable flops (with a hold mux)             317  5.87         1.65
other flops                              2,634  5.74         6.91
SRAMs                                        4  8.35         8.11
clock buffers and gates                  1,987  5.56         4.83
logic                                   15,127  2.10         2.01
total                                           35.96        26.12
=====================================  =======  ===========  ===========

=====================================  =======  ===========  ===========
Top group                                Cells  1.1 (mW)     2.0 (mW)
=====================================  =======  ===========  ===========
four partitions                              4  143.83       104.46
enable flops (with a hold mux)             176  5.23         0.84
other flops                              3,510  2.67         3.45
clock buffers and gates                  4,820  5.04         4.55
logic                                    7,372  0.72         0.62
PLL                                          1  3.60         3.60
total                                           161.09       117.53
=====================================  =======  ===========  ===========

The cell counts are release 2.0's. The gated flops moved from the enable
group to the other flops, so those two groups are best read together: in
the partition 11.61 mW before and 8.56 mW after, at the top 7.90 mW before
and 4.29 mW after. The trees were built again for the new sinks (the
plan's third measure). In the partition they came to 4.83 mW against
5.56 mW. The estimate at placement, which priced the tree from release
1.1's power per equivalent sink, had expected a saving of about 2.9 mW, and
the routed tree saved 0.73 mW. Each of the partition's 207 clock gates
drives a subtree of its own. The per-instance table does not tell the
buffers above the gates from those below them, so the cause of the
difference was not measured. The SRAMs lost 0.24 mW, the first-shot reads
of one shot in sixteen.

Both levels' clock gates meet setup and hold at their enables in both modes
at every corner (own check ``gate-timing``, from the sign-off timing
tables): the partition's 207 gates with hold +0.325 ns at worst
(``u_ctrl.u_read_gate``, fast corner) and the top's 84 with +0.253 ns
(``u_regport.u_hold_gate``, fast corner).

What failed on the way
----------------------

* The top's clock gates were not balanced against each other. The builder
  gives each gated net a tree of its own, and the four beat count gates
  (ten registers each) led the six normalizer rank gates (about a hundred
  each) by up to 1.1 ns. The top's registers spread over 0.848 ns at the
  slow corner, over the flat limit of 0.8 ns before the partitions' own
  spread counts. ``flow/top/cts.tcl`` now moves a late gate's clock pin up
  its branch where the fanout allows, and pads an early gate, one buffer at
  a time, to the mean of its tap's gated registers. The spread fell to
  0.329 ns on the routed top.
* Sign-off ``electrical`` failed at the top on five pins with 3.3 ns of slew
  (``rebuffer11/A`` and four more, limit 2.507 ns). The top's 140 register
  port flops without a reset and one clock logic flop shared one tie-high
  cell, placed beside the PLL, and placement and repair buffered the
  constant to the north end, the last 2.2 mm on a buf_2. Each load now gets
  its own tie cell before the first placement (142 tie-high, 26 tie-low).
* The first 2.0 layouts, signed off with ``--record`` at ``15753f0``,
  kept the pin bands but not the pins. The floorplans place the signal pins
  inside their bands by the netlist's connections, and the new netlist had
  moved 129 of the partition's 138 signal pins, the sample pins 47 um north
  among them, and the top's west pins followed. A chip built around release
  1.1 would have had to route to new places. Both floorplans now finish by
  placing every signal pin from a pin table written from release 1.1's
  routed layouts (``flow/quad/pins.tsv``, ``flow/top/pins.tsv``, by
  ``flow/pin_positions.py``), and the own check ``pins-kept`` compares both
  levels with them. The top's pin list (``doc/acq_top_pins.rst``) came out
  equal to release 1.1's. That run's figures, before the fix: partition
  26.10 mW, setup +0.815 ns and hold +0.088 ns; top 117.35 mW, setup
  +1.246 ns and hold +0.041 ns.

Release run
-----------

The release run is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a
fresh clone of ``7e8fef4``, followed there by ``make own-check-cases`` and
``make handoff handoff-reload``. The clone had no locked limits beside it,
so the sign-off command judged ``lock`` not applicable there. ``signoff
lock`` in a clone of the same commit with them beside it gave ``LOCK PASS``.

.. code-block:: none

   SIGNOFF PASS acq_quad: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS acq_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   signoff: signed off (acq_quad SIGNOFF PASS, acq_top SIGNOFF PASS, own checks 11 passed and 0 failed)
   failing cases: 12 passed, 0 failed

The first command took 65 minutes (3,890 s). Its layouts are those of the
record runs, DEF and netlist byte for byte, so every figure of the record
runs above recurs: power 26.12 mW a partition and 117.53 mW at the top
(goals 26.5 and 125 mW), setup +1.117 and +1.510 ns, hold +0.072 and
+0.059 ns, the record check passing at both levels. At a release the top's
mutants count with the locked testbench alone (29 of 30 and 16 of 20), and
the partition's 27 of 30 and 18 of 20. The own checks gave, among the
rest:

=================================  ==========================================
Own check                          Release run
=================================  ==========================================
flat timing                        setup +1.093 ns (``func``, slow), hold
                                   +0.017 ns (``shift``, fast), insertion
                                   3.364 ns, skew 0.388 ns
clock gate enables                 207 gates a partition, 84 at the top, hold
                                   +0.253 ns at worst
pins kept                          138 partition and 368 top signal pins equal
                                   release 1.1's
partition utilization              53.57%
scan shift                         chains of 2,243 and 2,244 flops in the
                                   partition, 2,692 to 2,694 and 88 at the top
=================================  ==========================================

The hand-off's reload matched the flat run within 1 ps in both modes at both
corners. The stricter antenna deck of the kit notes, run by hand for 20
minutes on a top GDS that ``strmcmp`` finds equal to the release run's, gave
no marker.

Proofs
------

``make line-proof`` proves the ring equal to release 1.1's shift register
at every output, cycle for cycle from reset, for every input sequence, by
k-induction at depths 32 and 24 in about 10 s each. ``make acc-proof``
proves, unbounded, that the accumulator's SRAM writes, the readout's
samples of its read data and its done pulse equal release 1.1's with a
skipped read's data left free (abc pdr, about 14 s), and that the first-shot
flag changes only between records in a channel (k-induction, depth 12).
The second proof assumes that the flag changes only in the cycle after a
mark and that a mark comes only after the channel's done pulse, which the
partition's control and the shot protocol give but which no proof covers.
Both case targets fail as planted.

Not checked
-----------

* The power figures rest on activity from runs without cell delays, so
  glitch power is left out, as sign-off notes.
* The first-shot flag rule is proved in a channel under the two assumptions
  above, and checked in the partition by the assertion
  ``first_between_records`` in every testbench run.
* The two survivors of the partition's mutant draw in the read data
  register's gate enable change only that register's clock activity. They
  are argued from the RTL and the SRAM's model in run record *Mutants*, not
  proved.
* Why the partition's tree saved 0.73 mW where the estimate expected about
  2.9 mW was not measured.
* The ring's equality proof and the accumulator's proofs are on the RTL. The
  netlists are tied to the RTL by sign-off's ``equiv`` and ``rtl`` checks.
