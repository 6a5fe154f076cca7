Release 3.0: memory self-test, capture mode and stuck-at patterns
=================================================================

Release 2.2 could be made but not tested in production: no test reached the
SRAMs, no capture cycle was timed and no pattern existed. Release 3.0 adds a
memory self-test in each partition, a ``capture`` mode signed off at both
levels, and a stuck-at pattern set from our own generator, and it folds
ECO 2's abandoned flag into the RTL. This record covers the runs that
decided the outline, the self-test's verification, the patterns and their
coverage, and the kit's extra DRC rules.

First pass and the outline
--------------------------

The self-test adds a controller and four local stages to each partition.
Synthesis gave 16,534 cells against 16,002 in release 2.2 (+532, of which
118 flops), and the top's own logic 9,555 against 9,339 (+216, ECO 2's flag
included). The first full pass in release 2.2's outline (commit ``8526159``
with the layout scripts of ``e8e23f7``) routed the partition at 54.42%,
against the band of 52% within 2::

  routed partition build/acq_quad/final/acq_quad.def: 22067 cells 468906 um2, SRAMs 318880 um2, core 1447512 um2, utilization 54.42 %
  width only    2024.36 x  768.00   52.00%    2285 x   3512   1.537  ...  ratio off 1.55 to 1.65
  height only   1935.00 x  802.58   51.82%    2195 x   3650   1.663  ...  ratio off 1.55 to 1.65
  proposed      1975.32 x  783.68   52.00%    2236 x   3574   1.598  ...

Growing one side alone puts the die outside 1.55 to 1.65:1, so the
partition grew 40.32 um in width and 15.68 um in height, and the RTL was
frozen with that outline at ``367329a``. Timing was not the issue at any
point: the first pass routed with setup +1.055 ns and hold +0.090 ns (fast).

=============================  ===================  ===================
Figure                         first pass (2.2's    frozen outline
                               outline)
=============================  ===================  ===================
partition outline (um)         1,935 x 768          1,975.32 x 783.68
utilization                    54.42%               51.99%
die (um), ratio                2,195 x 3,512, 1.60  2,236 x 3,574, 1.60
setup, slow, at routing        +1.055 ns            +0.926 ns
hold, fast, at routing         +0.090 ns            +0.086 ns
=============================  ===================  ===================

Memory self-test
----------------

The testbench's cases were written from the specification by another
author than the RTL's, and each was seen to fail on release 2.2's RTL or on
a planted fault. The SRAM runs in the benches on a model of our own
(``tb/sram_macro_model.sv``), which plants one cell fault in one macro (a
stuck cell, a transition fault, two words that alias, or a coupled pair
inside a word that only the checkerboard background finds) and checks the
datasheet's rule on ``A_BIST_EN`` on all sixteen macros in every run. A main
reset during a test drops ``A_BIST_EN`` at once, with the clock stopped, so
the rule cannot hold across it: the model counts that case apart (16 SRAMs
in the reset case), and the specification says the memory contents are
undefined after a test.

Eleven planted faults in the RTL (``tests/faults``) are listed for sign-off's
``faults`` check at the top, seven of them at the partition. Each failed the
self-test run in the testbench author's runs:

==============================  ===============================================================
Fault                           First failing line
==============================  ===============================================================
``rdata_gate_closed``           ``good SRAMs: MBIST reads ffff0006 ..., expected 00000002``
``march_element_skipped``       ``the test ended before cycle 10150 after the start``
``checkerboard_lost``           ``coupled cells in channel 13: MBIST reads 00000002 ..., expected 20000006``
``compare_stuck_pass``          ``register 016 reads 00000001, expected 02000005``
``start_ignores_arm``           ``016 reads 00000001, expected 00000000``
``restart_in_test``             ``frame 0 incomplete: 0 of 4112 beats``
``fire_taken_in_test``          ``register 014 reads 00000001``
``fail_flag_kept_in_reset``     ``016 reads 02000004, expected 00000000``
``bist_select_kept_in_reset``   ``at the main reset: BIST pins of channel 0's SRAM not idle``
==============================  ===============================================================

The power during a test comes from sign-off's power check on the first test
of the self-test run, from its start write to the read that finds it done
(86.16 us), with the window given by the two figures that the run prints
(``make selftest-power``):

=============================  =====================  =====================
Figure (typical corner)        workload, no test      during a self-test
=============================  =====================  =====================
partition                      26.51 mW               30.52 mW
partition's SRAMs              8.11 mW                16.17 mW
top's own logic and PLL        13.53 mW               11.38 mW
block (four partitions, top)   119.55 mW              133.47 mW
=============================  =====================  =====================

