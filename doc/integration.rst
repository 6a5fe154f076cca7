Acquisition front end: integration notes
========================================

The acquisition front end is handed to chip integration as one hard block,
``acq_top``, with four copies of the partition ``acq_quad`` and the analog
team's PLL inside it. It takes the sixteen ADC streams on its west edge and
sends the averaged records out of its east edge. It also sends the sample
clock to the ADC capture block and the pulser. These notes are for the
engineer who places it in the chip. Ports and registers are described in
*Acquisition front end: interface*, and the logic behind them in *Acquisition
front end: specification*.

Release 3.0 is a new base, laid out again on every layer. It adds a
memory self-test of the sixteen SRAMs, started and read through the register
port at 0x016 (``MBIST``), and a third mode, ``capture``, in which stuck-at
and reset patterns are timed and applied (see Test). It folds release 2.2's
frame-abandoned flag (``SEQ_STATUS`` bit 3 at 0x012) into the RTL, and
``REVISION`` at 0x003 reads 0x0100: base revision 0x01 and metal revision
0x00. The ports, the pins' edges and their order along each edge, the clocks,
the port budgets in ``func`` and ``shift`` and the rest of the register map
are those of release 2.2.
The self-test did not fit the partition's old outline at the required
utilization, so both outlines grew: the die is 41 um wider and 62 um taller
than before, and every pin has moved with its edge (see Floorplan). A chip
built around release 2.2 must route to the new pin places.

The outline, the partitions' places, the pins, the scan chains, the clock
arrivals, the power and the IR drop below are release 3.0's, measured on
release 3.0's layouts (RTL freeze ``367329a``), which its release run rebuilt
unchanged. Release 2.2's figures stand beside them where a comparison helps,
from its run record (*ECO 2: frame-abandoned flag and metal revision 0x01,
release 2.2*). A chip built around an earlier release needs its neighbours'
clock insertion checked again against the figures under Clock outputs.

Floorplan
---------

The block is a rectangle of 2,236 x 3,574 um (1:1.60, 7.991 mm2) with its
origin at the lower left corner. The four partitions stand in a column against
the west edge with ``u_quad0`` at the south. The top's own logic is in a
column along the east edge, and the PLL is in the south-west corner. Every
routing layer up to TopMetal2 is used inside the block (signals up to
TopMetal1, supplies on TopMetal2), so chip routes go around it.

===========  ============  ===============  =================  ===========
Instance     Master        Lower left (um)  Size (um)          Orientation
===========  ============  ===============  =================  ===========
``u_quad0``  ``acq_quad``  55.2, 240.24     1,975.32 x 783.68  N
``u_quad1``  ``acq_quad``  55.2, 1,083.6    1,975.32 x 783.68  N
``u_quad2``  ``acq_quad``  55.2, 1,926.96   1,975.32 x 783.68  N
``u_quad3``  ``acq_quad``  55.2, 2,770.32   1,975.32 x 783.68  N
``u_pll``    ``acq_pll``   20.16, 20.16     160 x 160          N
===========  ============  ===============  =================  ===========

The places are those of the routed top (``build/acq_top/final/acq_top.def``
of commit ``367329a``). The channels between the partitions are 59.68 um,
and the north margin 20 um. The specification derives both outlines (section
Floorplan).

The pins follow the data flow. Signal pins are on Metal3 on the west and east
edges and on Metal2 on the north and south edges. The supplies are on
TopMetal2.

=============  ===========================================================  =========
Side           Pins                                                         Layer
=============  ===========================================================  =========
West           ``adc_data_i`` in four groups of 48 bits, each level with    Metal3
               its partition's sample pins, and ``adc_valid_i`` at
               mid-edge
North          register port, ``reg_clk_i``, ``rst_ni``, ``rst_reg_ni``     Metal2
               and ``fire_i``, near the north-east corner
East           record stream, at mid-height                                 Metal3
South          ``pll_ref_i`` and the two clock outputs just east of the     Metal2
               PLL's ring, the scan pins further east
South          ``AVDD`` and ``AVSS``, under the PLL                         TopMetal2
West and east  ends of the ``VDD`` and ``VSS`` straps                       TopMetal2
=============  ===========================================================  =========

Against release 2.2 every signal pin keeps its edge, layer, size and order,
and moves with its edge or partition:

=====================================  ==================================================
Pins                                   Move from release 2.2 (um)
=====================================  ==================================================
north (register port, resets, fire)    41 east and 62 north, with the north-east corner
east (record stream)                   41 east, at the same heights
south scan pins                        41 east
``pll_ref_i``, clock outputs, AVDD     none
and AVSS
``adc_data_i`` groups of ``u_quad0``   0, 15.54, 31.08 and 46.62 north, with their
to ``u_quad3``                         partitions
``adc_valid_i``                        15.54 north, with ``u_quad1``'s group
=====================================  ==================================================

