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
