Own checks
==========

The sign-off command leaves a few targets to the project: a scan shift through
every chain, a four-state run from power-up, flat timing across both levels,
the interface decision latency, the routed partition's utilization, the
floorplan targets of both levels on their routed layouts and the analog
supply straps. ``make own-checks`` runs each as a make target of its own and
counts them, and ``make own-check-cases`` runs each on a fault planted by a
committed generator, where it must fail for the planted reason. The scripts
are in ``checks/`` and the rules in ``flow/checks.mk``. Every check reads the
final netlist and layout of a level once they exist, else the placed ones.

The figures below come from the scripts of this record's commit, on the
partition routed at 1,935 x 768 um and on a routed top built after commit
``f669e37``. The top was being rebuilt during the round, so its placed and
final files were copied to ``build/checks/snapshot/acq_top`` and every
figure reads that copy
(``make own-checks TOP_BUILD=build/checks/snapshot/acq_top``).
A whole ``make own-checks`` took 70 s on 4 threads, and the nine failing cases
51 s.

What each check measures
------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Measurement
     - Limit
   * - ``scan-shift-quad``, ``scan-shift-top``
     - Shift mode from an all-X start, at 25 MHz on ``clk_i`` (partition) or
       ``pll_ref_i`` and ``reg_clk_i`` (top). Sixteen alternating bits and then
       a single one go into every chain at once. The chain's length is taken
       from the cycle in which the one leaves, and all 40 pattern bits are
       compared at that length. At the top the partitions are their netlists.
     - length as in the chain lists (a partition chain counts with its own
       list), every bit in order
   * - ``four-state-top``
     - ``acq_top`` from an all-X start, inputs unknown for 20 ns, both resets at
       their minimum length (200 and 160 ns), then one frame of one shot. Run
       on the RTL and on the latest netlists of both levels.
     - ``reg_ack_o`` low from the third ``reg_clk`` edge of the port reset,
       ``rec_valid_o`` low through the main reset, and the 18 control bits
       (``reg_ack_o``, ``rec_valid_o``, ``rec_last_o``, ``rec_chan_o``,
       ``clk_adc_o``, ``clk_pulser_o``, ``scan_out_o``) known from the main
       reset's release as ``STATUS`` shows it
   * - ``decision-latency``
     - A crossing sample on all 16 channels of the top RTL, once with
       ``adc_valid_i`` held and once followed by a 3-cycle gap. Edges are
       counted from the top input register (edge 1) to ``decide_o`` of each
       channel's ``acq_iface_gate``.
     - 7 edges
   * - ``flat-timing``
     - Both levels' netlists linked flat, the top's SPEF and the partition's
       under each ``u_quadN``, the SDCs of ``constraints/``, in ``func`` and
       ``shift`` at the slow and fast corners. The port budgets count from the
       top register nearest the mean clock arrival of the top's own registers
       (midway between early and late), as at the top's own sign-off. In
       ``func`` the late rising arrival of ``clk`` from ``u_pll/CLK`` is read
       at every flop and SRAM clock pin, with the SDC's derates. Clock gates
       are branch points, not sinks. Skew is the latest arrival less the
       earliest, over flops and SRAM clock pins together, and the figure for
       flops alone is printed beside it.
     - setup and hold slack not negative, insertion 5.1 ns, skew 0.8 ns
   * - ``quad-utilization``
     - Standard cells and SRAMs over the core in the routed partition's DEF,
       fill and decap cells left out
     - 52 % within two points
   * - ``quad-floorplan-check``
     - The partition's floorplan check (the one CI runs on the placed
       partition) on the placed partition and on its latest layout: SRAM
       row, pin sides and layers, routed signal wires, chain order
     - the partition's settings, no signal wire above Metal5
   * - ``top-floorplan-check``
     - The top's floorplan check on the placed top and on its latest layout:
       outline, channels, the PLL's ring, routed nets over the PLL, input
       registers and sample pin heights, TopMetal2 wide-line spacing, chains
     - 1.5 to 1.7, 60 um, no cell within 20 um, no foreign net, 5 um
   * - ``avdd-current``
     - Every AVDD and AVSS wire, via and pin in the top's latest DEF against
       the technology LEF's DC current density. Each carries the whole 3 mA,
       since the PLL is the only load.
     - 3 mA
   * - ``gate-timing``
     - The setup and hold slack at the enable pin of every clock gate in each
       level's latest netlist, read from the sign-off command's per-endpoint
       timing tables of that level (``func`` and ``shift``, slow, typical and
       fast). A gate without both checks in a table fails, as does a missing
       table. Added in release 2.0, which put most of the gates in.
     - not negative
   * - ``pins-kept``
     - Every signal pin of both levels' latest DEFs against the pin tables
       of release 1.1 (``flow/quad/pins.tsv``, ``flow/top/pins.tsv``):
       layer, centre and size. Added in release 2.0.
     - equal within 0.5 nm, no pin missing or added