The ADC capture block should sit to the west, level with the partitions, so
that each group of sample bits has a short route to its pins. The imaging
processor takes the record stream on the east side, and the pulser sequencer
and the register master connect at the north-east corner.

Pin list
~~~~~~~~

The list below is generated from the routed DEF of the top by
``flow/pin_list.py`` (``make doc-pins``). Its first line names the DEF that it
was made from. Positions are the centres of the pin shapes in um, from the
block's origin.

.. include:: acq_top_pins.rst

Clocks
------

================  ==============  =========  ===============================================
Port              Clock           Frequency  Use
================  ==============  =========  ===============================================
``pll_ref_i``     ``ref_clk``     20 MHz     PLL reference, and in ``shift`` and
                                             ``capture`` the tester's ``clk`` for
                                             chains 0 to 7 (25 MHz)
``reg_clk_i``     ``reg_clk``     25 MHz     register port and chain 8, asynchronous to
                                             every other clock
``clk_adc_o``     ``clk_adc``     120 MHz    main clock to the ADC capture block
``clk_pulser_o``  ``clk_pulser``  120 MHz    main clock to the pulser
================  ==============  =========  ===============================================

The main clock ``clk`` starts at the PLL's output ``u_pll/CLK``, inside the
block, at 6 times the reference with the reset dividers. The reference must
run whenever ``rst_ni`` is released, because the PLL starts from it. The PLL's
80 ps of output jitter is part of the 250 ps setup uncertainty of ``clk``.
The specification sets no limit on the jitter of the reference itself.

``reg_clk_i`` must run while either reset is low. The PLL control registers
and the register port's reset synchronizer take their reset values on its
edges, and the PLL can be set up and watched on it before ``clk`` runs.

Clock outputs
~~~~~~~~~~~~~

``clk_adc_o`` and ``clk_pulser_o`` carry ``clk`` after the bypass mux. They
give the PLL clock in ``func`` and the tester's clock from ``pll_ref_i`` in
``shift`` and ``capture``. The ADC capture block launches ``adc_data_i`` and
``adc_valid_i`` on ``clk_adc_o``, and the pulser sequencer launches ``fire_i``
on ``clk_pulser_o``. Nothing that we send is captured on them.

A neighbour's clock reaches our output pin ``P`` ns after ``u_pll/CLK``. Its
tree should add the rest of our own insertion, so that its edge lands on the
mean arrival ``M`` over every flop and SRAM clock pin of both levels:

.. code-block:: none

   insertion to add = M - P_late

Our input budgets count from the port reference register, whose clock
arrives at ``R``. A neighbour that uses its whole budget (its output changes
no earlier than our reference edge and arrives within 3.3 ns, or 3.75 ns for
``fire_i``) may put its edge earlier by the hold slack of those inputs and
later by their setup slack. Its insertion must then lie within

.. code-block:: none

   R_early - hold slack - P_early  <=  insertion  <=  R_late + setup slack - P_late

where late and early are the arrivals with the 5% derate. Any delay of the
neighbour's own below its budget widens the range by as much. For example, if
``M`` is 3.0 ns, ``R`` is 3.1 ns and ``clk_pulser_o`` arrives at 1.9 ns (late and
early alike, for the example), the pulser's tree adds 1.1 ns, and with 0.1 ns
of hold and 1.0 ns of setup slack at ``fire_i`` it may add from 1.1 to 2.2 ns.
An output must reach its pin no later than our earliest sink, because a tree
cannot add a negative delay. The flat timing check measures each of these
figures.

The figures below come from the own flat timing check (both levels'
netlists and parasitics linked flat, ``make own-checks``) on release 3.0's
layouts (RTL freeze ``367329a``), which its release run rebuilt unchanged.
Times are in ns from ``u_pll/CLK`` in ``func``, late arrivals with the 5%
derate unless marked early.

=========================================================  ================  ================
Figure                                                     Slow              Fast
=========================================================  ================  ================
``M``, mean over the 22,209 flop and SRAM clock pins       3.201             1.337
earliest to latest of those                                2.912 to 3.351    1.232 to 1.390
mean over the top's 3,677 registers                        3.127             1.292
``R``, port reference register, late and early             3.127, 2.829      1.292, 1.169
``clk_adc_o``, late and early                              0.733, 0.663      0.289, 0.262
insertion to add for the ADC capture block                 2.469             1.047
range of that insertion                                    2.018 to 5.170    0.869 to 5.073
``clk_pulser_o``, late and early                           0.834, 0.754      0.330, 0.299
insertion to add for the pulser                            2.368             1.006
range of that insertion                                    1.500 to 5.214    0.693 to 4.749
setup and hold slack from ``adc_data_i``, ``adc_valid_i``  +2.776, +0.148    +4.070, +0.038
setup and hold slack from ``fire_i``                       +2.921, +0.575    +3.788, +0.177
=========================================================  ================  ================

