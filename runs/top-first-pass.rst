Top first pass
==============

The top ``acq_top`` taken from its global placement to GDS for the first
time, against the partition's final views at 1,935 x 768 um, and given whole
sign-off runs in both modes. The partition was routed again at its new outline
with ``make quad-gds quad-views`` and signed off first with ``make
quad-signoff`` (``SIGNOFF PASS acq_quad``, 28 checks, on the same GDS that the
top merges). The top was built with ``make top-gds top-routed-picture`` (4
threads) and signed off with ``make top-signoff``. The figures below are of
the last build, on commit ``1dee49f`` (main reset from the lock filter's flop
alone, chains that end on reset flops, and the partition's SRAM clocks one
buffer ahead of their read registers).

The top reads the partition's final views whenever they exist and brings them
up to date ahead of its own synthesis. In a clean clone, as in CI, only the
early abstract exists and the top is placed against it as before.

Stages
------

Wall-clock times of the last build on 4 threads. Each stage reads the
checkpoint of the one before.

==========================  ======  ==============================================
Stage                       Time    Work
==========================  ======  ==============================================
placement (``place``)       10 s    as before, on the final views
clock tree (``cts``)        10 s    port buffers, trunk and spine, local trees,
                                    padding, repair at slow and fast
route (``route``)           16 s    diodes, global route, repair, antennas,
                                    detailed route (6 s)
hold ECO (``eco``)          6 s     hold repair on extracted wires, 490 nets
                                    laid again
finish (``final``)          3 s     fill, database, netlist, parasitics
GDS merge                   13 s    kit cells, four partitions, PLL abstract
sign-off                    25 min  every check, both modes, ``-j 6``
==========================  ======  ==============================================

Clock tree
----------

The trunk leaves the bypass mux through a buffer beside it, runs 1.8 mm east
along the south strip to the foot of the east column and then north, with a
node level with each partition's ``clk_i`` and one in the north end. The spine
runs north in the west margin with a node beside each partition's input
registers. Every node is a hand-placed ``sg13g2_buf_16``, and the trunk nets
route on Metal5 and TopMetal1 (41,900 um of TopMetal1 in all) at double width
and spacing. Each node drives its own taps: one for the partition's clock pin,
one for the registers nearest the node and one for the clock gates nearest
it. The builder then made a tree below every tap, the register clock's tree
and a tree behind each of the 66 clock gates.

Two things had to change before the taps lined up. With one tap for gates and
registers together, the trees behind the gates came 1 ns after the registers
of the same tap, since the builder does not balance a gate's tree against the
rest. The gates now take a tap of their own. And the taps are padded with
``sg13g2_buf_4`` stages until every tap's registers arrive with the latest
one, each partition counted by the middle of its registers (its view's latest
register less half the 0.26 ns spread of its own tree). The padding learns
each tap's stage delay after the first round and converges in three rounds
with 122 buffers.

Insertion delay from ``u_pll/CLK`` on the final extracted wires:

=======================================  ====================  ====================
Sinks                                    Slow (ns)             Fast (ns)
=======================================  ====================  ====================
top registers, ``clk``                   2.945 to 3.314        1.224 to 1.346
top register skew                        0.369                 0.122
partition ``clk_i`` pins                 1.947 to 2.062        0.810 to 0.850
partitions' latest registers (views)     3.156 to 3.271        1.330 to 1.370
largest insertion                        3.314                 1.370
``reg_clk`` registers                    1.838 to 2.367        0.750 to 0.974
=======================================  ====================  ====================

The partitions' pins are within the 2.4 ns budget and the largest insertion
within 4.2 ns. Most of the top's skew lies between the 64 trees behind the
readout's clock gates, whose latencies differ by up to 0.37 ns at slow, since
each gate's tree is built alone and only the taps are padded. Taking the
partitions' registers to spread 0.26 ns before their latest one, the flat
spread is about 0.38 ns at slow, inside the 0.4 ns budget.

Routing and the ECO
-------------------