The clock-tree slew is read only where an SDC sets ``set_max_transition
-clock_path``. Neither SDC does today, so each flat run prints that it was not
read. The AVDD drop at 3 mA is not among the own checks, because sign-off's
``ir`` check holds every supply net of the top, AVDD included, to the 1 % of
the top's limits, and the PLL's Liberty view carries its 3 mA as AVDD leakage.

Results
-------

``make own-checks`` ended with ``own checks: 7 passed, 2 failed``.

.. list-table::
   :header-rows: 1

   * - Target
     - Figures
     - Result
   * - ``scan-shift-quad``
     - chains of 2,229 and 2,230 flops, 40 bits each in order
     - pass
   * - ``scan-shift-top``
     - chains 0 to 7 of 2,675 and 2,677 flops (446 or 447 top flops and a
       partition chain), chain 8 of 88
     - pass
   * - ``four-state-top``
     - all 18 bits known on the RTL, and on the netlists ``scan_out_o[7]``
       unknown for 250 ns after the release at 5,987.3 ns
     - fail
   * - ``decision-latency``
     - edge 6 on every channel, with and without the gap
     - pass
   * - ``flat-timing``
     - skew 0.854 ns at slow over flops and SRAM clock pins (0.513 ns over
       flops alone), every slack met, with the table below
     - fail
   * - ``quad-utilization``
     - 52.40 % (439,580 um2 of cells, 318,880 um2 of SRAMs, core 1,924.3 x
       752.2 um)
     - pass
   * - ``quad-floorplan-check``
     - 31 items passed on the placed and on the routed partition, with 21,252
       routed nets read and none above Metal5
     - pass
   * - ``top-floorplan-check``
     - 48 items passed on the placed and on the routed top (1:1.60, channels
       59.82 um, 0 cells in the ring, 0 foreign nets over the PLL among
       341,621 routed wire shapes, TopMetal2 lines 10.20 um apart at least)
     - pass
   * - ``avdd-current``
     - 4 um TopMetal2 straps and pins carry 64 mA at 16 mA/um, and 3 mA needs
       0.188 um
     - pass

Flat timing on the routed top, with the partitions' parasitics at each corner:

============  =========  =========  =========  =========  =========  ========  ===========
Mode, corner  Setup WNS  Setup TNS  Hold WNS   Hold TNS   Insertion  Skew      Skew, flops
============  =========  =========  =========  =========  =========  ========  ===========
func, slow    +1.132     0          +0.081     0          3.422      0.854     0.513
func, fast    +2.983     0          +0.015     0          1.412      0.334     0.199
shift, slow   +6.839     0          +0.063     0          --         --        --
shift, fast   +7.804     0          +0.008     0          --         --        --
============  =========  =========  =========  =========  =========  ========  ===========

Times are in ns. At the slow corner the top's registers see 3.097 to 3.422 ns,
the partitions' registers 2.909 to 3.287 ns and their SRAM clock pins 2.568 to
2.764 ns.