The sinks are the 3,677 registers of the top and, in each partition, 4,629
flops and the four SRAM clock pins. They include the spare flops (see Metal
revision and spare cells), which sit in reset on ungated leaves of ``clk``.
The latest sink is 3.351 ns at the slow corner, against 3.259 ns in release
2.2, and the skew is 0.439 ns, against 0.450 ns.

The neighbour's tree has its own delay at each corner, and each must lie in
the range of its corner. For the ADC capture block that is 2.018 to 5.170 ns
at the slow corner and 0.869 to 5.073 ns at the fast one. The tightest side
is hold at the fast corner, where the edge may come only 0.178 ns before the
target. The pulser's ranges leave more room before the target. Each output
reaches its pin well before our earliest sink (0.733 against 2.912 ns at the
slow corner), so the check passes at both corners.

In ``shift`` and ``capture`` the outputs carry the tester's clock, counted
from ``pll_ref_i``. Every arrival is then about 0.2 ns later at the slow
corner and 0.08 ns later at the fast one (``clk_adc_o`` 0.933 and 0.369 ns),
so the insertion to add is the same as in ``func``. The 40 ns period leaves a
far wider range, and the tightest side is again hold at the fast corner,
0.171 ns before the target for the ADC capture block.

Port budgets
------------

Every port budget counts from the mean arrival of its clock at the top's own
registers, as the specification's section Boundary budgets sets out. The
constraints take the register nearest that mean as the reference, so an
input delay of 3.3 ns means that the data may reach our pin up to 3.3 ns after
the clock edge reaches that register, and must not change before it. An
output delay of 4.2 ns on the record stream means that the receiver needs the
data 4.2 ns before the next edge, so at 120 MHz our outputs settle within
4.133 ns after the reference edge. Minimum delays are 0 ns throughout.

===============================================================  ===  ===========  ========  =========  ===========
Ports                                                            Dir  Clock        ``func``  ``shift``  ``capture``
                                                                                   (ns)      (ns)       (ns)
===============================================================  ===  ===========  ========  =========  ===========
``adc_data_i``, ``adc_valid_i``                                  in   ``clk``      3.3       3.3        16
``fire_i``                                                       in   ``clk``      3.75      3.75       16
``rec_ready_i``                                                  in   ``clk``      4.2       4.2        16
``rec_data_o``, ``rec_valid_o``, ``rec_last_o``, ``rec_chan_o``  out  ``clk``      4.2       4.2        16
``reg_req_i``, ``reg_we_i``, ``reg_addr_i``, ``reg_wdata_i``     in   ``reg_clk``  16        16         16
``reg_ack_o``, ``reg_rdata_o``                                   out  ``reg_clk``  16        16         16
``scan_in_i[7:0]``                                               in   ``clk``      3.3       16         16
``scan_out_o[7:0]``                                              out  ``clk``      3.3       16         16
``scan_in_i[8]``                                                 in   ``reg_clk``  16        16         16
``scan_out_o[8]``                                                out  ``reg_clk``  16        16         16
``rst_ni``                                                       in   both         --        --         16
``rst_reg_ni``                                                   in   ``reg_clk``  --        --         16
===============================================================  ===  ===========  ========  =========  ===========

``clk`` is 8.333 ns in ``func`` and 40 ns in ``shift`` and ``capture``, and
``reg_clk`` is 40 ns in all three. The scan ports keep a budget in ``func``
although nothing uses them there, because a port without one is not timed at
all. In ``capture`` the tester drives and strobes every port, so each keeps
16 ns of the 40 ns period each way, as the scan ports do in ``shift``.

In ``func`` ``rst_ni`` and ``rst_reg_ni`` are asynchronous. Their paths to the
reset synchronizers and to the PLL's ``RST`` are bounded to 8.333 ns, with no
hold requirement. Both are held high in ``shift``. In ``capture`` the
synchronizers are bypassed and the tester pulses the pins, so they are timed
like the other inputs: ``rst_ni`` against both clocks, with recovery and
removal at every flop that it clears, and ``rst_reg_ni`` on ``reg_clk`` with
setup and hold, because in scan mode it resets the register port's handshake
synchronously. ``scan_mode_i`` and ``scan_en_i`` are static in each mode:
both low in ``func``, both high in ``shift``, and ``scan_mode_i`` high with
``scan_en_i`` low in ``capture``.

The constraints drive every input with ``sg13g2_buf_4`` and load every output
with 30 fF. A chip driver that is weaker, or a load that is heavier, must be
timed again at the chip level. Setup is checked at the slow corner (1.08 V,
125 C) with 5% on-chip variation, hold at the slow and fast corners.

The table gives the mean arrival over the top's own registers (the midpoint
of early and late) and the register nearest it, which the constraints take
as the reference. The figures come from the own flat timing check on release
3.0's layouts (RTL freeze ``367329a``), which its release run rebuilt
unchanged, the same run as those of the clock outputs. ``clk`` counts from
``u_pll/CLK`` in ``func`` and from ``pll_ref_i`` in ``shift`` and
``capture``, and ``reg_clk`` from ``reg_clk_i``.

