Acquisition front end: production test
======================================

A part is tested in two ways. Stuck-at scan patterns test the logic of both
levels through nine scan chains, at the tester's 25 MHz, with the PLL held in
reset. The memory self-test then tests the sixteen SRAMs at speed on the PLL's
120 MHz, started and read through the register port. Neither tests the PLL
itself. This note is for the test engineer who runs the patterns and for the
product engineer who reads the results. Ports and registers are described in
*Acquisition front end: interface*, and the test logic in *Acquisition front
end: specification* (sections Modes and Memory self-test).

Modes
-----

Two pins choose the mode. They change only while every clock is stopped,
because ``scan_mode_i`` switches the clock mux and the reset paths, and
``scan_en_i`` the input of every flop.

===========  ===============  =============  ===============  ==================================
Mode         ``scan_mode_i``  ``scan_en_i``  PLL              Use
===========  ===============  =============  ===============  ==================================
``func``     0                0              running          operation and the memory self-test
``shift``    1                1              held in reset    loading and unloading the chains
``capture``  1                0              held in reset    one capture or reset event
===========  ===============  =============  ===============  ==================================

While ``scan_mode_i`` is high:

* the PLL is held in reset, whatever ``PLL_CTRL`` holds, and its lock reads 0
* ``clk`` comes from ``pll_ref_i`` through the bypass mux
* the reset synchronizers and the partitions' reset retiming flops are
  bypassed, so the main reset follows ``rst_ni`` and the register port reset
  follows ``rst_reg_ni``, each with no other source
* every SRAM has both memory enables held low, so no pattern reads or writes
  a memory, and the SRAM outputs are unknown to the patterns.

In ``shift`` the clock gates are held open by their test pins, and every flop
takes its scan input. In ``capture`` the clock gates follow their enables and
every flop takes its functional input, as in ``func``.

The constraints take ``scan_en_i`` as a constant in each mode, so its delay
through its buffer trees, which reach every flop of both levels, is not
timed. The tester changes it with the clocks stopped and leaves its tree time
to settle before the next clock pulse. How long that must be has not been
measured.

Clocks
------

==================  ========================  ===================================
Port                ``func``                  ``shift`` and ``capture``
==================  ========================  ===================================
``pll_ref_i``       20 MHz PLL reference      ``clk`` itself, 25 MHz (40 ns)
``reg_clk_i``       ``reg_clk``, 25 MHz       ``reg_clk``, 25 MHz (40 ns)
``clk_adc_o``,      ``clk`` from the PLL,     the tester's ``clk``, after the
``clk_pulser_o``    120 MHz                   bypass mux
==================  ========================  ===================================

Chains 0 to 7 are on ``clk`` and chain 8 on ``reg_clk``, so no chain mixes
clocks, and the two clocks stay asynchronous to each other in every mode.
Every path between them is bounded in ``capture`` as in ``func``, and none is
meant to capture in the same event as the other clock.

The tester keeps 16 ns of the 40 ns period each way on the scan ports in
``shift`` and on every port in ``capture``, the reset pins included. An input may change up to 16 ns after
its clock edge, and an output is to be strobed in the last 16 ns before the
next edge. As in ``func``, these budgets count from the mean arrival of the
clock at the top's own registers, which the integration notes give with the
other port budgets (*Acquisition front end: integration notes*, section Port
budgets).

Scan chains
-----------

Each chain ``k`` from 0 to 7 runs from ``scan_in_i[k]`` through the top's scan
input register ``scan_head_q[k]``, then chain ``k mod 2`` of partition
``u_quad(k div 2)``, then top flops placed beside that partition, to
``scan_out_o[k]``. Chain 8 holds the ``reg_clk`` flops.
Every chain ends on a flop with a reset, so each ``scan_out_o`` bit is known
once the resets are released.

=====  ===========  ===========================  =========  =====
Chain  Clock        Partition chain (flops)      Top flops  Flops
=====  ===========  ===========================  =========  =====
0      ``clk``      ``u_quad0`` chain 0 (2,302)  454        2,756
1      ``clk``      ``u_quad0`` chain 1 (2,303)  454        2,757
2      ``clk``      ``u_quad1`` chain 0 (2,302)  454        2,756
3      ``clk``      ``u_quad1`` chain 1 (2,303)  454        2,757
4      ``clk``      ``u_quad2`` chain 0 (2,302)  454        2,756
5      ``clk``      ``u_quad2`` chain 1 (2,303)  454        2,757
6      ``clk``      ``u_quad3`` chain 0 (2,302)  454        2,756
7      ``clk``      ``u_quad3`` chain 1 (2,303)  455        2,758
8      ``reg_clk``  --                           88         88
=====  ===========  ===========================  =========  =====

