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
the rules, but two stubs had landed on the net's old via. Check_wiring
reported a loop::

  Loop net6336 Metal1 (2080.32, 3362.52)

and sign-off's extraction took the net as partially extracted::

  fail slow_1p08V_125C: 1 of 16572 loaded nets have no or partial parasitics (unrouted or open?): net6336

Every marker between a stub and its own net now counts, so a stub that
touches its net away from the pin takes the next pin of that net. A tap net
whose stub runs out of pins is left for the next nearest one, and the edit
runs again. One such layout then hung the scan-enable stub on its net's
driver, 983 um south, so stubs now reach 150 um at most. The final layout
came clean in the fourth edit (reset tap ``net3160``, scan-enable taps
``net6336`` and ``net290`` left out) and its sixth routing try.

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
``eco2_read_data3``            new    --                                     124 um
``u_shotseq.state_q[0]``       gain   Metal2 to Metal5                       stub 96 um
``u_shotseq.state_q[1]``       gain   Metal2 to Metal4                       stub 104 um
``net3430`` (``ARM``)          gain   Metal2 to Metal5                       stub 145 um
``_00783_`` (0x012 select)     gain   Metal2 to Metal4                       stub 27 um
``net3212`` (reset)            gain   Metal2 to Metal4                       stub 120 um
``net6306`` (scan enable)      gain   Metal2, Metal3                         stub 81 um
``_00802_`` (old read term)    cut    Metal2                                 120 um
``_00625_`` (revision bit 0)   cut    Metal2, Metal3                         25 um
``u_shotseq.shot_count_q[9]``  cut    Metal2, Metal3                         54 um
``spare_16_low_2``             cut    Metal2                                 6 um
``spare_16_low_3``             cut    Metal2, Metal3                         21 um
``spare_16_low_1``             cut    Metal2, Metal3                         none, no load left
=============================  =====  =====================================  ===========

Masks changed
-------------

The own check mask-compare XORs release 2.1's and 2.2's GDS layer by layer::

  PASS  Metal1 8/0 (Metal1.drawing): 0.631 um2 differ
  PASS  Metal2 10/0 (Metal2.drawing): 125.186 um2 differ
  PASS  Via1 19/0 (Via1.drawing): 1.091 um2 differ
  PASS  Via2 29/0 (Via2.drawing): 3.762 um2 differ
  PASS  Metal3 30/0 (Metal3.drawing): 93.268 um2 differ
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
flag D                                 func   +5.956       +7.287       +0.913       +0.333
flag scan input                        func   +7.110       +7.690       +0.534       +0.186
flag reset (recovery, removal)         func   +3.116       +6.172       +4.127       +1.541
``rdata_hold_q[3]`` D                  func   +3.801       +6.496       +0.759       +0.252
``shot_count_q[11]`` scan input        func   +7.192       +7.736       +0.450       +0.138
flag D                                 shift  +37.623      +38.954      +0.913       +0.333
flag scan input                        shift  +38.776      +39.356      +0.534       +0.186
``rdata_hold_q[3]`` D                  shift  +35.468      +38.163      +0.759       +0.252
``shot_count_q[11]`` scan input        shift  +38.859      +39.403      +0.450       +0.138
=====================================  =====  ===========  ===========  ===========  ===========

Figures against release 2.1
---------------------------

FIGURES

Not checked
-----------

The stub of a net that gains a pin joins that net's wiring through the
cell pin it lands on, not wire to wire. The scratch session treats the
stub and its own net as two nets, so the stub keeps the spacing of another
net from its own net's wiring, which costs routes but never a rule. The
new paths are not analysed for crosstalk, as no limit asks for it.