=============  ===========  =========  =========  ==========================================================
Clock          Mode         Slow (ns)  Fast (ns)  Reference register
=============  ===========  =========  =========  ==========================================================
``clk``        ``func``     2.978      1.230      ``u_readout.g_beat_count[0].beat_count_q[0]`` at slow,
                                                  ``u_readout.g_buffer[1].u_buffer.g_entry[3].high_q[1]``
                                                  at fast
``clk``        ``shift``    3.168      1.306      the same registers
``clk``        ``capture``  3.168      1.306      the same registers
``reg_clk``    ``func``,    2.103      0.822      ``u_regport.divf_q[3]`` at slow,
               ``shift``,                         ``u_regport.divf_q[2]`` at fast
               ``capture``
=============  ===========  =========  =========  ==========================================================

Power
-----

VDD and VSS
~~~~~~~~~~~

The block's ``VDD`` and ``VSS`` pins are its TopMetal2 straps. They run east
to west, 4.8 um wide, with ``VSS`` and ``VDD`` alternating every 15 um, so
each net repeats at a 30 um pitch. Above the south strip, 112 straps of each
net cross the whole die (``VSS`` from y = 217.56 um, ``VDD`` from 232.56 um)
and end at both the west and the east edge, two more of each than in release
2.2. In the south strip, six straps of each net run from x = 202.16 um to the
east edge only, because the PLL and its ring hold the south-west corner. The
pin list gives every group.

The chip's grid joins the straps at their ends, on TopMetal2 at the die
edge. The sign-off IR check fed every strap at both ends, since the
specification names no pads. A chip grid that feeds only one side of the
block must check the drop again.

The block draws 119.55 mW on the workload at the typical corner. Sign-off's
power checks on release 3.0's layouts (RTL freeze ``367329a``), which its
release run rebuilt unchanged, gave 13.53 mW for the top's own logic with
the PLL, and 26.51 mW for each partition. The top's check counts the
partitions only as far as their Liberty views state power, which is next to
none, so the block's figure is the top's plus four partitions'. That is
about 97 mA from ``VDD`` at 1.2 V and the PLL's 3 mA from ``AVDD``. Release
2.2 drew 119.02 mW, release 2.0 117.5 mW and release 1.1 161.1 mW. The
activity comes from a simulation without cell delays, so glitch power is left
out. The workload runs no self-test, and the power during a self-test is a
figure of the test note (*Acquisition front end: production test*).

AVDD and AVSS
~~~~~~~~~~~~~

``AVDD`` and ``AVSS`` are 4 x 4 um TopMetal2 pins at the south edge, centred at
x = 62.16 um and x = 132.16 um. From each pin a 4 um strap runs north into the
PLL's own pin of the same width, 40.16 um in all. The PLL is the only load,
3 mA from ``AVDD`` at 1.2 V nominal. TopMetal2 has 14.5 mohm per square, so the
strap has at most 0.146 ohm and drops at most 0.44 mV. The technology LEF allows 16 mA per um of width
on TopMetal2, so the 3 mA needs 0.19 um and the 4 um strap carries 64 mA. The
chip's analog supply route to these pins is sized by the same rule.

IR drop
~~~~~~~

The specification limits the static drop to 2% of 1.2 V (24 mV) on
``VDD`` and ``VSS``, and to 2% on ``AVDD`` at the PLL's current. The drops of the
levels add. On ``VDD`` and ``VSS`` the limit is shared out as 1% in the
partition and 1% at the top, so by that split nothing is left for the chip's
grid. On ``AVDD`` the top keeps 1%, and the other 1% (12 mV) is the chip's,
for its route from the analog supply to our pin. The drops that sign-off
measured are far below the split. The chip may use what they leave of the 2%
only while a new run of ours stays at those figures, and only with the feeds
described above.

====================  ==================  =========  ======  ===============  ==================
Supply                Share in the block  Partition  Top     Block, measured  Left of the 2%
====================  ==================  =========  ======  ===============  ==================
``VDD``               1% + 1%             0.041%     0.305%  0.346%           0% by the split,
                                                                              1.654% measured
``VSS``               1% + 1%             0.034%     0.095%  0.129%           0% by the split,
                                                                              1.871% measured
``AVDD``, ``AVSS``    1% at the top       --         0.026%  0.026%           1% by the split,
                                                                              1.974% measured
====================  ==================  =========  ======  ===============  ==================

The figures come from sign-off's ``ir`` checks of both levels on release
3.0's layouts (RTL freeze ``367329a``), which its release run rebuilt
unchanged, the top's with the PLL's 3 mA on ``AVDD``. The worst drop on
``VDD`` is 3.66 mV at the top and 0.49 mV in the partition. Release 2.2's top
measured 0.291% on ``VDD``.

PLL ring and keep-out
~~~~~~~~~~~~~~~~~~~~~

