Release 2.1: spare cells and a metal revision
=============================================

Release 2.0 had no way to take a change of function on the metal layers
alone: every placed cell served the function, fill took every free site, and
software could not tell one metal revision from another. Release 2.1 adds
spare cell groups to both levels and the read-only ``REVISION`` register at
0x003, and changes nothing else. The RTL change is the register and its
wrapper ``metal_revision``, eight tie-high and tie-low pairs in the register
port. Both levels were laid out again with release 2.0's floorplan, grid,
clock, scan and repair scripts. The spare groups are built after global
placement (``flow/common/spares.tcl``), and the specification's section
Spare cells gives their cells, ties, clocks and places.

Two layout faults showed on the way. The top's hold ECO locked every
unchanged cell around its detailed placement and then released them all,
fixed cells too, so the spare groups and revision pairs came out placed
rather than fixed (their places had not moved). Fixed cells now stay out of
that lock. The four west margin groups first stood 20 um above the middle
of each input band and took four of its rows, which pushed two of
``u_quad0``'s input registers out of the margin::

  FAIL  input registers  u_sample_in.smp_data_o[1] u_sample_in.smp_data_o[30] ...

They now stand just above each band. The margin is 30 um of rows with a
TopMetal1 strap at 17.9 um, and a spare flop (16.8 um) fits on neither side
of it, so these four groups stand across the strap, and the spare check
allows a strap crossing only west of the margin's edge.

Spare inventory
---------------

A group is 16 cells of 270.35 um2 in four abutting rows. The area is that
of the cells from the kit's LEF.

===============================  ================  ================
Figure                           ``acq_quad``      ``acq_top``
===============================  ================  ================
groups                           12                24
cells                            192               384
spare flops                      24                48
area                             3,244 um2         6,488 um2
clocks                           ``clk_i``         ``clk`` 22,
                                                   ``reg_clk`` 2
revision pairs                   --                8 (16 cells)
worst register distance          284.5 um          263.5 um
===============================  ================  ================

The worst partition register is ``u_ch2.u_acc.rdata_q[8]``, just below SRAM
2, and the worst top register ``u_regport.rdata_hold_q[23]`` in the north
end, from its nearest group on ``clk``. Both are measured by the spare check
on the routed layouts, from the register's origin to the nearest group
cell's origin, against 300 um.

Figures against release 2.0
---------------------------

Both levels passed every check with ``--record`` on these layouts before the
release run, and the release run repeated them. Release 2.0's figures are
those of its record (``runs/signoff.csv`` at ``7e8fef4``).

=====================================  ==============  ==============
Figure                                 2.0             2.1
=====================================  ==============  ==============
partition power (typical, workload)    26.12 mW        26.39 mW
top power                              117.53 mW       119.02 mW
partition setup, slow ``func``         +1.117 ns       +1.087 ns
top setup, slow ``func``               +1.510 ns       +1.258 ns
partition hold, worst                  +0.072 ns       +0.077 ns
top hold, worst                        +0.059 ns       +0.077 ns
partition clock skew (sign-off)        --              0.216 ns
top clock skew (sign-off)              0.669 ns        0.632 ns
flat setup / hold                      +1.093 /        +1.093 /
                                       +0.017 ns       +0.013 ns
flat insertion / skew                  3.364 /         3.259 /
                                       0.388 ns        0.450 ns
partition cells placed                 21,684          21,470
partition standard-cell area           456,583 um2     456,614 um2
partition utilization                  53.57%          53.57%
top cells placed                       16,607          17,134
top standard-cell area                 378,477 um2     386,725 um2
top utilization (cells and macros)     83.12%          83.22%
top own logic (synthesized)            9,322           9,334
=====================================  ==============  ==============

Power rose by 0.27 mW a partition and 1.49 mW at the top, near the 0.7 mW
that the plan put on the 144 spare flops' clock pins, and within the 125 mW
goal. The partition's cells other than the spares came out 3,214 um2
smaller than in release 2.0, so its utilization did not move: its clock
tree took 17 more buffers, but timing repair at global routing added 317
cells against 774, resizing 49 cells where release 2.0's repair resized 394
and inserted 485 buffers on paths that sat near its setup margin there.

