ECO 2: frame-abandoned flag and metal revision 0x01, release 2.2
=================================================================

Release 2.2 is release 2.1's final top with one change of function made on
the metal layers alone. ``SEQ_STATUS[3]`` at 0x012 is set when the sequencer
gives a frame up because ``ARM`` is clear, and ``REVISION`` at 0x003 reads
0x01. The RTL, model, case generator and both testbenches change as
``eco/frame_abandoned.patch``, and ``flow/eco2/`` wires one spare group of
release 2.1 into the function. No cell is added, removed, moved or resized,
fillers included, and the partition is reused unchanged.

The layout stage (``make eco2-layout``) runs in three steps. The edit, on
release 2.1's final database, joins the spares and cuts nets, and writes a
routing plan with every touched net and the layers of its 2.1 wiring
(``build/acq_top_eco2/eco/touched.rpt``). It stops on a net that it would cut
where that net has wiring on Via3 or above. The router then works in a
scratch session read from the patched DEF, in which every other net is
special wiring that it can neither rip nor move, on Metal1 to Metal3 alone.
A net that only gains a pin keeps its whole 2.1 wiring, and the router sees
a stub net from the new pin to one of the net's own pins within 150 um. The
wiring of the routed nets is spliced into the patched DEF, and the joined
layout is checked against the rules and for opens and loops by metal alone.

What went wrong on the way
--------------------------

The plan counted every spare group's tie nets as wired on Metal1 to Metal3.
In release 2.1's top, the first tie-low net of 21 of the 24 groups
(``spare_NN_low_0``, which holds the inputs of ``flop_0``, ``inv_0`` and
``buf``) has a Metal4 segment and two Via3, and the edit refused to cut it::

  Error: edit.tcl, 491 eco: cut nets with wiring above Metal3: spare_16_low_0

The change therefore uses ``flop_1``, and builds the flag's AND with the
``mux``, whose A1 stays on its tie-low, in place of an inverter and a NOR
(design review row 28).

In the scratch session a stub and its own net are two nets, so the router
first reported shorts between them at the stub's old pin, where the net's
via sat. With the net's Metal1 on that pin left out of the held wiring and
such markers counted as harmless, the first joined layouts were clean by
the rules, but two stubs had landed on the net's old via. The router's
wiring check found a loop on ``net6336`` at (2080.32, 3362.52) on Metal1,
and sign-off's extraction took the net as partially extracted::

  fail slow_1p08V_125C: 1 of 16572 loaded nets have no or partial parasitics (unrouted or open?): net6336

Every marker between a stub and its own net now counts, so a stub that
touches its net away from the pin takes the next pin of that net. A tap net
whose stub runs out of pins is left for the next nearest one, and the edit
runs again. One such layout then hung the scan-enable stub on its net's
driver, 983 um south, so stubs now reach 150 um at most. The final layout
came clean in the fourth edit (reset tap ``net3160``, scan-enable taps
``net6336`` and ``net290`` left out) and its sixth routing try.

The first release run (at ``5c55812``) gave SIGNOFF FAIL for the ECO's top
on one goal::

  fail cells_removed: 1 (at most 0)

Every cell and place was release 2.1's, but the edit had left the tie-low
of ``REVISION`` bit 0 with no connection at all, where release 2.1 leaves
the unused tie-high of each pair on a net of one pin. The tie-low now takes
over its partner's net, ``frozen`` counts no cell removed, and the wiring
came out different in a few stub segments, which the figures below are
from (commit ``053600e``).

Spares used
-----------

All seven cells come from group ``spare_16`` on ``clk`` at the north end of
the east column, 123.2 um from ``u_shotseq.state_q[0]``.

===================  ===============  ======================================================
Cell                 Master           Function
===================  ===============  ======================================================
``spare_16_flop_1``  ``sdfrbpq_1``    the flag ``abandoned_q``; clock pin on
                                      ``clknet_leaf_17_clock_tap_north`` (ungated, traced to
                                      the bypass mux), reset on ``net3212``, scan enable on
                                      ``net6306``