A ring 20 um wide around the PLL is kept free of cells, and no other net,
signal or supply, runs over the macro. The ring spans (0.16, 0.16) to
(200.16, 200.16) um, inside our outline. The PLL's LEF covers the macro with
obstructions on every layer from Metal1 to TopMetal2. Only its own nets reach
it, at the signal pins on its north edge and through the ``AVDD`` and ``AVSS``
straps from the die edge. The chip needs no keep-out of its
own for the PLL, since nothing of the chip enters our outline.

Bring-up
--------

Resets
~~~~~~

At power-up both resets are held low, with ``pll_ref_i`` and ``reg_clk_i``
running. The resets need no order. Each may be asserted and released alone,
at any time, and a transfer cut by a reset either completes correctly or is
left to be repeated.

==============  ==========================================================  ============================
Reset           Minimum length                                              Clears
==============  ==========================================================  ============================
``rst_ni``      200 ns and 4 ``reg_clk`` periods, whichever is longer       the PLL control and status
                (200 ns at 25 MHz)                                          registers, the PLL and the
                                                                            main clock domain
``rst_reg_ni``  4 ``reg_clk`` periods (160 ns at 25 MHz)                    the register port's
                                                                            handshake
==============  ==========================================================  ============================

The main reset has no pin. It follows ``rst_ni``, the PLL reset bit and the
PLL's lock, and it always lasts until the PLL has locked and 64 cycles more.
``reg_ack_o`` is low from the third ``reg_clk`` edge after ``rst_reg_ni``
falls, and ``rec_valid_o`` is low during the main reset.

PLL start
~~~~~~~~~

``PLL_CTRL`` resets to ``0x00000028`` (``RST`` 0, ``DIVR`` 0, ``DIVF`` 5,
``DIVQ`` 0), so the PLL leaves reset as soon as ``rst_ni`` rises and runs at
120 MHz from a 20 MHz reference. ``LOCK`` rises on the 100th reference edge
(5 us, the lock time assumed in the PLL's views), and the main reset is
released on ``clk`` after lock has been high for 64 cycles (533 ns). The main
clock domain is therefore running about 5.6 us after ``rst_ni`` rises.

Other dividers are set in three writes to ``PLL_CTRL`` (0x001):

#. ``RST`` = 1 with the old dividers. The PLL and the main clock domain go
   into reset.
#. ``RST`` = 1 with the new dividers. The dividers take new values only while
   ``RST`` is already set.
#. ``RST`` = 0. The dividers keep their values, and the PLL starts again.

For 60 MHz (``DIVR`` 1, ``DIVF`` 11, ``DIVQ`` 1) the second write is
``0x0000045B`` and the third ``0x0000045A``. ``RST`` must stay set for at
least 100 ns, the PLL's minimum pulse, before the third write.

First accesses
~~~~~~~~~~~~~~

#. Read ``ID`` (0x000). It answers on ``reg_clk`` without the main clock and
   gives ``0x41435131``.
#. Read ``STATUS`` (0x002) until bit 0 (lock) is 1 and bit 1 (main reset
   asserted) is 0.
#. Write the channel settings (0x100 + 16c) and ``SHOTS`` (0x011).
#. Write ``CTRL`` (0x010) = 1. From then on each ``fire_i`` starts a shot.

An access to 0x010 or above made while the main reset is asserted waits
unacknowledged until the reset ends. While the PLL reset bit is set it waits
until ``rst_reg_ni`` clears it, so software reads ``STATUS`` first.

Metal revision and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change of function made on the metal layers alone keeps the base layers
and ``ID``. Software reads ``REVISION`` (0x003) to tell such revisions apart.
It answers on ``reg_clk`` like ``ID`` and ignores writes. Bits 7:0 give the
metal revision, which is wired in metal beside the register port, so no
reset or write changes it. It read 0x00 in release 2.1 and 0x01 in release
2.2, and each later metal-only change sets a new value. From release 3.0,
bits 15:8 give the base revision, 0x01, and the metal revision starts again
at 0x00 on the new base, so release 3.0 reads 0x0100 and is not taken for
release 2.1. Release 2.0 has no ``REVISION`` and reads 0 at 0x003 too, so its
registers do not tell it from release 2.1.

From release 2.2, ``SEQ_STATUS`` bit 3 tells software that the last frame
was given up because ``ARM`` was cleared, during a shot or between a frame's
shots, rather than read out. Writing ``ARM`` 1 clears it, and the main reset
clears it. Software that polls ``SEQ_STATUS`` after clearing ``ARM`` can so
tell a lost frame from a finished one. Release 2.1 reads 0 in that bit.
Release 2.2 built the bit from seven cells of the top's spare group
``spare_16`` on release 2.1's base. Release 3.0 has it in its RTL, so every
spare group of its layouts is unused.

