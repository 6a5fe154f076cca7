ECO 1: readout stall counter, release 1.1
=========================================

Release 1.1 adds ``STALL_COUNT`` (0x015) to release 1.0 as a functional ECO
on the routed top. The change to the RTL, the model and the testbench is
``eco/stall_count.patch``. make applies it to a copy in
``build/acq_top_eco/src`` and synthesizes that copy in its own folder as the
reference for equivalence. ``flow/eco/stall_count.tcl`` then edits release
1.0's top after its hold ECO and before fill, in ``build/acq_top_eco/eco``,
and the 1.0 finish and GDS steps follow. Release 1.0's files and stage
inputs are unchanged, and ``make release-1.0-rebuild`` checks that its
rebuilt DEFs and netlists equal those of the 1.0 release run.

What the ECO stage did
----------------------

The patched copy's netlist has 18 new registers and 86 gates in their
fan-in cones (``build/acq_top_eco/eco/cones.tcl``, written by
``flow/eco/cones.py``). The script copied them, placed the readout group
beside ``u_readout.head_valid_q`` and the register bank group beside
``u_regbank.channel_done_q``, and legalized with every 1.0 cell locked. Each
input took the nearest net of its signal with a load to spare. The select of
0x015 was built from the address registers and ``channel_done_q``, and the
gates that drive read data bits 15 to 0 were merged with the count: 15 were
replaced (nand2 by nand3, nand3 by nand4, inv by nand2, buf by a21o) and one
a21o went in front of bit 4, whose a21o has no merged form.

Other steps, from its log::

  eco: 0 gated leaves refused on the way
  eco: chain 1 gains 1 flops
  eco: chain 7 gains 17 flops
  eco: u_readout.stall_q to u_regbank.stall_q$_DFF_PP0_, 2245 um, 5 repeaters
  eco: u_regbank.stall_count_q\[10\] to load_slew5241, 713 um, 1 repeaters
  eco: 3 hold cells, hold WNS 0.073 ns before

The three hold cells sit on the stall flop's D pin, which ``rec_ready_i``
reaches through one gate. No net needed an antenna diode, and the router
left no marker.

``make eco-leaf-case`` forces the first new flop onto
``clknet_leaf_0__00251_``, a leaf behind ``u_rdata_hold_gate``, and the
trace stops there::

  eco: leaf clknet_leaf_0__00251_ refused, clock gate u_regport.u_rdata_hold_gate.u_cell on its way to the root
  Error: stall_count.tcl, 503 eco: no leaf of the main tree for u_readout.stall_q$_DFF_PP0_

Sign-off
--------

The ECO was first judged in the working build and its figures recorded
there (``make eco-signoff SIGNOFF_FLAGS=--record``, on the layout of commit
``9d8dc9c``, which the later commits leave unchanged)::

  SIGNOFF PASS acq_top_eco: 31 passed; not applicable: rebuilt, faults, record

The run that counts is the release run of release 1.1. It started from a
fresh clone of ``1fa4c48`` with an empty build folder, on 8 threads for the
layouts and ``-j 6`` for the sign-off command::

  make signoff THREADS=8 SIGNOFF_FLAGS=--release
  make own-check-cases THREADS=4
  make handoff-eco THREADS=4

The whole ``make signoff`` took 38 minutes and ended with::

  signoff: signed off (acq_quad SIGNOFF PASS, acq_top SIGNOFF PASS, acq_top_eco SIGNOFF PASS, own checks 10 passed and 0 failed, on the ECO 6 passed and 0 failed)

with each configuration under the release bars, its record check included::

  SIGNOFF PASS acq_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS acq_top_eco: 32 passed; not applicable: rebuilt, faults

The ECO's ``equiv`` proved 105 outputs, 3,686 registers and 345 macro
inputs equal to the patched copy's netlist, and ``rtl`` the same against the
patched RTL. Its testbench passed all 12 runs, with lines and branches at
100% and mutants at 29 of 30 and 17 of 20. The own check
``release-1.0-rebuild`` found the rebuilt 1.0 DEFs and netlists of both
levels equal to those of the 1.0 release run, and the routed DEF and chain
list of the ECO equal those of the working build. ``make own-check-cases``
ended with ``failing cases: 12 passed, 0 failed``, the gated leaf and the
changed 1.0 DEF among them. ``make handoff-eco`` wrote the 1.1 hand-off in
``build/handoff-1.1`` from the ECO's database, and the reload check timed it
alone against the ECO's flat run::

  PASS  setup func slow      hand-off 0.977 ns, flat run 0.977 ns, difference 0.000 (limit 0.005)
  PASS  hold func fast       hand-off 0.045 ns, flat run 0.048 ns, difference 0.003 (limit 0.005)
  PASS  hold shift fast      hand-off 0.038 ns, flat run 0.040 ns, difference 0.002 (limit 0.005)