``spare_16_mux``     ``mux2_1``       flag and not ``ARM`` (A0 the flag, S ``ARM``, A1 tied low)
``spare_16_aoi``     ``a21oi_1``      not (``state_q[1]`` and ``state_q[0]``, or that term)
``spare_16_inv_1``   ``inv_2``        the flag's next state
``spare_16_nand_0``  ``nand2_2``      not (flag and the 0x012 select ``_00783_``)
``spare_16_nor_1``   ``nor2_2``       not the bit's old read term (B tied low)
``spare_16_nand_1``  ``nand2_2``      read data bit 3, into ``rdata_hold_q[3]``'s buffer
===================  ===============  ======================================================

The flop joins chain 7 between ``u_shotseq.shot_count_q[9]`` and
``shot_count_q[11]``, which grows from 2,694 to 2,695 flops (451 of the top's
own, after the partition's chain of 2,244) with its ends kept.
``REVISION`` bit 0's net ``_00625_`` leaves its pair's tie-low for the
tie-high beside it.

Nets routed
-----------

Nineteen nets are touched: seven new, six that gain one pin and keep their
whole 2.1 wiring, and six that are cut and routed again whole. The layers
are those of the 2.1 wiring, from ``touched.rpt``, and the new wire length
is measured on the scratch session's routes.

=============================  =====  =====================================  ===========
Net                            Kind   2.1 wiring                             New wire
=============================  =====  =====================================  ===========
``eco2_abandoned_q``           new    --                                     81 um
``eco2_abandoned_hold``        new    --                                     7 um
``eco2_abandoned_dn``          new    --                                     8 um
``eco2_abandoned_d``           new    --                                     16 um
``eco2_read_term_n``           new    --                                     4 um
``eco2_read_old_n``            new    --                                     6 um
``eco2_read_data3``            new    --                                     126 um
``u_shotseq.state_q[0]``       gain   Metal2 to Metal5                       stub 89 um
``u_shotseq.state_q[1]``       gain   Metal2 to Metal4                       stub 111 um
``net3430`` (``ARM``)          gain   Metal2 to Metal5                       stub 145 um
``_00783_`` (0x012 select)     gain   Metal2 to Metal4                       stub 27 um
``net3212`` (reset)            gain   Metal2 to Metal4                       stub 120 um
``net6306`` (scan enable)      gain   Metal2, Metal3                         stub 48 um
``_00802_`` (old read term)    cut    Metal2                                 119 um
``_00625_`` (revision bit 0)   cut    Metal2, Metal3                         25 um
``u_shotseq.shot_count_q[9]``  cut    Metal2, Metal3                         36 um
``spare_16_low_2``             cut    Metal2                                 6 um
``spare_16_low_3``             cut    Metal2, Metal3                         20 um
``spare_16_low_1``             cut    Metal2, Metal3                         none, no load left
=============================  =====  =====================================  ===========

Masks changed
-------------

The own check mask-compare XORs release 2.1's and 2.2's GDS layer by layer::

  PASS  Metal1 8/0 (Metal1.drawing): 0.482 um2 differ
  PASS  Metal2 10/0 (Metal2.drawing): 120.821 um2 differ
  PASS  Via1 19/0 (Via1.drawing): 0.946 um2 differ
  PASS  Via2 29/0 (Via2.drawing): 3.437 um2 differ
  PASS  Metal3 30/0 (Metal3.drawing): 85.676 um2 differ
  RESULT PASS  masks changed: Metal1 Metal2 Via1 Via2 Metal3

It fails as planted on a copy with one filler moved by a site (Activ,
GatPoly, Cont, pSD and NWell) and on the ECO built with
``u_shotseq.state_q[0]`` routed again whole (Via3, Metal4, Via4 and
Metal5), both in ``make own-check-cases``.

New paths
---------

Worst slack to each endpoint that the ECO made or rewired, on the final
layout's extracted parasitics (``make eco2-paths``). The flag's reset is
held by the scan mode's constants in ``shift``.

=====================================  =====  ===========  ===========  ===========  ===========
Endpoint                               Mode   Setup slow   Setup fast   Hold slow    Hold fast
=====================================  =====  ===========  ===========  ===========  ===========
flag D                                 func   +5.961       +7.288       +0.909       +0.332
flag scan input                        func   +7.139       +7.700       +0.506       +0.178
flag reset (recovery, removal)         func   +3.127       +6.175       +4.116       +1.538
``rdata_hold_q[3]`` D                  func   +3.805       +6.498       +0.760       +0.253
``shot_count_q[11]`` scan input        func   +7.192       +7.736       +0.450       +0.138
flag D                                 shift  +37.628      +38.955      +0.909       +0.332
flag scan input                        shift  +38.806      +39.367      +0.506       +0.178
``rdata_hold_q[3]`` D                  shift  +35.472      +38.165      +0.760       +0.253
``shot_count_q[11]`` scan input        shift  +38.858      +39.403      +0.451       +0.138
=====================================  =====  ===========  ===========  ===========  ===========

Figures against release 2.1
---------------------------

The ECO's top passed every check of its configuration with ``--record`` on
this layout before the release run, and the release run repeated them.
Release 2.1's figures are those of its record (``runs/signoff.csv``).

=================================  ================  ================
Figure                             2.1 ``acq_top``   2.2 ``acq_top_eco2``
=================================  ================  ================
power (typical, workload)          119.02 mW         119.02 mW
setup slack (slow, ``func``)       +1.258 ns         +1.258 ns
hold slack (fast)                  +0.077 ns         +0.077 ns
standard cell area                 386,725 um2       386,725 um2
cells of the synthesized netlist   9,334             9,400
wire length                        1,559,890 um      1,560,810 um
timed endpoints                    19,271            19,276
static IR drop, VDD                0.291%            0.291%
flat setup, hold (shift, fast)     +1.093, +0.013    +1.093, +0.013 ns
flat insertion, skew               3.259, 0.450 ns   3.259, 0.450 ns
nets routed again                  --                19
mutants (own bench), all, control  29/30, 16/20      29/30, 16/20
=================================  ================  ================

The synthesized netlist is the patched RTL's, the reference for
equivalence, so it has its own count. The ECO's top times five endpoints
more than release 2.1's, which were not traced one by one. No figure moved by more than 0.1 ns, so none needs a
cause beyond the change itself.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a fresh clone of
``053600e`` with the locked limits beside it took 4,535 s and printed::

  signoff: signed off (acq_quad SIGNOFF PASS, acq_top SIGNOFF PASS, acq_top_eco2 SIGNOFF PASS,
  own checks 14 passed and 0 failed on acq_top, 11 passed and 0 failed on acq_top_eco2)

Lines of the ECO top's sign-off log in that run::

  PASS  frozen       14 of 14 items passed, 176 s
  PASS  lvs          10 of 10 items passed, 892 s
  PASS  drc          3 of 3 items passed, 1072 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS acq_top_eco2: 32 passed; not applicable: rebuilt, faults

Its release 2.1 top and the ECO's layout are byte-equal to those of the
main checkout (DEF sha256 ``5e6ddb88...`` and ``f8c8515b...``). In the same
clone ``make own-check-cases`` gave 23 passed, 0 failed, ``make handoff
handoff-reload handoff-eco2`` passed with every reload within 4 ps of its
flat run, and ``handoff-reload-case`` failed as planted (setup -1.592 ns).
The ECO's goals: cells added, removed, moved and resized 0, nets routed
again 19 (at most 40), power 119.02 mW (at most 125).

Not checked
-----------

The sign-off command's extra DRC rules, which a release of over 10,000 cells
leaves out, did not finish on this top: the full record run that included
them was stopped after 1 hour 45 minutes with four of their six decks still
running, so that the release run had the machine. By then it had passed
every check but drc, lvs, levels and goals, which the release run judged,
and the figures were recorded by a run of the checks that give them.

The stub of a net that gains a pin joins that net's wiring through the
cell pin it lands on, not wire to wire. The scratch session treats the
stub and its own net as two nets, so the stub keeps the spacing of another
net from its own net's wiring, which costs routes but never a rule. The
new paths are not analysed for crosstalk, as no limit asks for it.