For later changes both levels carry spare groups, 12 in each partition and 24
at the top, whose cells and places the specification's section Spare cells
sets out. A group holds 16 cells, two of them scan flops with reset. The
groups are placed fixed, with every input tied low and every output left open,
so nothing in them switches. The spare flops sit in reset, but their clock
pins are on ungated leaves of the trees (22 of the top's groups on ``clk``
and 2 on ``reg_clk``). They are therefore clock sinks like any other register
and count in the flat figures under Clock outputs, and they are on no scan
chain. From release 3.0 every tie net of a group and of a revision pair lies
on Metal1 to Metal3, so a change on those layers can use every cell of a
group, which release 2.2 could not. The spare check (``make
quad-spare-check`` and ``make top-spare-check``, both part of ``make
own-checks``) lists every group and every revision bit's tie cell pair with
its place and cells, on the placed and the routed layout of each level, and
fails on a tie net with wiring on Via3 or above.

Test
----

Every flop of both levels is a scan flop on a chain, apart from the spare
flops, and the block has one set of test pins for both levels. The SRAMs
have a self-test of their own. The test note (*Acquisition front end:
production test*) gives the tester's procedures, and this section what the
chip needs to provide for them.

===========  ===============  =============  =============================================
Mode         ``scan_mode_i``  ``scan_en_i``  Use
===========  ===============  =============  =============================================
``func``     0                0              operation and the memory self-test
``shift``    1                1              loading and unloading the scan chains
``capture``  1                0              one clock pulse, or one reset pulse, of a
                                             stuck-at pattern
===========  ===============  =============  =============================================

Scan mode is entered with the clocks stopped: ``scan_mode_i`` high, then
``rst_ni`` and ``rst_reg_ni`` held high and ``scan_en_i`` high to shift. In
scan mode the PLL is held in reset, the bypass mux gives ``clk`` from
``pll_ref_i``, the reset synchronizers and the partitions' reset retiming
flops are bypassed, and both memory enables of every SRAM are held low. In
``shift`` the clock gates are opened by their test pins. In ``capture`` they
follow their enables, and a pattern pulses ``pll_ref_i`` or ``reg_clk_i``
once, or pulses ``rst_ni`` with both clocks stopped, or holds ``rst_reg_ni``
low across one ``reg_clk_i`` pulse, since in scan mode ``rst_reg_ni`` resets
the register port's handshake synchronously. Chains 0 to 7 run on
``pll_ref_i`` and chain 8 on ``reg_clk_i``, both at 25 MHz, so no chain mixes
clocks. ``clk_adc_o`` and ``clk_pulser_o`` carry the tester's clock, so the
ADC capture block and the pulser see it too. The chip must therefore give
the tester the scan pins, ``scan_mode_i``, ``pll_ref_i``, ``reg_clk_i`` and
both resets, and for capture patterns the functional ports as well.

Each main chain k (0 to 7) runs on ``clk`` from ``scan_in_i[k]`` through one
scan-input register of the top, then chain k mod 2 of partition k div 2, then
the top's own flops of that group, to ``scan_out_o[k]``. Chain 8 holds the
``reg_clk`` flops. Every chain ends on a flop with a reset, so each
``scan_out_o`` bit is known once the resets end in ``func``.

=====  ===========  ==================  ===========================  =========  =====
Chain  Clock        First flop          Partition chain (flops)      Top flops  Flops
=====  ===========  ==================  ===========================  =========  =====
0      ``clk``      ``scan_head_q[0]``  ``u_quad0`` chain 0 (2,302)  454        2,756
1      ``clk``      ``scan_head_q[1]``  ``u_quad0`` chain 1 (2,303)  454        2,757
2      ``clk``      ``scan_head_q[2]``  ``u_quad1`` chain 0 (2,302)  454        2,756
3      ``clk``      ``scan_head_q[3]``  ``u_quad1`` chain 1 (2,303)  454        2,757
4      ``clk``      ``scan_head_q[4]``  ``u_quad2`` chain 0 (2,302)  454        2,756
5      ``clk``      ``scan_head_q[5]``  ``u_quad2`` chain 1 (2,303)  454        2,757
6      ``clk``      ``scan_head_q[6]``  ``u_quad3`` chain 0 (2,302)  454        2,756
7      ``clk``      ``scan_head_q[7]``  ``u_quad3`` chain 1 (2,303)  455        2,758
8      ``reg_clk``  --                  --                           88         88
=====  ===========  ==================  ===========================  =========  =====

The lengths come from the chain lists of release 3.0's layouts
(``scan_chains.txt`` of each level's placement stage, commit ``367329a``).
The self-test's flops joined the existing chains, whose count and ends are
kept, and each main chain is 63 or 64 flops longer than in release 2.2.
Chain 8 is unchanged. The scan shift check of release 3.0 runs in its
release run.

The patterns do not cover:

* the SRAM arrays, which the memory self-test covers, and the branches into
  the SRAM input pins
* the PLL, which is held in reset, and its lock path
* the functional side of the bypass mux, of the reset synchronizers and of the
  lock filter's reset, all of which scan mode bypasses
* the spare groups, whose inputs are tied low and whose outputs are open

Release 3.0's stuck-at patterns (the chain test, capture patterns and reset
patterns) are written in STIL by the project's own ATPG from the final
netlists of both levels, with their coverage by fault class. Their count,
coverage and test time come from the pattern run, and the test note gives
them. ``scan_in_i[7:0]`` should be held static in ``func``, because the scan
input registers sample it on every edge of ``clk``.