The top flops include the scan input register. The lengths come from the
chain lists that stitching wrote in the first layout of release 3.0 (commit
``367329a``), and the STIL file's chain definitions must match them. A load
or an unload of the longest chain takes 2,758 shift cycles, 110.3 us at
25 MHz.

Chain test
----------

The chain test shifts a known sequence in ``shift`` through every chain and
compares it at the outputs. It comes first, because a broken chain makes
every later pattern meaningless, and it also detects the faults of the scan
path itself: the scan data and scan enable pins of the flops and the scan
clock paths.

#. With every clock stopped, set ``scan_mode_i`` to 1 and hold ``rst_ni`` and
   ``rst_reg_ni`` at 1.
#. Set ``scan_en_i`` to 1.
#. Pulse ``pll_ref_i`` and ``reg_clk_i`` at 25 MHz while driving the sequence
   on ``scan_in_i`` and comparing ``scan_out_o`` one chain length later.

A sequence such as 0011 repeated shows a stuck chain and a chain that loses
or repeats a bit. In ``shift`` the main reset follows ``rst_ni``, so a low
``rst_ni`` clears the chains' flops while they shift, and both reset pins
must stay high throughout.

Capture patterns
----------------

A capture pattern tests the logic between the flops with one clock pulse:

#. Load the chains in ``shift``, with the primary inputs set as the pattern
   gives them.
#. Stop the clocks and set ``scan_en_i`` to 0.
#. Pulse either ``pll_ref_i`` or ``reg_clk_i`` once, never both, and strobe
   the primary outputs as the pattern gives them.
#. Stop the clocks, set ``scan_en_i`` to 1 and unload the chains in
   ``shift``, while the next pattern is loaded.

The capture constraints time this event at both levels, at the slow and fast
corners, and the flat timing check times it across both levels. The clock
gates follow their functional enables during the pulse, so a register behind
a closed gate keeps its loaded value.

Reset patterns
--------------

Most flops have an asynchronous reset, and no clock pulse reaches its pin.
Its stuck-at faults, by estimate about 5% of all faults, are tested by
reset patterns instead. A reset pattern runs like a capture pattern, with a
reset event in place of the clock pulse. The two reset pins do not act alike
in scan mode.

==============  ======================================  =======================================
Pin             Acts on                                 Pattern
==============  ======================================  =======================================
``rst_ni``      every ``clk`` flop with a reset at      load, pulse ``rst_ni`` low with both
                both levels and the PLL control and     clocks stopped, unload
                status registers on ``reg_clk``,
                asynchronously
``rst_reg_ni``  the register port's request and         load, hold ``rst_reg_ni`` low across
                acknowledge state, synchronously on     one ``reg_clk_i`` pulse, unload
                ``reg_clk``
==============  ======================================  =======================================

``rst_ni`` reaches the flops' reset pins through the reset muxes that scan
mode selects, so a low pulse clears them at once. Its release is timed
against both clocks (recovery and removal at every flop that it clears), as
an input that changes within 16 ns of a clock edge like the others.
``rst_reg_ni`` reaches no asynchronous reset pin. In scan mode it replaces
the output of the port reset synchronizer, which the port's state flops use
as a synchronous reset, so a ``rst_reg_ni`` pulse with the clocks stopped
changes nothing. It is timed with setup and hold on ``reg_clk``. Flops
without a reset, such as the register port's address and data holding
registers, keep their loaded values in either pattern.

Pattern set and coverage
------------------------

The project's own ATPG writes the chain test, the capture patterns and the
reset patterns in one STIL file, with the chain definitions and the timing,
from the final netlists of both levels. It places a stuck-at-0 and a
stuck-at-1 fault on every cell pin and macro input pin, collapsed by
equivalence, and sorts them into four classes:

=============================  ==================================================  ==============
Class                          Meaning                                             In coverage
=============================  ==================================================  ==============
detected                       by a capture or reset pattern                       yes
detected by the chain test     scan data, scan enable and scan clock pins          yes
untestable                     tied by a tie cell, unused, or proven redundant     no
                               with the test-mode pins left free
not detected                   blocked by a test-mode constant or an unknown       yes
                               source, aborted, or left
=============================  ==================================================  ==============

Coverage is the detected share of the faults that count. A fault blocked
only by a test-mode constant counts as not detected, so the figure is not
raised by the constants that scan mode holds. The target is 98% on the flat
design.