The top's figure in its own run leaves the partitions out, so the block's
figure during a test is four times the partition's plus the top's.

Stuck-at patterns
-----------------

``atpg/`` reads both final netlists and flattens the four partitions into
the top, takes each cell's function from the kit's Liberty and the chains
from the stitching lists, and models the clock gates, the asynchronous
resets, scan mode and the PLL in reset. SRAM and PLL outputs and unchained
flops are unknown. A 64-pattern three-valued fault simulator in C++ drops
faults over random blocks, then a SAT miter on each remaining fault's cone
either finds a pattern, proves the fault redundant (with the test-mode
constants and the unknown sources free, so that a fault blocked only by a
constant stays in the denominator), or gives up at its limit. A pattern
pulses ``pll_ref_i`` or ``reg_clk_i`` once, or ``rst_ni`` or ``rst_reg_ni``
with the clocks stopped.

``make atpg`` on release 3.0's final netlists (the freeze build, which the
release run rebuilt) took 616 s at eight threads::

  cells 105108, flops 22285, chained 22141 in 9 chains, longest 2758
  patterns 656 (pll_ref_i 591, reg_clk_i 51, rst_ni 13, rst_reg_ni 1), chain test 1
  test cycles 1816076, test time 72643.0 us at 25 MHz

===========================  ========  ========  ========  ========  ========  ========
Class                        u_quad0   u_quad1   u_quad2   u_quad3   top       all
===========================  ========  ========  ========  ========  ========  ========
detected                     77,296    77,296    77,294    77,296    45,300    354,482
detected by the chain test   42,509    42,509    42,509    42,509    34,908    204,944
untestable: tied             657       657       657       657       912       3,540
untestable: unused           256       256       256       256       567       1,591
untestable: redundant        412       413       412       413       107       1,757
not detected: constant       0         0         0         0         30        30
not detected: unknown        1,767     1,767     1,767     1,767     393       7,461
not detected: aborted        23        22        25        22        19        111
collapsed faults             122,920   122,920   122,920   122,920   82,236    573,916
test coverage                98.53%    98.53%    98.53%    98.53%    99.45%    98.66%
===========================  ========  ========  ========  ========  ========  ========

The reset patterns are what the plan's finding 26 asked for: 13 pulses of
``rst_ni`` detect the reset pins' stuck-at-1 faults, which no capture
pattern can, and a generator that took the held reset pins as constants
would have put those faults among the untestable ones. ``rst_reg_ni`` acts
synchronously in scan mode, so its one pattern is a ``reg_clk_i`` capture
with the pin low. The same generator on release 2.2's netlists gave 98.81%
with 644 patterns, and the faults behind an unknown source grew from 1,506 to
1,767 a partition, about what the new BIST pins' branches into the SRAMs
add.

The coverage has these limits. The chain test's class rests on a one-cycle
simulation of shift mode with random contents, not on the 0011 sequence of
the STIL file, and the pattern check injects no chain-test fault. A clock
gate whose clock pin is stuck high is taken to give a still clock. Load and
unload are taken to be free of the capture fault. Unknowns are handled for
each primitive, pessimistically except in multiplexers. The patterns have
not been compacted in reverse order, and nothing but our own check has read
the STIL file.

The pattern check (``make pattern-check``) replays the STIL file in the
simulator with the kit's cell models on the final netlists. The chain test
is shifted serially through all nine chains in and out; every pattern is
then loaded and unloaded in parallel, comparing every scan cell and primary
output, and 100 faults that the generator lists as detected, 20 of them
from reset patterns, are injected each into its own pattern, where each must
fail. The check failed as planted on a STIL file with one expected bit of
the fifth pattern flipped (``FAIL  pattern 4: 1 mismatches``).

On release 3.0's patterns the check took about 15 minutes at four threads::

  PASS  chain test: every one of 22141 cells holds its loaded value after 2758 serial shifts
  PASS  chain test: 9 chains unloaded serially over 2758 shifts as expected
  PASS  patterns: all 656 match every scan cell and output
  PASS  faults: each of 100 sampled faults fails its pattern

Extra DRC rules
---------------

The sign-off command leaves the kit's extra rules out of a release run above
10,000 cells. They were run to the end through the sign-off command alone
(``--only drc`` without ``--release``, with doubled time-outs), first on
release 2.2's layouts at the start of the work and then on release 3.0's
frozen build (``make extra-drc``). Neither found a marker, so nothing needed
fixing and no marker stands in a kit cell:

