Own checks
==========

The sign-off command leaves a few targets to the project: a scan shift through
every chain, a four-state run from power-up, flat timing across both levels,
the interface decision latency, the routed partition's utilization and the
analog supply straps. ``make own-checks`` runs each as a make target of its
own and counts them, and ``make own-check-cases`` runs each on a fault planted
by a committed generator, where it must fail for the planted reason. The
scripts are in ``checks/`` and the rules in ``flow/checks.mk``. Every check
reads the final netlist and layout of a level once they exist, else the placed
ones.

The figures below come from commit ``15744d3`` (scripts of ``61e06f9``), on the
partition routed at 1,935 x 768 um and on the first routed top, whose back-end
scripts were not yet committed. A whole ``make own-checks`` took 42 s on 4
threads, and the eight failing cases 22 s.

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
       ``shift`` at the slow and fast corners. In ``func`` the late rising
       arrival of ``clk`` from ``u_pll/CLK`` is read at every flop and SRAM
       clock pin, with the SDC's derates. Clock gates are branch points, not
       sinks. Skew is the latest arrival less the earliest.
     - setup and hold slack not negative, insertion 5.1 ns, skew 0.8 ns
   * - ``quad-utilization``
     - Standard cells and SRAMs over the core in the routed partition's DEF,
       fill and decap cells left out
     - 52 % within two points
   * - ``top-floorplan-check``
     - The top's own floorplan check on the placed top and on its latest
       layout: outline, channels, the PLL's ring, nets over the PLL, TopMetal2
       wide-line spacing
     - 1.5 to 1.7, 60 um, no cell within 20 um, no foreign net, 5 um
   * - ``avdd-current``
     - Every AVDD and AVSS wire, via and pin in the top's latest DEF against
       the technology LEF's DC current density. Each carries the whole 3 mA,
       since the PLL is the only load.
     - 3 mA

The clock-tree slew is read only where an SDC sets ``set_max_transition
-clock_path``. Neither SDC does today, so each flat run prints that it was not
read. The AVDD drop at 3 mA is not among the own checks, because sign-off's
``ir`` check holds every supply net of the top, AVDD included, to the 1 % of
the top's limits, and the PLL's Liberty view carries its 3 mA as AVDD leakage.

Results
-------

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
     - skew 0.820 ns at slow and hold -0.004 ns in ``shift`` at fast, with
       the table below
     - fail
   * - ``quad-utilization``
     - 52.40 % (439,580 um2 of cells, 318,880 um2 of SRAMs, core 1,924.3 x
       752.2 um)
     - pass
   * - ``top-floorplan-check``
     - all passed on the placed top (1:1.60, channels 59.82 um, 0 cells in the
       ring, 0 foreign nets, no wide TopMetal2 pair), and the check stops on
       the routed top
     - fail
   * - ``avdd-current``
     - 4 um TopMetal2 straps and pins carry 64 mA at 16 mA/um, and 3 mA needs
       0.188 um
     - pass

Flat timing on the routed top, with the partitions' parasitics at each corner:

============  =========  =========  =========  =========  =========  ========
Mode, corner  Setup WNS  Setup TNS  Hold WNS   Hold TNS   Insertion  Skew
============  =========  =========  =========  =========  =========  ========
func, slow    +1.132     0          +0.057     0          3.362      0.820
func, fast    +2.988     0          +0.004     0          1.374      0.311
shift, slow   +6.739     0          +0.038     0          --         --
shift, fast   +7.774     0          -0.004     -0.004     --         --
============  =========  =========  =========  =========  =========  ========

Times are in ns. At the slow corner the top's registers see 2.878 to 3.362 ns,
the partitions' registers 2.883 to 3.281 ns and their SRAM clock pins 2.542 to
2.757 ns.

Findings
--------