On release 3.0's final netlists (105,108 cells, 22,141 flops in nine
chains) the pattern generator wrote 656 patterns beside the chain test: 591
pulse ``pll_ref_i``, 51 ``reg_clk_i``, 13 ``rst_ni`` and one ``rst_reg_ni``.
They take 1,816,076 tester cycles, 72.6 ms at 25 MHz, with the longest chain
of 2,758 flops setting the load and unload.

===================  ========  ========  ========  ========  ========  ========
Class                u_quad0   u_quad1   u_quad2   u_quad3   top       all
===================  ========  ========  ========  ========  ========  ========
detected             77,296    77,296    77,294    77,296    45,300    354,482
chain test           42,509    42,509    42,509    42,509    34,908    204,944
untestable           1,325     1,326     1,325     1,326     1,586     6,888
not detected         1,790     1,789     1,792     1,789     442       7,602
coverage             98.53%    98.53%    98.53%    98.53%    99.45%    98.66%
===================  ========  ========  ========  ========  ========  ========

Of the faults not detected, 7,461 sit behind an unknown source or a black
box (the SRAMs' and the PLL's pins, whose values the patterns cannot see or
set), 111 were given up at the solver's limit and 30 are blocked by a
test-mode constant. The run record
*Release 3.0: memory self-test, capture mode and stuck-at patterns* gives
the full class table. The power during the scan test was not measured.

The patterns do not cover:

* the SRAM arrays, which the memory self-test covers, and the branches into
  the SRAM input pins, whose faults stay not detected
* the PLL and its lock path, since it is held in reset
* the functional side of the bypass mux, of the reset synchronizers and of
  the lock filter's reset, which scan mode bypasses
* the spare groups, whose inputs are tied and whose outputs are open

After the scan test, ``scan_mode_i`` and ``scan_en_i`` return to 0 with the
clocks stopped, and ``rst_ni`` must be asserted before any functional test,
as after power-up.

Memory self-test
----------------

The memory self-test runs March C- on a solid and a checkerboard background
on all sixteen SRAMs in parallel, 10,240 operations each, at the main clock.
It runs in ``func``, so ``pll_ref_i`` must carry its 20 MHz reference and the
PLL must be locked. Software, or the tester through the register port, runs
it as follows:

#. Hold ``rst_ni`` and ``rst_reg_ni`` low for at least 200 ns and 4
   ``reg_clk`` periods, with ``pll_ref_i`` and ``reg_clk_i`` running, then
   release them.
#. Read ``STATUS`` (0x002) until bit 0 (lock) is 1 and bit 1 (main reset) is
   0, about 5.6 us after ``rst_ni`` rises.
#. Check that ``ARM`` (``CTRL`` bit 0, 0x010) is 0 and that no frame is in
   progress (``SEQ_STATUS`` bit 2, 0x012, is 0). Both hold after a reset.
#. Write 0x00000001 to ``MBIST`` (0x016).
#. Read ``MBIST``. Bit 0 (running) must be 1. A start that breaks a rule of
   step 3 is acknowledged but ignored, and ``MBIST`` keeps its old value.
#. Read ``MBIST`` until bit 0 is 0 and bit 1 (done) is 1. At 120 MHz the test
   takes 10,245 main-clock cycles, 85.4 us, and ``done`` is set at most
   10,249 cycles after the write's acknowledge.
#. Read the result from the same word.

=======  =======================================================
Bits     Field
=======  =======================================================
[0]      running
[1]      done
[2]      any fail
[31:16]  fail of channel ``c``'s SRAM in bit ``16 + c``
=======  =======================================================

A good part reads 0x00000002. If channel 9's SRAM fails, the word reads
0x02000006: bit 25 for channel 9, any fail and done. Channel ``c``'s SRAM is
that of channel ``c mod 4`` in partition ``u_quad(c div 4)``.

The result holds until the next start or the main reset, and ``rst_ni``
stops a test at once and clears it, after which ``MBIST`` reads 0. While a
test runs, every ``fire_i`` is ignored and not counted, so the tester need
not hold it low. After a test the SRAM contents are undefined, and the first
frame after it overwrites them before reading any word. With other PLL
dividers the test takes the same number of cycles of the slower clock.

During a test the block draws about 133.5 mW at the typical corner, against
119.6 mW on the functional workload. Each partition draws 30.52 mW, of which
16.17 mW is its four SRAMs, each busy in every cycle, and the top's own logic
with the PLL 11.38 mW. The figures come from sign-off's power check on the
first test of the self-test run, 86.16 us from the start write to the read
that finds it done (``make selftest-power``, on release 3.0's layouts). The
top's figure leaves the partitions out, so the total is four times the
partition's figure plus the top's.