Memory self-test
~~~~~~~~~~~~~~~~

In ``func``, with the main reset released, a write of 1 to ``MBIST`` (0x016)
while ``ARM`` is 0 and no frame is in progress runs March C- on all sixteen
SRAMs at the main clock. It takes 10,245 cycles, 85.4 us at 120 MHz, during
which every ``fire_i`` is ignored and not counted. Software reads ``MBIST``
until bit 1 (done) is set, then reads bit 2 (any fail) and the fail flags in
bits 31:16, channel ``c``'s SRAM in bit ``16 + c``. A part with good SRAMs
reads 0x00000002. The test leaves the SRAM contents undefined, which no
frame can see, and a main reset stops it and clears its result. The chip
needs nothing for it beyond the register port and a locked PLL.

PLL
---

The PLL ``acq_pll`` multiplies the 20 MHz reference on ``pll_ref_i`` up to
the 120 MHz main clock. It is a black box to us, instantiated as ``u_pll``
directly in ``acq_top`` and placed in the south-west corner of the die beside
``pll_ref_i``. Its views are written by ``views/pll/make_views.tcl`` from the
analog team's figures, and the rest of what they hold is assumed (see Figures
that rest on estimates).

Pins
~~~~

=========  ====  =====  ================================================================
Pin        Dir   Width  Use
=========  ====  =====  ================================================================
``REF``    in    1      reference clock, 20 MHz
``RST``    in    1      reset, active high, asynchronous assertion
``DIVR``   in    2      reference divider, divides by ``DIVR + 1``
``DIVF``   in    7      feedback divider, multiplies by ``DIVF + 1``
``DIVQ``   in    2      output divider, divides by ``2^DIVQ``
``CLK``    out   1      output clock, low while ``RST`` is high
``LOCK``   out   1      lock, asynchronous to both clocks
``AVDD``   --    --     analog supply, 1.2 V nominal
``AVSS``   --    --     analog ground
=========  ====  =====  ================================================================

Operation
~~~~~~~~~

The output frequency is

.. code-block:: none

   f_CLK = f_REF * (DIVF + 1) / ((DIVR + 1) * 2^DIVQ)

With the reset values of ``PLL_CTRL`` (``DIVR`` 0, ``DIVF`` 5, ``DIVQ`` 0) a
20 MHz reference gives 120 MHz, an 8.333 ns period. As a second example,
``DIVR`` 1, ``DIVF`` 11 and ``DIVQ`` 1 give 60 MHz.

``CLK`` is held low while ``RST`` is high and starts at the first rising edge
of ``REF`` after ``RST`` falls. Its rising edges are phase-aligned with
those of ``REF``: every (``DIVR`` + 1) x 2^``DIVQ`` reference periods hold
``DIVF`` + 1 output periods, and each such group starts with both clocks
rising together.
``LOCK`` rises on the 100th rising edge of ``REF`` after ``RST`` falls (5 us
at 20 MHz) and falls as soon as ``RST`` rises. The main reset is held until
lock has been stable for 64 cycles, so the first cycles of ``CLK`` are never
used. The dividers may change only while ``RST`` is high. The register port
enforces this, and the simulation model stops with an error on a divider
change outside reset.

==============================  ======================================
Parameter                       Value
==============================  ======================================
Reference frequency             20 MHz
Output frequency                120 MHz at the reset dividers
Output jitter                   80 ps
Lock time                       100 ``REF`` cycles
Minimum ``RST`` pulse           100 ns
Supply current                  3 mA from ``AVDD``
Power                           3.24, 3.6 and 3.96 mW at 1.08, 1.2
                                and 1.32 V
Size                            160 x 160 um (25,600 um2)
==============================  ======================================

Timing views
~~~~~~~~~~~~

The Liberty views time ``RST`` and the dividers against the rising edge of
``REF``: recovery and removal for the release of ``RST``, setup and hold for
the dividers. These arcs only give every pin a check. The signals come from
``reg_clk`` registers and the ``rst_ni`` pin, which are asynchronous to
``REF``, so the constraints bound those paths with a maximum delay. ``CLK``
has no arc from any pin, so the clock ``clk`` created on it is never a data
path. ``LOCK`` is launched from the rising edge of ``REF`` (1.2 ns at the slow
corner), which only gives the timer a start point. It is asynchronous to
``clk`` all the same, and the path to its synchronizer has a maximum delay.
The supply current is given as leakage power on ``AVDD``.