Findings
--------

Port budgets in the flat run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat run missed hold by up to 13 ps in three of its four runs, always at
the top's sample inputs (``adc_data_i`` to ``u_sample_in``). The SDC counts
each port budget from the register nearest the mean clock arrival, and in the
flat design that mean takes in the partitions' 17,836 flops and 16 SRAMs
beside the top's 3,572 registers. The reference became a partition register whose clock
arrives earlier than the top's own mean, so every input arrived that much
earlier too:

::

  FAIL  hold shift fast              WNS -0.013 ns, TNS -0.027 ns
  note  hold path                    adc_data_i[43] to u_sample_in.smp_data_o[43]$_DFF_PP0_, slack -0.013 ns
     1.254 ^ u_quad3/u_ctrl.u_set1.rec_start_o[8]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
     1.254 v input external delay

The top's own sign-off reads the partitions as macros, so its budgets count
from the top's registers alone, as the specification's boundary budgets
intend. The flat run now does the same. It reads a copy of the SDC in which
the port references come from the mean over the top's own registers, and it
prints the chosen register with both means:

::

  note  port reference clk           u_readout.g_buffer[2].u_buffer.g_entry[2].high_q[21]$_DFF_PP0_/CLK, top mean 1.342 ns over 3572 registers (1.320 ns over all 21424)

On this top the reference's early clock arrival moved 21 ps later at the fast
corner and 65 ps at the slow one. On the first routed top the partition
reference had lain 0.38 ns before the top's mean. Both runs below read the
same layout and parasitics:

============  ======================  ================  ===============
Mode, corner  Reference arrival (ns)  Hold WNS, before  Hold WNS, after
============  ======================  ================  ===============
func, slow    2.857 to 2.922          +0.016            +0.081
func, fast    1.183 to 1.204          -0.005            +0.015
shift, slow   3.034 to 3.099          -0.003            +0.063
shift, fast   1.254 to 1.275          -0.013            +0.008
============  ======================  ================  ===============

Setup at the fast corner in ``func`` fell from +3.006 to +2.983 ns, as the
input paths now count from the later reference. The other setup figures did
not move.

Clock skew with the SRAM clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The skew over every flop and SRAM clock pin is 0.854 ns at the slow corner,
54 ps over the limit, while the flops alone span 0.513 ns. The SRAM clock pins
lead their read data registers by design (0.43 to 0.46 ns inside the
partition), and that lead adds to the spread. We keep them in, because the
specification gives the insertion limit for flop and SRAM clock pins and the
skew limit beside it. The check stays failed until the tree closes it.

``scan_out_o[7]`` after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scan_out_o[7]`` is unknown in the netlists for 250 ns after the main reset
ends. Chain 7 ends on ``u_regport.rdata_hold_q[21]``, a read-data holding
register, which the specification keeps without a reset. Its value reaches
``scan_out_o[7]`` in functional mode until the first access loads it. The RTL
ties the scan outputs low, so only the netlists show it.

::

  FAIL  scan_out_o[7] unknown in 250 samples from 5987.4 to 6236.4 ns, after the release at 5987.3 ns

The fix belongs to the top's scan stitching
(``flow/common/top_scan_stitch.tcl``): every top chain must end on a flop with
a reset, in the same way as the stitching already keeps a synchronizer's first
stage off a chain's end. Chain
8 ends on ``u_regport.reg_rdata_q[26]``, which has no reset either. Its output
was known in this run, but the rule should cover it too. The stitching is not
changed in this round, so the check still fails.

