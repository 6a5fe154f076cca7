Release 3.0: the SRAM model and a main reset on a clock edge or after the last operation
=========================================================================================

The SRAM model of release 3.0's second candidate stopped a simulation on two
main resets during a self-test that the interface allows: one asserted in
the time step of a rising main-clock edge, and one in the cycle after the
last operation (cycle 10,247 of the specification's Sequence table). The
mend changes only the model and the testbenches, so no layout was rebuilt.
This record covers the cause, the mend, the new tests and the runs.

Cause
-----

The macro has no reset pin, so the model infers the main reset from its own
pins. It took a fall of ``A_BIST_EN`` for that reset only when ``A_BIST_MEN``
fell in the same time step and no rising ``A_CLK`` edge came in that step.
A documented reset does not always leave that mark:

* in a zero-delay simulation, a reset driven on a clock edge clears the
  BIST flops in that edge's time step, which looked like a synchronous
  change
* in cycle 10,247, ``A_BIST_MEN`` is already low, so ``A_BIST_EN`` falls
  alone, one cycle after the last operation

Both were then judged by the datasheet rule and reported as "A_BIST_EN 1 to
0 with an operation in the cycle before". The project's benches placed their
mid-test resets between edges and before cycle 10,247, so they met neither.

Mend
----

The model now reads the pins for the rule as they stood before the time step
of each rising ``A_CLK`` edge: a change in the edge's own time step, by the
clock or by a reset, belongs to the cycle after the edge, whatever the order
of processes in that step. It takes a fall of ``A_BIST_EN`` that leaves every
BIST pin low at the next edge (``A_BIST_EN``, ``A_BIST_MEN``,
``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR`` and ``A_BIST_DIN``) as the
main reset, since the reset clears every flop that drives them at once,
wherever it comes in the cycle and in whichever cycle of a test. After an
operation that fall is counted apart; the benches compare the count with
their own resets, as before. A fall with no operation next to it breaks no
rule and is not counted. Every other change of ``A_BIST_EN`` next to an
operation is still a breach in the model.

A fall that the logic makes without a reset but that leaves every BIST pin
low looks the same to the model. It is then caught by the benches' count,
not by the model's rule. Two probes on scratch copies of the RTL, not
committed, show both paths:

* the planted fault ``tests/faults/bist_select_unguarded.patch`` (no drain
  cycle, so ``A_BIST_EN`` falls in the cycle after the last operation, with
  the address still on the pins) in the partition's bench: the model
  reports ``SRAM of channel 0: A_BIST_EN 1 to 0 with an operation in the
  cycle before`` on all four macros
* a copy of ``acq_mbist_stage`` that clears all its BIST flops on the clock
  edge after an operation at address 300: the model counts those falls as
  resets, and the bench fails on ``A_BIST_EN dropped by a reset 688 times,
  for 9 main resets in mid-test on 4 SRAMs``, beside the model's breach on
  the rise of ``A_BIST_EN`` that follows

Tests
-----

The partition's bench (``tb/acq_quad_tb.sv``) asserts the main reset in
cycles 6, 7, 8, 10,246, 10,247 and 10,248 of a test, counted from the start's
second strobe cycle as the Sequence table counts them, each once in the time
step of the edge that opens the cycle, driven at once on that edge, and once
100 ps before the edge that closes it, then once on the edge of a random
cycle with operations. Each reset is held for 4 cycles with ``clk_i``
running. The bench expects 4 resets counted apart for a reset in cycles 8 to
10,247, which follow an operation, and none otherwise, then the partition
word 0, idle pins and no operation, and at the end a whole test that passes
and a frame that is exact.

The top's ``test=mbist`` asserts the main reset at once on the rising edge
of the main clock (``clk_adc_o``) a random 100 to 5,100 edges after a start's
acknowledge, then starts a test and asserts the reset 100 ps before the edge
that closes the cycle after its last operation. For each, it expects 16
resets counted apart, ``MBIST`` reading 0 and idle pins; the second test must
have made all its 10,240 operations, and a whole test and a frame follow.

On the model as it stood (a copy of the model at ``c0822cc`` in place of the
new one, in the simulator, seed 1)::

  partition bench, 8 errors:
  BENCH FAIL main reset in cycle 8 of a test, on the edge that opens it: 0 falls of A_BIST_EN counted as a reset after an operation, expected 4
  BENCH FAIL main reset in cycle 10247 of a test, 100 ps before the edge that closes it: 0 falls of A_BIST_EN counted as a reset after an operation, expected 4
  BENCH FAIL 20 breaches of the A_BIST_EN rule, the first: SRAM of channel 0: A_BIST_EN 1 to 0 with an operation in the cycle before
  top test=mbist, 4 errors:
  BENCH FAIL main reset on a clock edge: 0 falls of A_BIST_EN counted as a reset after an operation, expected 16
  BENCH FAIL main reset after the last operation: 0 falls of A_BIST_EN counted as a reset after an operation, expected 16
  BENCH FAIL 32 breaches of the A_BIST_EN rule, the first: SRAM of channel 0: A_BIST_EN 1 to 0 with an operation in the cycle before

The partition's bench failed on the old model at every edge case with
operations (cycles 8, 10,246 and 10,247 and the random cycle), in cycle
10,247 between edges, and in cycle 7 between edges, where the old model
counted a reset that came before the first operation was taken. With the new
model every case passes. In the simulator the partition's bench takes 9.7 s (4.9 s
before) and the top's ``test=mbist`` 58 s (45 s before).