``scan_out_o[7]`` is unknown in the netlists for 250 ns after the main reset
ends. Chain 7 ends on ``u_regport.rdata_hold_q[21]``, a read-data holding
register, which the specification keeps without a reset. Its value reaches
``scan_out_o[7]`` in functional mode until the first access loads it. The RTL
ties the scan outputs low, so only the netlists show it. Ending each chain on a
register with a reset would mend it, as the chains already avoid a
synchronizer's first stage.

::

  FAIL  scan_out_o[7] unknown in 250 samples from 5987.4 to 6236.4 ns, after the release at 5987.3 ns

The skew over every flop and SRAM clock pin is 0.820 ns at the slow corner,
20 ps over the limit, while the flops alone span 0.484 ns. The SRAM clock pins
lead their read data registers by design (0.43 to 0.46 ns inside the
partition), and that lead adds to the spread. We count them in, because the
specification gives the insertion limit for flop and SRAM clock pins and the
skew limit beside it.

The hold misses in the flat run are all at the top's sample inputs
(``adc_data_i`` to ``u_sample_in``). The port budgets count from the mean clock
arrival, and in the flat design that mean takes in the partitions' registers
too. On the first routed top the reference pin was a partition register at
2.839 ns, against a top mean of 3.218 ns, and the top's own report met hold
everywhere (+0.110 ns at slow, +0.009 ns at fast). The top's second build
narrowed the miss to 4 ps, in ``shift`` at the fast corner.

::

  FAIL  hold shift fast              WNS -0.004 ns, TNS -0.004 ns
  note  hold path                    adc_data_i[19] to u_sample_in.smp_data_o[19]$_DFF_PP0_, slack -0.004 ns

The top's floorplan check stops on a routed DEF, at its loop over the regular
wires of each net (``$wire getShapes``, which the database's wires lack). Its
placed-top items all pass, but the nets over the PLL in the routed top are not
checked by us yet. The analog supply check walks routed wires with
``odb::dbWirePathItr`` and reads the routed top.

Before and after
----------------

The flat run read the placed top first, with parasitics estimated from its
placement and no clock tree at the top, and then the routed top twice.

=====================  ===================  ==================  ==================
Figure, func, slow     placed, estimated    first routed top    second routed top
=====================  ===================  ==================  ==================
setup WNS (ns)         -41.683              +1.132              +1.132
hold WNS (ns)          -44.001              -0.014              +0.057
insertion (ns)         54.413               3.378               3.362
skew (ns)              49.432               0.835               0.820
=====================  ===================  ==================  ==================

Failing cases
-------------

Each case is generated into ``build/checks/cases/`` from the check's own input.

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
       SDC with ``set_max_transition 0.05 -clock_path``
     - ``FAIL  insertion slow 9.660 ns``, ``FAIL  skew slow 7.063 ns``,
       ``FAIL  clock slew slow 0.692 ns at most``
   * - ``quad-utilization-case``
     - the rows of the core's southern quarter taken out
       (``checks/def_faults.py shrink-core``)
     - ``FAIL  utilization 69.98 %``
   * - ``top-floorplan-check-case``
     - a cell moved into the PLL's ring (the floorplan check's own generator)
     - ``FAIL  PLL keep-out 1 cells within 20.0 um of the PLL``
   * - ``avdd-current-case``
     - the AVDD strap narrowed to 0.1 um (``narrow-strap``)
     - ``FAIL  AVDD wire TopMetal2 0.100 um carries 1.60 mA``

In RTL a register without its reset may not show at the outputs at all. With
``last_grant_q`` of the readout arbiter left unreset, the RTL run kept every
output known and only the frame failed to leave, since an unknown condition
takes the else branch. That is why the four-state run also reads the
netlists, where such a register shows as unknown.

Not run or unchecked
--------------------

The typical corner is not timed flat. The flat run reads the parasitics that
the flow extracts for each corner, not sign-off's own extraction. The scan
shift covers shift alone, without a capture cycle, and takes the chain order
from the placed levels' chain lists, which the later stages keep. Clock-tree
slew was read only in the failing case, and the nets over the PLL only on the
placed top.
