Mutants
=======

The mutant runs of both levels (``signoff run ... --only mutants``, in CI on
every landing) meet both bars. The runs below were made while the testbench
was extended, and each survivor of the first draw was answered with a test.

=========================  ===========  ===========  ===================================
Level                      All (26/30)  Control      Run
=========================  ===========  ===========  ===================================
``acq_top``, first draw    25 of 30     16 of 20     before the tests below
``acq_top``                30 of 30     18 of 20     after them
``acq_quad``               28 of 30     19 of 20     after them
``acq_top``                30 of 30     18 of 20     release run, ``3f242b5``
``acq_quad``               29 of 30     19 of 20     release run, ``3f242b5``
``acq_quad``, own bench    28 of 30     19 of 20     release run, as the release bars
alone                                                count it
``acq_top_eco``            29 of 30     17 of 20     ECO record run, ``e016381``
``acq_top``, release 2.0   29 of 30     16 of 20     main testbench alone
``acq_top``, release 2.0   30 of 30     17 of 20     with ``acq_top_extra_tb``
``acq_quad``, release 2.0  27 of 30     18 of 20     record run on ``ab5c0a0``'s layout, the top's
                                                     testbench alone as at a release
=========================  ===========  ===========  ===================================

The partition's extra bench (``tb/acq_quad_tb.sv``) counts for the mutant
and coverage checks, but not at a release, where the partition is judged by
the top's testbench alone. That bench leaves one more partition mutant
alive, ``cfg_en_q && !cfg_we_q`` stuck at 1 in the read enable of the
setting port (``acq_quad_ctrl``), which only the port-level bench sees. Both
counts meet their bars.

Tests added for the first draw's survivors: settings rewritten in every
channel during a frame and during its readout (``test=settings``), a
read-back of all sixteen offsets of every channel, the ``FIRE_IGNORED``
clear, ``reg_rdata_o`` held through every cycle of a read's acknowledge, the
PLL's output edges aligned with the reference, and a main reset in mid-shot
followed by a checked frame.

Four mutants still survive. We list them with the reason that no port shows
them in legal operation:

- ``acq_gain`` ``valid_o`` never reset (top, control): the clock runs for at
  least 64 cycles inside every main reset, so the flop clears anyway, and a
  stray valid would shift a zero into a line that is all zeros.
- ``acq_pretrig_line`` ``arrive_q`` never reset (top, control): stray samples
  after a reset land in SRAM words that the frame's first shot overwrites.
  The RTL assertion ``start_when_idle`` catches it, but mutant runs leave
  assertions out.
- partition, the compare of ``pos4_q[12]``: positions above 8,189 are never
  used while the gate is seeking.
- partition, ``!word_q[9]``: it adds SRAM reads for the result words, whose
  data is not used.

The ECO's configuration draws from its own design files, in which the
patched ``acq_regbank``, ``acq_readout`` and ``acq_top`` replace release
1.0's, so its draw differs a little from the top's. Besides the two control
survivors above, two more mutants survive there:

- ``acq_regbank`` ``stall_q`` never reset (control): like ``valid_o`` of the
  gain stage, the flop clears within the 64 or more clock cycles of every
  main reset, because it samples the readout's stall flop, which the reset
  clears at once.
- ``sram_512x32`` ``we_i`` stuck at 0 in the read enable (all): a write then
  reads as well, and the SRAM's output changes after the write edge. The
  accumulator takes that output into its read data register one cycle
  later, after the sum of the word read before it has gone to the SRAM, and
  no sum uses it. We read this from the RTL's schedule and did not prove it.

Release 2.0
-----------

Release 2.0 gated the clocks of many registers, and its draw at the top left
five survivors of the main testbench. Three are the control survivors
answered above (``valid_o`` of the gain stage, ``stall_q`` of the register
bank and ``arrive_q`` of the pre-trigger line). The other two were new:

- ``acq_iface_gate``, line 145, ``!first_i`` stuck at 0 in the frame miss
  flag of channel 2 (all). The flag then tells only of the frame's last
  shot. No case of the main testbench has a frame in which an earlier shot
  misses the interface window and the last one finds it.
- ``acq_iface_gate`` ``mark_wait_q`` never reset, in channel 5 (control).
  The mutant runs start every flop at 1, so the first valid sample after
  the reset takes the stray mark and the gate makes a decision without a
  shot. The main testbench fires early in every case, and a real mark then
  restarts the positions, so nothing shows at the ports.

We added a second testbench of the top, ``tests/acq_top_extra_tb.sv``, as an
``[[extra_bench]]`` of the top's sign-off configuration (runs ``seed=1`` and
``seed=6``, under 5 s each). After the reset it sends 1,300 samples with
echoes but no fire, and checks that ``IFACE`` of every channel still reads 0.
It then runs a frame of two shots and one of three with tracking on. In each
shot a channel's echo lies either inside the window or before or after it,
so that the sixteen channels between them cover every order of hit and miss,
and channels that missed in the first frame find the echo in every shot of
the second. After each shot it checks every channel's ``IFACE`` position and
miss flag, and after each frame bit 44 of every result beat, together with
bits 45 to 63. It fails on a copy of ``acq_iface_gate`` with either mutant
written in by hand.