======================  ======================  =====================  ==================
Layout                  Rules                   Markers                Time
======================  ======================  =====================  ==================
2.2 partition           862                     0                      1,653 s
2.2 top (ECO 2)         862                     0                      1,066 s
3.0 partition           862                     0                      1,762 s
3.0 top                 862                     0                      862 s
======================  ======================  =====================  ==================

The 3.0 runs are on the layouts of the freeze build, which the release run
rebuilt unchanged. The release run itself, with ``--release``, leaves the
extra rules out, as the sign-off command does above 10,000 cells.

3.0 beside 2.2
--------------

Both releases' figures come from sign-off and the own checks on their final
layouts; 2.2's are those of its release run. Slack is in ns, at the slow
corner for setup and at the fast corner for hold unless marked.

==============================================  ======================  ======================
Figure                                          release 3.0             release 2.2
==============================================  ======================  ======================
partition outline (um)                          1,975.32 x 783.68       1,935 x 768
die (um), ratio                                 2,236 x 3,574, 1.60     2,195 x 3,512, 1.60
partition utilization                           51.99%                  53.57%
partition cells (synthesis)                     16,530                  15,998
top's own cells (synthesis)                     9,517                   9,334
partition setup, ``func``                       +0.940                  +1.087
partition hold, ``func``                        +0.077                  +0.077
partition setup and hold, ``capture``           +8.962, +0.085          --
top setup, ``func``                             +1.581                  +1.258
top hold, every mode                            +0.027                  +0.077
top setup and hold, ``capture``                 +6.891, +0.027          --
flat setup and hold, ``func``                   +0.926, +0.038          +1.093, +0.021
flat setup and hold, ``shift``                  +6.908, +0.031          +6.720, +0.013
flat setup and hold, ``capture``                +6.908, +0.031          --
flat insertion, skew                            3.351, 0.439            3.259, 0.450
IR drop, top VDD                                0.305%                  0.291%
IR drop, partition VDD                          0.041%                  0.045%
power, workload (typical)                       119.55 mW               119.02 mW
partition power, workload                       26.51 mW                26.39 mW
chains (flops)                                  8 of 2,756 to 2,758,    8 of 2,692 to 2,695,
                                                1 of 88                 1 of 88
tie nets above Metal3 (top)                     0                       23
stuck-at test coverage                          98.66%, 656 patterns    --
==============================================  ======================  ======================

The top's hold fell from +0.077 to +0.027 ns at the fast corner. Its worst
paths run from ``u_sample_in``'s output registers into ``u_quad3``'s sample
inputs, timed against the partition's view. It is met in every mode, and
the flat run, which times those paths into the partition's own registers,
gives +0.031 ns at worst. The release 2.2 column's flat figures are from the
capture constraints' trial on 2.2's layouts, the rest from its release run.

Not checked
-----------

* the datasheet's rule on ``A_BIST_EN`` across a main reset during a test,
  which cannot hold, since the reset drops the pins at once; the SRAM model
  counts that case apart
* a proof that a channel access can never reach the partition's self-test
  word, which the setting strobe's length marks; it rests on the register
  port's spacing of accesses
* the first-shot proof holds the self-test command and scan mode low, so it
  says nothing about a frame that meets a test (the testbench's cases cover
  those, and the specification forbids a start in a frame)
* chain-test faults injected into the pattern check, and a STIL reader other
  than our own
* the power during the scan test, and glitch power in every figure
* the three mutant survivors in the self-test stage's clock gate and the
  accumulator's read enable, which change power alone

Release run
-----------

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a fresh clone of
``a867841``, with the locked limits beside it, rebuilt both levels with DEF
and netlists byte-equal to the freeze build and GDS that ``strmcmp`` finds
equal. ``acq_quad`` gave SIGNOFF PASS (31 checks passed; frozen, rebuilt and
levels not applicable). At ``acq_top`` every check that had reported when
this record was written passed (lock, design, bench with 16 runs, coverage,
mutants, gate-level simulation, equivalence, crossings, layout, LVS, DRC,
timing in three modes, clocks, power, IR, levels and goals), with the
planted faults and ``record`` still running, so the run's verdict line and
its own-check step are not in this record. The own checks were run in the
same clone beside it and passed, 16 of 16, gate-timing once more after the
top's timing reports existed. Before this run, a whole partition run without
``--release`` (the extra DRC rules and planted faults included) gave SIGNOFF
PASS with ``--record``.