Sign-off runs
-------------

Both levels ran ``signoff run signoff/acq_quad.toml`` and ``acq_top.toml``
with ``--only lock,design,bench,coverage,gatesim,mutants,faults -j 7`` at
``fe69eb0``, side by side, on the release's netlists (runs ``s19_fn_quad``
and ``s19_fn_top``)::

  acq_quad  PASS bench 15 of 15, coverage 3 of 3, gatesim 24 of 24, mutants 2 of 2, faults 7 of 7
  acq_top   PASS bench 16 of 16, coverage 3 of 3, gatesim 24 of 24, mutants 2 of 2, faults 6 of 6
            note: 5 faults are planted only at a release

==========================================  ===================  ===================
Figure                                      ``1a81a0e``          ``fe69eb0``
==========================================  ===================  ===================
``test=mbist`` in the simulator             45 s                 58 s
partition bench in the simulator            4.9 s                9.7 s
partition mutants, all / control            27/30, 18/20         27/30, 18/20
top mutants, all / control                  27/30, 16/20         27/30, 17/20
coverage, lines and branches                100%, 100%           100%, 100%
``bench_frame_cycles``, test window (ns)    4174, 6807-92967     4174, 6807-92967
==========================================  ===================  ===================

The partition's mutants are counted by the design's own bench, as at a
release (29 of 30 with the partition's bench). The top's control figure
rose to 17 of 20 with the back-to-back case of ``test=regs`` (``42ce7b5``),
before these changes. The five
faults planted at the top only at a release (the self-test's compare,
march, checkerboard, read-data gate and drain cycle) ran in the partition's
run, whose bench is the top's testbench around ``u_quad0``, and failed
``test=mbist`` there. ``make power-up`` passed 16 of 16 seeds and
``make power-up-case`` failed as planted.

Probe of the mended model
-------------------------

A probe on scratch copies of the benches and RTL, not committed, asserted
about 1,000 main resets in the partition's bench and the top's: in cycles 4
to 10 and 10,245 to 10,250 and at random, at many phases of the cycle (at
the falling edge, on the rising edge by blocking and by nonblocking
assignment, before and after the pins change in the edge's time step, and at
phases from 1 ps to 8.332 ns), for 4 cycles, for 1 ns, and released on an
edge. In the simulator on the RTL and on the routed partition's netlist,
and in Verilator on the RTL, the model counted every reset as the Sequence table
predicts and reported no breach.

Planted faults on scratch copies of ``acq_mbist``, ``acq_mbist_stage`` and
``acq_quad_ctrl``, run with the committed benches:

======================================================  ======================  ====================
Fault                                                   Model                   Benches
======================================================  ======================  ====================
``A_BIST_EN`` falls with ``A_BIST_MEN`` (no drain)      breach                  fail
``A_BIST_EN`` rises with the first operation            breach                  fail
``A_BIST_EN`` falls during the last operation           breach                  fail
``select_q`` cleared at the next edge in reset          no breach               fail on the count
``enable_q`` cleared at the next edge in reset          breach                  fail
address and data flops without reset                    breach                  fail
no drain, and address and data pins 0 when idle         counted as a reset      fail on the count
partition reset retiming asserted synchronously         no breach               fail on the count
``A_BIST_EN`` rises in the guard cycle                  no breach               pass; the RTL's own
                                                                                assertions fail
======================================================  ======================  ====================

The last one moves ``A_BIST_EN`` next to a cycle in which ``A_MEN`` is only
held low, and no legal stimulus puts a functional operation there, so the
datasheet rule sees nothing. The probe also found:

* on the partition alone, a reset shorter than a cycle that spans no rising
  edge fires the stage's ``select_rule`` assertion in the simulator (not
  in Verilator). The partition's reset in the chip is retimed and lasts many
  cycles, so this input does not occur there
* a main reset before the start's acknowledge reaches the register port
  (cycles 6 to 8 at the top) lets the port finish the write after the
  reset, as the interface states for a cut transfer, so a new test starts
  and ``MBIST`` reads running. The interface does not say how this meets
  "main reset during a test: ``MBIST`` reads 0"
* the top's random reset points follow the simulator's seed, not a
  ``+seed`` argument

Left open
---------

* a fall of ``A_BIST_EN`` that the logic makes without a reset but with every
  BIST pin low is counted as a reset and caught by the benches' count, not by
  the model's rule
* the restart after a main reset that cuts the start's transfer, above, is
  neither specified nor tested
* the top's bench cannot place a reset in an exact cycle of a test, so the
  cycles at a test's start and cycle 10,248 are tested in the partition's
  bench only
* no whole sign-off run was made after these changes; the release run of
  ``1a81a0e`` stands for the layouts, which did not change