The top's setup slack fell by 0.25 ns, the one loss over 0.1 ns. The worst
path is now ``rec_ready_i`` into ``u_readout.head_data_q`` (release 2.0's
worst was inside the readout, ``count_q`` into ``stage0_data_q``, at
+1.510 ns, now +1.981 ns). We timed the same path on release 2.0's layout,
rebuilt from ``7e8fef4``, and on release 2.1's, in the flow's own session at
the slow corner:

=========================================  ==============  ==============
``rec_ready_i`` to ``head_data_q[12]``     2.0             2.1
=========================================  ==============  ==============
port to D pin                              1.200 ns        2.047 ns
of which a hold delay cell at the port     --              0.237 ns
of which the decode's fanout buffers       0.427 ns        0.673 ns
                                           (buf_8, buf_16  (two buf_1)
                                           and buf_8)
reference clock less capture clock         0.474 ns        0.349 ns
slack                                      +1.872 ns       +1.136 ns
=========================================  ==============  ==============

The decode of ``rec_ready_i`` enables the 64-bit output slice. In release
2.0, setup repair at placement had rebuffered it with ``buf_8`` and
``buf_16`` (``rebuffer1839`` to ``rebuffer1843`` of the placed database). On
release 2.1's placement, which differs wherever the spare groups displaced
cells, that repair left the net alone, and repair after the clock tree
buffered its fanout for the fanout limit alone, with two ``buf_1``. Hold
repair at global routing also put a delay cell on the port's input. The
slack stays more than 1 ns above the repair's setup margin of 0.10 ns, so no
step of the flow takes it back, and we left it.

Release run
-----------

The release run is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a
fresh clone of ``7c6210f`` with the locked limits beside it, followed there
by ``make own-check-cases``, ``make handoff handoff-reload`` and ``make
handoff-reload-case``.

.. code-block:: none

   SIGNOFF PASS acq_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: signed off (acq_quad SIGNOFF PASS, acq_top SIGNOFF PASS, own checks 14 passed and 0 failed)
   failing cases: 19 passed, 0 failed

The first command took 59 minutes. Its layouts are those of the record runs,
DEF and netlist byte for byte, so the figures above recur and the record
check passed at both levels. At a release the mutants count with the main
testbench alone: top 29 of 30 and 16 of 20, partition 27 of 30 and 18 of
20. The hand-off's reload matched the flat run within 4 ps in both modes at
both corners (the check allows 5 ps), and failed as planted on a raised
output budget. The stricter antenna deck of the kit notes, run by hand for
19 minutes on a top GDS that ``strmcmp`` finds equal to the release run's,
gave no marker. CI (``bash .ci/run`` in a fresh clone of ``7c6210f`` with an
empty environment) gave ``ci: 23 passed, 0 failed``.

Not checked
-----------

* Sign-off runs the extra testbenches on the RTL only, so ``REVISION`` on
  the netlists rests on the own check revision-netlist, which runs
  ``tests/revision_tb.sv`` in the simulator on the synthesized and the final
  top.
* No mutant falls in ``metal_revision`` or the read of 0x003, so the
  revision testbench is seen to fail only on the planted copies.
* The spare check measures a register's distance to the origin of the
  nearest group cell, which is never shorter than to the cell itself. Its
  list of used spares is tried only on the connected-output case, since no
  metal change is made in this release.
* The top's four west margin groups stand across the margin's TopMetal1
  strap. The spare check allows that west of the margin's edge alone.
* Flat timing reports 903 drivers without parasitics, against 31 in release
  2.0. The 872 more are the spare cells' open outputs and the unloaded
  tie-highs of the revision pairs.
* What release 2.0 left unchecked stays unchecked (README, Release 2.0 and
  Release 1.0).
