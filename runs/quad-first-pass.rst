Partition first full pass
=========================

The partition ``acq_quad`` taken from its global placement to GDS for the
first time, at the trial outline of 1,730 x 700 um, and given a whole sign-off
run in both modes. The layout was built with ``make quad-gds quad-views
quad-routed-picture`` (4 threads) from the scripts of commit ``b5a8037`` and
signed off with ``make quad-signoff`` on commit ``d607e15``.

Stages
------

Each stage reads the checkpoint of the one before. Times are wall clock on
4 threads.

==========================  ======  ============================================
Stage                       Time    Work
==========================  ======  ============================================
clock tree (``cts``)        6 s     port buffers, tree, SRAM clock lead,
                                    repair of setup and hold at slow and fast
route (``route``)           8 s     input diodes, global route, repair,
                                    antenna repair, detailed route (3 s)
finish (``final``)          2 s     fill, database, netlist, parasitics
GDS merge                   8 s
final views                 6 s     one session a corner
sign-off                    19 min  every check, both modes, ``-j 6``
==========================  ======  ============================================

Clock tree
----------

The tree was built from ``clk_i`` with clusters of 8 (the library's fanout
limit), a skew bound of 0.15 ns and a slew aim of 0.25 ns, in 1,092 buffers.
The builder balanced each SRAM clock pin with the registers, which left the
SRAMs only 9 to 33 ps ahead of their read data registers, and hold into the
SRAM inputs missed by 0.53 ns at the fast corner before repair, taking 415
hold buffers. The script now moves each SRAM clock pin up its branch to the
first net that leads the read registers by 0.3 to 0.6 ns and has room for a
load. That gave leads of 0.44 to 0.48 ns, and the worst hold before repair
rose to -0.24 ns, mended with 183 hold buffers (a count that now covers the
scan paths too). The SRAM read path went from +0.87 ns at placement to
+1.33 ns routed. The price is about 40 ps of register skew after the tree
(0.148 to 0.189 ns), since the moved pins load upper branches.

At the slow corner on extracted wires the registers see 1.296 to 1.503 ns
(mean 1.397 ns, skew 0.207 ns) against the 1.8 ns budget inside the
partition. Registers behind the 48 clock gates average 1.419 ns and the free
ones 1.373 ns. At the fast corner the spread is 0.511 to 0.606 ns.

::

  [INFO CTS-0901]  Latency 1291.3 - 1433.7 ps, skew 142.4 ps, largest slew at a register 173.0 ps, wire 94277 um
  SRAM 0 clock: moved from clknet_leaf_97_clk_i to clknet_3_1_0_clk_i
  SRAM 0 clock (slow)  0.894 ns, read register 1.342 to 1.399 ns, lead 0.448 ns

Routing
-------

Every input got an antenna diode just inside its pin (83), because the top
sees no antenna values in the partition's abstract. Global routing ran with
the layer adjustments 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5 and
ended with no overflow (24.8% of the derated tracks used, the tightest gcell
at 84%). Timing on global routes was +1.066 ns setup and +0.100 ns hold, so
detailed routing was started. It converged in five iterations with no marker
left, and check_antennas found nothing after the router's 17 jumpers.

Results
-------

Slack is in ``func``, the partition's own reports on its extracted files, and
sign-off's where it differs.

=========================  =========  =========  =========  =========  ===========
Figure                     placed     tree       global     routed     sign-off
=========================  =========  =========  =========  =========  ===========
setup WNS, slow (ns)       +0.769     +1.041     +1.066     +0.904     +0.907
setup TNS, slow (ns)       0          0          --         0          0
setup WNS, fast (ns)       --         +2.144     --         +2.500     +2.537
hold WNS, slow (ns)        --         +0.274     --         +0.276     +0.299
hold WNS, fast (ns)        --         +0.100     +0.100     +0.085     +0.076
standard cells             19,593     20,770     --         21,018     21,018
standard-cell area (um2)   422,187    436,957    --         438,929    438,928.8
utilization                63.0%      64.3%      --         64.4%      64.4%
overflow                   --         --         0          --         --
router DRC markers         --         --         --         0          0
antenna violations         --         --         0          0          0
=========================  =========  =========  =========  =========  ===========

The worst setup path after routing is the setting read-back
(``u_ctrl.read_addr_q`` to ``u_ctrl.cfg_rdata_o[8]``, +0.904 ns), and the worst
hold is into ``u_ctrl.u_set0.rec_start_o[8]`` at the fast corner
(+0.085 ns). Shift mode has the same hold slack as ``func`` (+0.076 ns at
fast), because the scan enable is left free during repair and the scan
paths were repaired with the rest.

Sign-off
--------

The run ended ``SIGNOFF FAIL acq_quad (not signed off): 27 passed; failed:
structure, record``. Every layout, deck and timing check passed: placement,
routing, antenna, grid, DRC (862 rules, no marker), LVS, parasitics, slack in
both modes at every corner, clocks (typical clock slew 103 ps, port skew
75 ps), electrical, sdc, constrained, equivalence, RTL match, gate
simulation, power (36.3 mW) and IR drop (0.05% against 1%). The two failures
are:

* ``structure:unread_input``: ``cfg_wdata_i[15:12]`` feed no setting, so
  synthesis keeps no register for them. This is a matter for the RTL or an
  ``[[allow]]`` entry, and it stands in the pending list.
* ``record``: the project had no row for the partition in
  ``runs/signoff.csv``. A second whole run with ``--record`` (19 min) wrote
  its 13 figures, with the unread inputs now in the pending list, and ended
  ``SIGNOFF OPEN acq_quad (not signed off): 27 passed; open: structure``.
  Its figures equal the first run's but for power (35.9 mW).

Two faults of the first attempt were mended before this run. The PLL's entry
in the sign-off configuration had only its model, and every layout and
timing check stopped with "no lef given", so the entry now names its LEF and
Liberty. And the port buffer check would have failed on inputs that met a
register directly, so the clock tree stage now buffers every port that
switches (76 inputs, 55 outputs).

No layout miss was left for an ECO stage.

Outline for RTL freeze
----------------------

The routed standard-cell area is 438,928.8 um2 (fill excluded, the 83 input
diodes and 1,092 clock buffers included), and the SRAMs take 318,879.6 um2.
At 52% the core must be 757,808 / 0.52 = 1,457,324 um2. With the core width
of 1,719.36 um that the SRAM row sets, the core is 847.6 um tall and the
partition about 1,730 x 858 um (50% to 54% allows a core 816 to 882 um
tall). The die then grows by four times the difference, about 630 um.

Not checked
-----------

The sign-off DRC did not judge density, because the partition has no metal
fill. The mutant run left three survivors (93% overall, 95% in control
logic), which the testbench owners will see. The SRAM clock pins, fed straight
from an upper branch, see 0.23 ns of slew at the slow corner (0.15 ns at
typical), inside the SRAM's limit, though no check holds macro clock pins to
the 150 ps of the registers. Flat timing with the top, the scan shift
simulation and the four-state reset simulation were not run here.