The own checks on the ECO's layout passed: flat timing in both modes at
both corners (setup +0.977 ns in ``func`` at slow, hold +0.040 ns in
``shift`` at fast, insertion 3.289 ns, skew 0.490 ns, ``clk_adc_o`` and
``clk_pulser_o`` 0.744 and 0.844 ns against the earliest sink at 2.799 ns),
scan shift through all nine chains, four states in the RTL and the
netlists, decision latency, the floorplan and keep-out check and the
analog supply check.

Its ``[frozen]`` check compares the final layout with the start, the 1.0
top after its hold ECO (``build/acq_top/eco/acq_top.def``)::

  PASS  frozen       8 of 8 items passed
        pass ports: 0 changes
        pass pins: 0 changes
        pass pin_order: 0 changes
        pass outline: 0 changes
        pass placement: 0 changes
        pass clock_tree: 0 changes
        pass layer/TopMetal2: 0 changes
        note: placement: frozen.except allows 15 changes
        note: clock_tree: frozen.except allows 18 changes

The ECO's goals were written from the plan's estimate of about 18 flops and
80 to 120 gates. They went in after the first run of the ECO stage, which
added 155 cells, and before the first sign-off run.

==============================  ==========  ==========
Figure                          Goal        ECO
==============================  ==========  ==========
``cells_added``                 200 most    146
``cells_removed``               16 most     15
``cells_moved``                 0           0
``cells_resized``               --          0
``nets_rerouted``               400 most    273
==============================  ==========  ==========

Before and after
----------------

Sign-off figures of release 1.0's top and of the ECO, from the release run
of ``1fa4c48``:

======================================  ==================  ==================
Figure                                  1.0 (``acq_top``)   1.1 (``acq_top_eco``)
======================================  ==================  ==================
setup, ``func``, slow                   +1.601 ns           +1.085 ns
setup, ``func``, fast                   +2.939 ns           +2.918 ns
setup, ``shift``, slow                  +6.986 ns           +6.981 ns
hold, ``func``, fast                    +0.072 ns           +0.072 ns
flat setup (``func``, slow)             +1.059 ns           +0.977 ns
flat hold (``shift``, fast)             +0.040 ns           +0.040 ns
flat insertion, skew (slow)             3.289, 0.491 ns     3.289, 0.490 ns
hold, ``shift``, fast                   +0.072 ns           +0.071 ns
``rec_ready_i`` into ``head_data_q``    +1.601 ns           +1.527 ns
clock skew, top registers (slow)        0.529 ns            0.531 ns
clock-pin slew (typical)                81.6 ps             107.1 ps
registers                               3,668               3,686
cells in synthesis                      10,941              11,105
power (typical, workload)               160.97 mW           161.09 mW
static drop, VDD                        0.369 %             0.369 %
chain 1, chain 7 (flops)                2,678, 2,678        2,679, 2,695
======================================  ==================  ==================

The top's worst setup path is now the counter's ripple carry, from
``stall_count_q[0]`` to ``stall_count_q[10]`` at +1.085 ns: 16 gates of the
patched copy's netlist, each about 0.3 to 0.4 ns at the slow corner. The
``rec_ready_i`` path into the output slice lost 74 ps. Part of that is the
branch to the stall gate, and part is its port budget's reference register,
which moved with the mean clock arrival once the 18 new sinks joined the
tree. The longest clock-pin slew rose to 107 ps, on a leaf that now drives
eight sinks, under the 150 ps limit.

Stricter antenna deck
---------------------

The stricter copy of the kit's antenna deck (the kit notes' form, made by
``sed`` into a file under the build folder and never committed) was run once
by hand on the ECO's GDS from the release run, partitions merged. It ran
rules Ant.a to Ant.i in 11 minutes and reported no marker. It is not a make
target, so it is not part of ``make signoff``.

What failed on the way
----------------------

* The first stitching moved the whole scan-out path behind the tail of
  chain 7. Its first buffer also fed the register port's request
  synchronizer, which thereby lost its functional loads. The sign-off
  ``crossings`` check failed on the capture registers. The script now takes
  over only the part of the path that serves the scan output alone.
* Looking through the patched copy's buffers left two copied gates with 13
  and 11 loads, against the library's 8 (sign-off ``electrical``). The
  copied cones keep their buffers.
* The router's hold repair padded ten 1.0 paths into the west input
  registers that meet hold narrowly, and resized a 1.0 hold buffer. Every
  1.0 cell and untouched net is now held while it repairs, and it adds the
  three cells above.

Not checked
-----------

* ``u_regbank.stall_q`` never reset survives as a control mutant (the
  mutant list gives the reason). A write that drops the up to two stalls
  still on their way to the counter would pass the testbench, since the
  specification leaves that free.
