Acquisition front end: integration notes
========================================

The acquisition front end is handed to chip integration as one hard block,
``acq_top``, with four copies of the partition ``acq_quad`` and the analog
team's PLL inside it. These notes give what the chip team needs around it:
the PLL's datasheet, the clocks that the block sends to its neighbours, and
the views that come with each level.

PLL
---

The PLL ``acq_pll`` multiplies the 20 MHz reference on ``pll_ref_i`` up to
the 120 MHz main clock. It is a black box to us, instantiated as ``u_pll``
directly in ``acq_top`` and placed in the southwest corner of the die beside
``pll_ref_i``. Its views are written by ``views/pll/make_views.tcl``.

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

The 80 ps of jitter is part of the 250 ps setup uncertainty on ``clk``.
``rst_ni`` must be low for at least 200 ns, which covers the 100 ns minimum
on ``RST``.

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

Placement and supplies
~~~~~~~~~~~~~~~~~~~~~~

The signal pins are on Metal4 at the north edge, 0.2 um wide and 2 um deep.
Their centres are multiples of 3.36 um from the macro's west edge. That is a
multiple of the 0.48 um Metal4 pitch that our flow uses and of the 0.42 um
pitch that the kit's stock track set-up uses, so the pins stay on a track
with either. The macro must be placed unrotated with its origin on a
multiple of 3.36 um in x, or the pins leave the tracks. ``REF``,
``RST`` and ``LOCK`` are at the west end, ``CLK`` stands alone at 60.48 um,
and the dividers follow at 6.72 um spacing towards the east.

A ring 20 um wide around the macro must stay free of cells. The LEF covers
the whole macro with obstructions on every routing layer from Metal1 to
TopMetal2, leaving only the pin shapes, so that no other net, signal or
supply, passes over the PLL. The top's VDD and VSS straps on TopMetal2 stop
at the macro's edge for the same reason.

``AVDD`` and ``AVSS`` are TopMetal2 pins at the south edge, 4 um wide and
20 um deep (``AVDD`` from x = 40 um, ``AVSS`` from x = 110 um). Their straps
arrive from the die's south pins. The technology LEF allows 16 mA per um of
width on TopMetal2, so the 3 mA needs 0.19 um. We draw the straps 4 um wide,
the width of the pins, which carries 64 mA. Being under 5 um wide, they also
stay clear of the wide-line spacing rule on TopMetal2. A 4 um strap of 100 um
length has 0.36 ohm, or about 1.1 mV at 3 mA, well inside the 1% (12 mV) of
the ``AVDD`` drop that the top may use.

Clock outputs
-------------

``clk_adc_o`` and ``clk_pulser_o`` carry ``clk`` to the ADC capture block and
the pulser. They are taken after the bypass mux, so they give the PLL clock in
functional mode and the scan clock from ``pll_ref_i`` in shift mode. The
constraints define each as a generated clock on its output port.

The neighbours balance their own trees to the insertion delay from
``u_pll/CLK`` to our flops and SRAM clock pins. The specification's limit for
that delay is 5.1 ns, and our trees are built to meet it. The measured figure
for each corner will be given here after the first routed pass.

Partition abstract and hand-off views
-------------------------------------

``acq_quad`` is hardened once. Its abstract (LEF) and one Liberty view for
each corner are written from its routed database to ``build/acq_quad/abstract/``
and its GDS to ``build/acq_quad/final/``. The top is built against these.

For ``acq_top`` the build gives the GDS, LEF, Liberty for each corner, the
netlist, the SPEF and the SDC of both modes. Their paths and the figures that
go with them will be listed here once the flow writes them.