==============================================  =========================================
File                                            Contents
==============================================  =========================================
``views/pll/acq_pll.sv``                        behavioral model for simulation
``views/pll/acq_pll.lef``                       abstract
``views/pll/acq_pll_slow_1p08V_125C.lib``       timing and power, slow corner
``views/pll/acq_pll_typ_1p20V_25C.lib``         typical corner
``views/pll/acq_pll_fast_1p32V_m40C.lib``       fast corner
==============================================  =========================================

Pin placement
~~~~~~~~~~~~~

The signal pins are on Metal4 at the north edge, 0.2 um wide and 2 um deep.
Their centres are multiples of 3.36 um from the macro's west edge. That is a
multiple of the 0.48 um Metal4 pitch that our flow uses and of the 0.42 um
pitch that the kit's stock track set-up uses, so the pins stay on a track
with either. The macro must be placed unrotated with its origin on a
multiple of 3.36 um in x, or the pins leave the tracks. ``REF``,
``RST`` and ``LOCK`` are at the west end, ``CLK`` stands alone at 60.48 um,
and the dividers follow at 6.72 um spacing towards the east. ``AVDD`` and
``AVSS`` are TopMetal2 pins at the south edge, 4 um wide and 20 um deep, from
x = 40 um and x = 110 um. The top's ``VDD`` and ``VSS`` straps on TopMetal2 stop
east of the ring.

Figures that rest on estimates
------------------------------

* The PLL's views. The size, the pin sides and supply layer, the 20 MHz
  input and 120 MHz output, the 80 ps of jitter, the 3 mA from ``AVDD``, the
  asynchronous lock and the rule that dividers change only in reset are the
  analog team's figures. The pin positions, the divider widths, the lock time
  of 100 ``REF`` cycles, the 100 ns minimum ``RST`` pulse and the timing arcs
  (0.3 ns setup and recovery, 0.1 ns hold and removal, 1.2 ns from ``REF`` to
  ``LOCK`` at the slow corner) are ours. They give every pin a place and a
  check, and must be held against the PLL's own layout and characterization.
  The PLL's power is its 3 mA times the corner's supply.
* The kit's SRAM view for the fast corner is characterized at -55 C, while
  the cells' fast corner is at -40 C. Timing at the fast corner reads the two
  together, so the SRAMs' part of it is an approximation.
* The typical corner is timed by the sign-off command at each level, but not
  flat. The flat figures here are at the slow and fast corners only.

Hand-off views
--------------

``make handoff`` collects the views in ``build/handoff`` from the routed
databases of both levels and the flat timing run, and ends with a manifest.
``make handoff-reload`` then times the block flat from that folder alone, with
the kit's cell and SRAM views, in each of the three modes at the slow and
fast corners, and compares the worst slacks with the flat run's.

=================  ====================================================================
Folder             Contents
=================  ====================================================================
``acq_top``        ``acq_top.gds`` (the routed top with the four partitions merged in,
                   on the kit's cell layouts), ``acq_top.lef``, ``acq_top_CORNER.lib``,
                   ``acq_top.v``, ``acq_top_CORNER.spef`` and ``gds_notes.txt``
``acq_quad``       ``acq_quad.gds``, ``acq_quad.lef``, ``acq_quad_CORNER.lib``,
                   ``acq_quad.v``, ``acq_quad_CORNER.spef``
``acq_pll``        ``acq_pll.lef``, ``acq_pll_CORNER.lib``, ``acq_pll.sv``
``constraints``    ``acq_top.MODE.sdc`` and ``acq_quad.MODE.sdc``, for each of the
                   three modes
``flat``           logs and setup, hold, slack and clock reports of the flat run in
                   the three modes at the slow and fast corners
``MANIFEST.txt``   every file with the commit that built it and its corner or mode
=================  ====================================================================

``CORNER`` is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``,
and ``MODE`` is ``func``, ``shift`` or ``capture``. The top's Liberty views
are written from its functional constraints without their driving cell, one
corner at a time, and its LEF abstract at the slow corner with every supply as
a TopMetal2 pin. The standalone constraints resolve each port reference on the
routed layout of their level, so they read without the sign-off command's Tcl
file that the project's own constraints source. The netlists and SPEF of both
levels are needed to time the block flat, the partitions' files under each
``u_quadN``.

The GDS still lacks what the chip must add, as ``gds_notes.txt`` says: the
PLL's layout (``u_pll`` is a black box with the pins and obstructions of its
LEF), metal fill, for which no density rule was checked, and the seal and pad
rings.

In release 2.2's release run, which had two modes, the hand-off folder was
built and then timed alone. Its worst slacks matched the flat run's within 4
ps, where the check allows 5 ps, in both modes at both corners (for example
setup +1.093 ns on both and hold +0.092 against +0.089 ns in ``func`` at the
slow corner, and hold +0.017 against +0.013 ns in ``shift`` at the fast one).
In the same clone it failed as planted on a hand-off whose record stream
output budget was raised from 4.2 to 7.9 ns (setup -1.592 ns against +1.093
ns).
