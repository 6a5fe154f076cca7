Release 3.0, second candidate: register port, clock gates in reset and the SRAM model
=====================================================================================

Checks of the first candidate (``c6a392e``) against the documents found two
faults in the register port, clock gates at the top that stayed closed during
the main reset, an SRAM model that stopped a simulation on a documented case,
and a placement band in CI that no longer held the partition to its target.
The RTL mends change only the top's own logic. The partition was rebuilt
with its RTL and layout scripts unchanged (its settings only lost the
floorplan check's band, which no stage reads), and the top was laid out
again. This record
covers the faults, the tests that show them, and the runs of the new layout.

Register port
-------------

A controller that lowered ``reg_req_i`` before the acknowledge was not
noticed in ``PORT_LOCAL`` or ``PORT_REMOTE``. When the withdrawn access ended,
``ack_q`` was loaded from ``reg_req_i``, which by then belonged to the next
request, so that request was acknowledged with the old read data and its own
address and data were never taken. Where ``reg_req_i`` was low at that edge,
the port waited in ``PORT_HOLD`` for a fall that the next request never gave.
The port now keeps a flag of the withdrawal, runs the access to its end with
no acknowledge and goes back to idle, where the next request is accepted
(``7feaa3d``).

After a port reset cut a request to the main clock, the next request could
reload the holding registers while the main-clock side still copied them. The
copy comes up to two main-clock edges after the request falls (200 ns at
10 MHz), and the old port reloaded as early as 160 ns after. The holding
registers now load again at the eighth ``reg_clk`` edge after such a cut at
the earliest (320 ns at 25 MHz). The minimum length of ``rst_reg_ni`` and the
10 MHz floor of the main clock are unchanged.

The main bench had only cut requests with ``rst_reg_ni``. Its ``test=regs``
run (120 MHz) and ``test=pll`` run (10 MHz) now withdraw a request after each
number of edges, for a ``reg_clk`` and a main-clock address, followed at once
by a read or a write. A bench of the port alone (``tb/acq_regport_tb.sv``,
``make regport-bench``) sweeps the cut at 10 MHz over 200 clock phases and
fails when a holding register changes within 8.333 ns before the copy edge,
since a zero-delay simulation cannot show the mixed write itself. On the old
port::

  test=regs   35 of 41 cases fail
  test=pll    43 of 52 cases fail
  BENCH FAIL 120 MHz, main-clock read withdrawn after 4 edges, then main-clock read: read of 192 not acknowledged within 300 edges
  BENCH FAIL phase 20.0 ns: holding registers changed 0.000 ns before the copy edge at 137133.000 ns
  regport bench: 17 of 200 phases fail (20.0 to 28.0 ns), 162 of 248 withdrawal cases fail

Every case passes on the mended port, and ``make regport-bench-case`` fails as
planted on a copy that accepts a request as soon as the port reset ends.

Clock gates in the main reset
-----------------------------

Ten gates at the top (sequencer counters, readout, receive buffer, register
bank read data) had no main-reset term. Their flops clear asynchronously, so
silicon was not affected, but an RTL simulation that starts with the reset
already low and every flop random kept random counts in ``SEQ_STATUS``,
``FIRE_IGNORED``, ``SHOT_COUNT`` and the first frame's result beat. Every gate
whose registers have a reset now opens during the main reset (``2ef5594``).
The ``test=reset_min`` run now powers up with both resets low from time zero
and checks registers 0x012 to 0x016 and a frame, and ``make power-up`` runs
that power-up from 16 random starts. On the old RTL 8 of 16 seeds failed
(``register 012 reads 00007900, expected 00000000``), and sign-off's own seed
of ``test=reset_min`` failed too. On the mended RTL 16 of 16 pass.

SRAM model
----------

The model recognized a main reset during a self-test only through two
package variables that the project's own bench set, so any bench that drives
the block's ports stopped at ``A_BIST_EN 1 to 0 with an operation in the
cycle before``. The model now takes a fall of ``A_BIST_EN`` together with
``A_BIST_MEN`` in a time step with no rising ``A_CLK`` edge as that reset,
since only a reset moves the BIST pins' flops between clock edges, and counts
it apart. Both benches count their own resets during a test and fail unless
the model's count matches. The planted fault that drops the drain cycle still
fails ``test=mbist``. The top's ``test=mbist`` and the partition's own bench
now end with a reset at a random point of a test, followed by an exact frame.

Placed utilization band
-----------------------

The floorplan check that CI runs on the placed partition held it to 30 to 70%.
It now holds a placed partition to 48 to 52% and a routed one to 50 to 54%
(``flow/quad/targets.tcl``): clock tree synthesis and repair add 2.2 points,
from 49.80% placed to 51.99% routed. On a copy of the placed partition filled
to 60% with two-input gates it fails::

  FAIL  utilization              60.0 % (placed band 48 to 52 %)

The new layout
--------------

The top's synthesis has 9,542 cells against 9,517. Its first routed layout
missed removal in ``capture`` at the lock filter's reset synchronizer, which
the functional hold ECO cannot see, because only the capture constraints time
``rst_ni`` against both clocks at the tester's 0 ns minimum::

  fail removal/capture/slow_1p08V_125C: -0.35558 ns (at least 0), rst_ni to u_clocks.u_filter_reset_sync.meta_q$_DFF_PN0_/RESET_B
  fail removal/capture/fast_1p32V_m40C: -0.23064 ns (at least 0), rst_ni to u_clocks.u_filter_reset_sync.meta_q$_DFF_PN0_/RESET_B

The hold ECO now runs a second time on the capture constraints (stage
``eco_capture``, ``b0a6832``), which laid 120 nets again and added 58 cells.
Sign-off's timing of the result then passed in all three modes.

=============================  ======================  ======================
Figure                         first candidate         second candidate
=============================  ======================  ======================
top synthesis cells            9,517                   9,542
top cell area (um2)            389,158                 394,389
top setup, ``func`` slow       +1.581 ns               +1.317 ns
top hold, worst mode           +0.027 ns               +0.030 ns
flat setup, ``func`` slow      +0.926 ns               +0.926 ns
flat insertion, skew           3.351, 0.439 ns         3.353, 0.443 ns
chained flops                  22,141                  22,145
stuck-at test coverage         98.66%, 656 patterns    98.66%, 683 patterns
test time at 25 MHz            72.6 ms                 75.6 ms
=============================  ======================  ======================

The top figures come from sign-off's ``--record`` run on ``b0a6832``'s
layout, the flat ones from ``make flat-timing`` and the patterns from ``make
atpg`` on the same layouts.

Release run
-----------

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a fresh clone of
``1a81a0e``, with the locked limits beside it, rebuilt both levels with DEF
and netlists byte-equal to the working build's and judged them::

  SIGNOFF PASS acq_quad: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS acq_top: 32 passed; not applicable: frozen, rebuilt

The partition's figures equal the first candidate's (setup +0.940 ns, hold
+0.077 ns, 26.51 mW). The top draws 120.31 mW against 119.55 mW on the first
candidate. The four partitions and the PLL account for 109.63 mW in both, so
the 0.76 mW is in the top's own logic and its new layout, and it was not
broken down further. The planted faults (11 at the top, 7 in the partition)
each failed, and the record check passed at both levels (17 and 18 rows).
In the same clone the kit's extra DRC rules found no marker on either level's
final GDS (``make extra-drc``, 1,724 s partition and 1,080 s top).

The back-to-back case of ``test=regs`` came after the release run
(``42ce7b5``). Sign-off's bench, coverage, gate-level simulation and mutants
of the top with it passed (16, 3, 24 and 2 items), and the mutants' control
share rose from 16 to 17 of 20, since it catches survivor 104 (the settle
counter reloaded during every main-clock access).

Not checked
-----------

* a mixed write from a cut request in a simulation: the port bench's check is
  on the holding registers' timing, and its end-to-end check never failed
  on the old port
* a withdrawn request followed by a ``reg_clk`` write, which no register can
  show, so those cases pass on the old port as well
* the model's limit: a reset asserted in the same time step as a rising
  ``A_CLK`` edge looks like a synchronous change and is judged by the rule
* in a simulation that starts with ``rst_ni`` low, the main reset acts only
  once its synchronizer is clocked, so the bench judges nothing and keeps the
  design's assertions off until the main reset has ended
* the bench's runs take over the sign-off command's advice of 40 s together
  (88 s at the top in the bench run of ``1a81a0e``; about 78 s before these
  cases)