Floorplan checks on routed layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both floorplan scripts stopped on a routed DEF at their loop over a net's
regular wire (``$wire getShapes``, which the database's wires lack), so on the
routed top the nets over the PLL and the TopMetal2 spacing went unchecked.
They now walk each wire with ``odb::dbWirePathItr``, as the analog supply
check does, and count a via on its upper layer.

Once they ran on, the top's script failed six items on the routed top of the
build before and the partition's script two, though nothing had moved. Their
walks through buffers stopped at what routing and repair add: input buffers at the top's ports,
hold delay cells (``sg13g2_dlygate4sd*``) in the sample and scan paths, and
inverter pairs in the partition's scan paths:

::

  FAIL  input registers            33 not west of the partitions within 200 um of their pin
  FAIL  sample pin heights         192 bits away from their partition pin
  FAIL  chain 0                    447 entries {u_sample_in.smp_data_o[34]$_DFF_PP0_ not fed by u_sample_in.smp_data_o\[33\]$_DFF_PP0_/Q}
  FAIL  chain 0 order              2229 flops {u_ch3.u_iface.end_pos_q[1]$_DFF_PP0_ not fed by its predecessor}

The walks now pass buffers, delay cells and inverters, the latter in pairs,
at both levels. The top's TopMetal2 lines are at most 4.8 um wide, so the
wide-line rule applies to no pair, and the closest pair stands 10.20 um apart.

===========================  ======================  ======================
Floorplan check              Routed, before          Routed, after
===========================  ======================  ======================
partition                    stopped after 22 items  31 passed
top                          stopped after 17 items  48 passed
===========================  ======================  ======================

The placed DEFs of both levels still pass every item, and the two CI cases
still fail as planted (``SRAM 0 orientation`` and ``PLL keep-out``).

Failing cases
-------------

Each case is generated into ``build/checks/cases/`` from the check's own input.
``make own-check-cases`` ended with ``failing cases: 9 passed, 0 failed``.

.. list-table::
   :header-rows: 1

   * - Case
     - Planted fault
     - Failing line
   * - ``scan-shift-quad-case``
     - chain 1 of the partition netlist skips its middle flop
       (``checks/netlist_faults.py bypass-flop``)
     - ``FAIL  chain 1: 2229 flops (expected 2230)``
   * - ``scan-shift-top-case``
     - ``scan_out_o[4]`` tied low (``tie-output``)
     - ``FAIL  chain 4: the single one never left (expected 2675 flops, last output 0)``
   * - ``four-state-top-case``
     - ``ack_q`` of the register port without its reset
       (``checks/rtl_faults.py no-reset``)
     - ``FAIL  reg_ack_o unknown, or high in the port reset, in 200 of 59689 samples``
   * - ``decision-latency-case``
     - the decision register two edges later (``late-decision``)
     - ``FAIL  channel 0, gap 0: decided at edge 8 (at most 7)``, on all 32
   * - ``flat-timing-case``
     - ten delay cells in front of ``u_quad3/clk_i`` (``late-clock``), and an
       SDC with ``set_max_transition 0.05 -clock_path`` whose port budgets
       no longer use ``at_mean_arrival``
     - ``FAIL  insertion slow 9.686 ns``, ``FAIL  skew slow 7.062 ns``,
       ``FAIL  clock slew slow 0.692 ns at most``, ``FAIL  port reference
       ... sets no port budget with at_mean_arrival``
   * - ``quad-utilization-case``
     - the rows of the core's southern quarter taken out
       (``checks/def_faults.py shrink-core``)
     - ``FAIL  utilization 69.98 %``
   * - ``quad-floorplan-check-case``
     - a 50 um TopMetal1 wire added to a routed net of the partition
       (``checks/def_faults.py add-wire``)
     - ``FAIL  signal wires none above Metal5, 21252 routed nets read _00001_``
   * - ``top-floorplan-check-case``
     - a cell moved into the PLL's ring (the floorplan check's own
       generator), and a 50 um TopMetal1 wire of a foreign net over the PLL in
       the routed top (``add-wire --over``)
     - ``FAIL  PLL keep-out 1 cells within 20.0 um of the PLL``, ``FAIL  nets
       over the PLL 1 foreign nets, 341622 routed wire shapes read _00001_``
   * - ``avdd-current-case``
     - the AVDD strap narrowed to 0.1 um (``narrow-strap``)
     - ``FAIL  AVDD wire TopMetal2 0.100 um carries 1.60 mA``
   * - ``gate-timing-case``
     - the first clock gate's hold slack in the partition's ``func`` table at
       the fast corner set to -0.012 ns (an ``awk`` line in
       ``flow/checks.mk``), release 2.0
     - ``FAIL  acq_quad func fast_1p32V_m40C hold: worst -0.012 ns at
       u_ch1.u_acc.u_rdata_gate.u_cell/GATE over 207 gates``
   * - ``pins-kept-case``
     - the top's ``rec_valid_o`` moved one track north
       (``checks/def_faults.py move-pin``), release 2.0
     - ``FAIL  rec_valid_o: ('Metal3', 2194.64, 1696.38, 0.72, 0.2) against
       ('Metal3', 2194.64, 1695.54, 0.72, 0.2)``