Diodes were put beside the 332 partition inputs, beside the 220 top gates that
the partitions drive and at the 152 trunk, tap and padding buffers, since the
trunk's long wires end on single buffer inputs. Global routing took the
adjustments 0.45, 0.3, 0.15, 0.15 and 0 on Metal2 to TopMetal1 (the
partition's 0.65 on Metal2 left 2,279 tracks of overflow in the east column)
and ended with no overflow. Repair on the global routes added 108 buffers and
156 hold buffers, antenna repair 175 jumpers, and detailed routing ended with
no marker and no antenna net.

On the layout before the RTL change, three input port paths into
``u_sample_in`` missed hold at fast by up to 7 ps on the route's own
extraction. The ECO stage repairs hold to a 0.05 ns margin on that extraction
at slow and fast, holds every old cell in place, and lays the nets whose pins
moved again. On the last layout, which met hold by 0.047 ns before it, the
ECO added 261 hold buffers, laid 490 nets again and routed them with no
marker::

  eco: 490 nets laid again, hold WNS 0.047 ns before
  hold WNS (fast)                             0.098 ns

Results
-------

Slack is in ``func`` unless named, the flow's own reports on its extracted
files, and sign-off's in the last column.

=========================  ========  =========  =========  =========  =========  ==========
Figure                     placed    tree       global     routed     ECO        sign-off
=========================  ========  =========  =========  =========  =========  ==========
setup WNS, slow (ns)       +1.274    +0.803     +0.257     +0.921     +0.671     +0.770
setup WNS, fast (ns)       --        +2.559     --         +2.699     +2.736     +2.644
hold WNS, slow (ns)        --        +0.164     --         +0.179     +0.273     +0.317
hold WNS, fast (ns)        --        +0.100     +0.096     +0.077     +0.098     +0.090
setup, shift, slow (ns)    --        --         --         --         --         +6.942
hold, shift, fast (ns)     --        --         --         --         --         +0.090
setup and hold TNS (ns)    0         0          --         0          0          0
standard cells             14,458    16,660     --         17,628     17,889     17,889
cell area (um2)            336,214   375,902    --         382,321    384,257    384,257
overflow                   --        --         0          --         --         --
router DRC markers         --        --         --         0          0          0
antenna nets               --        --         0          0          0          0
=========================  ========  =========  =========  =========  =========  ==========

The routed column is the route stage's own report, on its nominal extraction
at both corners. The ECO and final stages scale that extraction's capacitance
by 1.12 at slow and 0.88 at fast, which alone takes setup at slow from +0.921
to +0.671 ns. The ECO itself left setup as it found it. The global column's
hold is the worst over both corners.

Sign-off measured a static drop of 0.38% (4.5 mV) against the top's 1%, with
VDD and VSS fed at both ends of every TopMetal2 strap, since the specification
names no pads, and AVDD and AVSS at their pins on the south edge. Power is
161.0 mW, of which 147.4 mW are the four partitions as their own runs give
them. Sign-off read 82 ps of clock slew at typical, 0.349 ns of port skew and
a largest clock skew of 0.508 ns. By the flow's report that is ``reg_clk``,
whose registers spread over 0.53 ns at slow, against 0.37 ns for the main
clock's.

Sign-off runs
-------------

The first slack-only run failed hold on 47 input port paths by up to 0.24 ns
at slow. Its clock paths showed 27 fF on trunk nets that carry 0.13 pF of
wire: each trunk buffer had been given the name of the net that it drives, and
the parasitics reader took the nets' nodes for the buffers' pins and dropped
their wires (``pin trunk_west_u_quad1_inputs:69 not found``). The buffers now
carry a ``_buffer`` suffix, and the flow's timing and sign-off's agree within
40 ps. The same run found ``pll_ref_i`` and ``rst_ni`` without a port buffer.
The clock tree stage now buffers every input that meets more than one load,
and repair takes out no buffer, because setup repair had removed the one on
``rst_ni``.

=====  ===========  ==================================================================
Run    Commit       Verdict and failing items
=====  ===========  ==================================================================
1      ``62e9c14``  FAIL, 26 passed: structure (``reg_wdata_i[31:16]`` unread),
                    crossings (resets), equiv and rtl (partition scan inputs)
2      ``f669e37``  FAIL, 27 passed: crossings (``u_pll.RST``), equiv, rtl
3      ``f669e37``  stopped after its rtl check found 3,428 registers apart from the RTL
4      ``42cd294``  FAIL, 27 passed: crossings (resets); open: equiv, rtl
5      ``92e5918``  stopped, the main reset's RTL having changed during it
6      ``e31a69b``  FAIL, 27 passed: levels; open: equiv, rtl
7      ``1dee49f``  OPEN, 28 passed; open: equiv, rtl
=====  ===========  ==================================================================

Run 7 ends ``SIGNOFF OPEN acq_top (not signed off): 28 passed; open: equiv,
rtl``. Every layout, deck and timing check passed in every whole run: placement,
routing, antenna, grid, IR drop, DRC, LVS, macros, parasitics, slack in both
modes at every corner, clocks, electrical, sdc and constrained. The other
misses were settled as follows.

* ``structure:unread_input``: no writable field lies above bit 15, so
  ``reg_wdata_i[31:16]`` are read by nothing. They are listed under
  ``[[allow]]`` with that reason.
* ``crossings``: the PLL takes its reset directly, as the reset table says,
  and has a crossing entry of its own ahead of the reset entries. The main
  reset failed the reset entries while ``acq_clocks`` formed it as
  ``locked_q & filter_rst_n``, where ``filter_rst_n`` is ``rst_ni`` and the
  PLL reset bit themselves, so both reached every main-clock register beside
  their synchronizer. Since ``e31a69b`` the main reset is the lock filter's
  flop alone, and crossings passes 12 of 12.
* ``equiv:macros`` and ``rtl:macros``: the scan chains feed the partitions'
  ``scan_in_i`` from top flops, where the RTL ties them low, and
  ``[[inserted]]`` takes only the top's own ports. These stand in the pending
  list as a fault of the command, and the partition's own equivalence, with
  ``scan_in_i`` free and ``scan_en_i`` low, shows that its outputs do not
  depend on them.
* ``levels`` (run 6): the partition's run reads ``rtl/acq_clocks.sv`` through
  the top's testbench, so the change of the main reset made it stale. The
  partition, routed again after its SRAM clock change, was signed off again
  (``SIGNOFF PASS``, setup +1.101 ns, hold +0.063 ns) before run 7.

Runs 2 and 5 show the hazard of one working tree shared while the RTL moves.
Run 2's layout was synthesized while ``acq_clocks.sv`` held the change that
was committed later as ``e31a69b`` (10,893 cells against 10,976), and run 3
compared that layout with the committed RTL. Run 5 started on the committed
RTL, which changed under it. Each layout was built again from the committed
RTL before the next run.

Not checked
-----------

The top's insertion delay and skew above count the partitions through their
views' latest register, not flat. Flat timing, the flat skew across both
levels, the scan shift simulation and the reset simulation are the project's
own checks and were not run here. The stricter antenna deck of the closing
notes, which sees the partitions' edges in the GDS, was not run. DRC did not
judge density, since there is no metal fill. The ``reg_clk`` tree spans the
die from the north end to the PLL's control fence and spreads over 0.53 ns at
slow, which its 40 ns period allows. No Liberty or LEF view of the top is
written, because its main clock starts at the PLL inside it and a view would
have no clock pin to time the record stream against.