With it, both mutants are caught by the run ``seed=1`` and the draw does not
move (same 30 and 20 mutants, with 1, 11, 20 and 21 set aside and redrawn as
before):

.. code-block:: none

   30,all,caught,acq_top_extra_tb.seed=1,"rtl/acq_iface_gate.sv:145: '!first_i' stuck at 0, ..."
   107,control,caught,acq_top_extra_tb.seed=1,rtl/acq_iface_gate.sv:59: u_quad1.u_ch1.u_iface.mark_wait_q is never reset
   PASS  mutants      2 of 2 items passed, 964 s

The run was ``signoff run --only lock,design,bench,coverage,mutants``, and
design, bench, coverage and mutants passed. Coverage stays at 100% of lines
and branches. The extra bench counts for the mutant check but not at a
release, where the main testbench alone gives 29 of 30 and 16 of 20, both
above the bars. A first version of the extra bench passed
``+verilator+rand+reset+2`` itself, which overrode the all-ones start of
the mutant runs, so ``mark_wait_q`` survived there. Its runs now pass only a
seed.

The partition's draw of release 2.0 (record run on ``ab5c0a0``'s layout, ``signoff
run signoff/acq_quad.toml --record``) leaves four survivors. Two are those
of release 1.x above, the compare of ``pos4_q[12]`` and ``!word_q[9]``. The
other two change the same line of ``acq_accumulator``, the enable of the
read data register's clock gate, ``read_q <= mem_en_q && !mem_we_q``: one
makes it ``!mem_we_q`` (survivor 1, all), the other 1 (survivor 94,
control). The register then also loads in cycles after no read. The SRAM's
output changes only after a read, because the wrapper ``sram_512x32``
enables reading only when it does not write, so the register loads the word
it already holds, and the sums, the SRAM writes and
the readout are the same in every cycle. The mutants change only how often
that register is clocked, which is the power that the gate saves, and no
port shows it. We read this from the RTL and the SRAM's model and did not
prove it.

Release 2.1
-----------

Release 2.1's RTL change (the ``REVISION`` register and its wrapper) left
both draws as they were in release 2.0: the same mutants were set aside and
redrawn, and the same ones survive. The record runs on the 2.1 layouts
(``signoff run ... --record``) gave:

.. code-block:: none

   acq_top   all 30 of 30 (29 of 30 by the main testbench alone), control 17 of 20 (16 of 20)
             survivors 91, 98, 101: valid_o of the gain stage, stall_q of the register bank,
             arrive_q of the pre-trigger line, each never reset
   acq_quad  all 28 of 30 (27 of 30 by the top's testbench alone), control 18 of 20
             survivors 1 and 94 (the read data register's gate enable), 30 (pos4_q[12]),
             93 (!word_q[9])

No mutant falls in ``metal_revision`` or the read of 0x003, so the new
testbench ``tests/revision_tb.sv`` catches none. It fails on a copy of the
RTL with one bit joined to its tie-high, and on a copy of the final netlist
with bit 3 so joined (own check revision-netlist's case).

After the release, the revision testbench's own ``+verilator+rand+reset+2``
was taken out of its ``[[extra_bench]]`` entry, for the reason given under
Release 2.0: it overrode the mutant runs' all-ones start. The run ``signoff
run signoff/acq_top.toml --only lock,design,coverage,mutants`` then gave the
same figures (lines and branches 100%, mutants 30 of 30 and 17 of 20, the
same three survivors), and the testbench passes from that start.

Release 3.0
-----------

The release run of ``a867841`` judged both levels with the top's testbench
alone, as the release bars count it:

==========  =================================  ====================================================
Level       Caught                             Survivors
==========  =================================  ====================================================
acq_quad    all 27 of 30, control 18 of 20     1 and 95 (the accumulator's read enable), 18 (the
                                               self-test stage's scan-mode hold of the memory
                                               enable), 28 (the setting port's read enable), 94
                                               (``!word_q[9]``)
acq_top     all 28 of 30, control 17 of 20     4 (the self-test stage's clock gate enable stuck
                                               at 1), 22 (``~we_i``), 91, 98 and 102 (resets of
                                               ``valid_o``, ``stall_q`` and ``arrive_q``)
==========  =================================  ====================================================

Survivors 4, 1 and 95 change power alone: a gate left open, or a read of an
unchanged word. Survivor 18 is caught by the partition's own testbench,
whose run starts a shot and a self-test in scan mode with scan enable low
and finds that no SRAM operates (29 of 30 in the partition's record run,
where that testbench counts). The others stand as in release 2.1. Ten mutants fell in
the self-test logic at each level (the controller, the stages and the
register bank's start and fire rules). At the partition eight were caught,
one was proved equivalent and one is survivor 18; at the top nine were
caught and one is survivor 4. The planted faults of ``tests/faults`` cover
the cases that the plan names whatever the draw, in sign-off's ``faults``
check.