In RTL a register without its reset may not show at the outputs at all. With
``last_grant_q`` of the readout arbiter left unreset, the RTL run kept every
output known and only the frame failed to leave, since an unknown condition
takes the else branch. That is why the four-state run also reads the
netlists, where such a register shows as unknown.

Whole sign-off
--------------

``make signoff`` brings both levels up to date through GDS (``quad-gds``,
``quad-views``, then ``top-gds``), runs the sign-off command on the partition
and then on the top, each with six jobs into ``build/signoff/acq_quad`` and
``build/signoff/acq_top``, and then ``make own-checks``. Each step runs in a
make of its own with its log in ``build/checks/signoff/``. A step whose build
failed is skipped rather than judged on an older layout. The run ends with one
line, for example::

  signoff: not signed off (acq_quad SIGNOFF PASS, acq_top SIGNOFF OPEN, own checks 7 passed and 2 failed)

and exits non-zero unless both verdicts are ``SIGNOFF PASS`` and every own
check passed. ``SIGNOFF OPEN`` exits 0 from the command but fails here. The
project has no ECO yet, so the run covers the two levels alone.

Not run or unchecked
--------------------

``make signoff`` has not run yet. Only ``make -n signoff`` was run, which
lists its five steps, and the summary line was tried on made-up step logs for
a pass, an open verdict, a failed own check and a failed build. The CI targets
``check-floorplan`` and ``check-floorplan-top`` were not run through make in
this round, because make would have rebuilt the placed levels first. Their
scripts ran with the same settings on the placed DEFs and on the two CI cases.

The typical corner is not timed flat. The flat run reads the parasitics that
the flow extracts for each corner, not sign-off's own extraction, and 17
drivers have none. The scan shift covers shift alone, without a capture
cycle, and takes the chain order from the placed levels' chain lists, which
the later stages keep. Clock-tree slew was read only in the failing case. The
PLL's own nets are not judged over the PLL, because its obstructions admit
them only at their pins.

After the SRAM clock and chain-end changes
------------------------------------------

The partition's SRAMs were moved to one buffer ahead of their read data
registers (a lead of 0.18 to 0.22 ns at slow instead of 0.43 to 0.46 ns), and
every scan chain now ends on a flop with a reset. Both levels were built again
from commit ``1dee49f`` and ``make own-checks`` ended ``own checks: 9 passed,
0 failed``.

==============================  ===============  ===============
Figure                          Before           After
==============================  ===============  ===============
flat skew, slow (flops, SRAMs)  0.854 ns         0.485 ns
flat skew, slow (flops only)    0.513 ns         0.373 ns
flat insertion, slow            3.422 ns         3.317 ns
flat setup / hold, func slow    --               +0.671 / +0.233 ns
flat hold, func fast            +0.015 ns        +0.082 ns
``scan_out_o[7]`` after reset   unknown 250 ns   known
utilization, partition          52.40%           52.48%
==============================  ===============  ===============
