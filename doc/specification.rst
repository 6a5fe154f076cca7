Acquisition front end: specification
====================================

The acquisition front end takes sixteen 12-bit ADC streams at 120 MS/s from
the ADC capture block, removes the DC offset of each, applies a digital gain,
finds the front-wall echo of every shot, aligns each shot's record to that
echo and averages 1 to 16 shots into 1,024-sample records. After the last shot
of a frame, the sixteen records are normalized and streamed east to the imaging
processor together with the gate results of each channel.

It is built in IHP SG13G2 as two levels. The partition ``acq_quad`` holds four
channels with their SRAMs and is hardened once and placed four times
(``u_quad0`` to ``u_quad3``). The top level ``acq_top`` holds the register
port, the register bank, the shot sequencer, the readout, the clocks and the
PLL. Ports and registers are listed in the interface description
(*Acquisition front end: interface*); this document says what the logic does
with them.

Units
-----

================  ===================  ==============================================================
Level             Unit                 Contents
================  ===================  ==============================================================
``acq_quad``      ``acq_channel`` x4   DC removal, gain, interface gate with pre-trigger line,
                                       gates A and B, accumulator with its SRAM
``acq_quad``      ``acq_quad_ctrl``    setting registers and working copies, shot fan-out, readout
                                       sequencing, reset retiming
``acq_quad``      ``acq_mbist``        memory self-test controller, one a partition (from 3.0)
``acq_quad``      ``acq_mbist_stage``  memory self-test stage beside each SRAM, in
                                       ``acq_channel`` (from 3.0)
``acq_top``       ``acq_clocks``       bypass mux, clock outputs, reset synchronizers, lock filter
``acq_top``       ``acq_sample_in``    input registers for the 193 west-edge bits
``acq_top``       ``acq_regport``      register-clock front end, request/acknowledge crossing,
                                       PLL control and status, metal revision
``acq_top``       ``acq_regbank``      main-clock registers, setting bus to the partitions
``acq_top``       ``acq_shotseq``      fire input, shot and frame counting, readout start
``acq_top``       ``acq_readout``      receive buffers, beat assembly, normalizers, arbiter,
                                       output register slice
================  ===================  ==============================================================

The PLL macro ``acq_pll`` is instantiated as ``u_pll`` directly in
``acq_top``, beside ``acq_clocks``, so that its pins keep the names
``u_pll/REF``, ``u_pll/CLK`` and so on in the flat netlist that the
constraints name. Memories, clock gates, clock muxes, synchronizers, reset
synchronizers and the tie cells of the metal revision are instantiated only
through the wrappers ``sram_512x32``, ``clock_gate``, ``clock_mux``,
``sync_2ff``, ``reset_sync`` and ``metal_revision``.

Sample format
-------------

ADC samples are 12-bit two's complement. Every sample after the gain stage is
a 12-bit value limited to the symmetric range -2047 to +2047, so its magnitude
fits 11 bits and a sum of 16 such samples fits a signed 16-bit word.

Channel pipeline
----------------

Every pipeline register from the west edge to the interface decision moves in
every cycle and carries a valid bit beside the data. Only state advances on a
valid sample: the running mean, the pre-trigger line, the position counter,
the accumulator's sample pair and the gate state. A gap in ``adc_valid_i``
therefore never delays a decision.

====  ======================================  ==============================================
Edge  Register                                Contents
====  ======================================  ==============================================
1     top input register (``acq_sample_in``)  raw sample and valid
2     partition input register                raw sample and valid
3     DC removal                              13-bit difference ``d``
4     gain product                            25-bit product ``d * g``
5     gain result                             rounded and saturated 12-bit sample ``y``
6     interface decision                      crossing, window end or fixed start
====  ======================================  ==============================================

The decision is registered 6 edges after the sample is registered at the west
edge, within the limit of 7.

DC removal
~~~~~~~~~~

The running mean is held in a 27-bit signed register ``A`` with 15 fraction
bits, cleared by the main reset. For each valid sample ``x``:

.. code-block:: none

   m = A >>> 15                 (floor of the mean)
   d = x - m                    (13-bit signed, -4095 to +4095)
   A = A + (d << (15 - k))

``k`` is the channel's ``DC_SHIFT`` setting (0 to 15), so the mean moves by
``d / 2^k``. The output uses the mean from before the sample's own update.
Because the increment keeps all 15 fraction bits, a change of ``k`` does not
disturb the mean, and a constant input is removed exactly: once ``m`` equals
the input, ``d`` is zero.

Gain
~~~~

The gain ``g`` is a 12-bit unsigned value with 8 fraction bits (``0x100`` is
1.0, the largest is 15.996). The product ``p = d * g`` is exact. The result is
rounded half up and saturated:

.. code-block:: none

   r = (p + 128) >>> 8
   y = min(max(r, -2047), +2047)

Positions
~~~~~~~~~

Positions in a shot count valid samples. Position 0 is the first valid sample
that is at the west edge in or after the cycle in which ``fire_i`` starts the
shot. Later valid samples take positions 1, 2 and so on, and earlier ones
negative positions. The position counter is 14 bits wide and stops at 16383.

The fire mark reaches the partition with a fixed latency. ``shot_start_i`` is
asserted at the partition pin one cycle after the fire-cycle sample is on
``smp_data_i``, so after the partition's input registers the mark and that
sample are both at edge 3. The mark joins the sample there. If that sample is
not valid, the mark waits at edge 3 and joins the next valid sample.

Interface gate
~~~~~~~~~~~~~~

With tracking on, the gate looks for the first sample whose magnitude reaches
the threshold (``|y| >= THRESH``) at a position inside the window
``WIN_START`` to ``WIN_START + WIN_WIDTH - 1``. The decision is registered
when that sample is compared, and its position is the interface position
``I``. There are three other cases:

=====================================  ==========================================  ===========
Case                                   Interface position ``I``                    Miss flag
=====================================  ==========================================  ===========
tracking on, crossing in the window    position of the first crossing              0
tracking on, no crossing               ``WIN_START + WIN_WIDTH - 1``               1
tracking on, ``WIN_WIDTH`` = 0         ``WIN_START``                               1
tracking off                           ``REC_START + P``                           0
=====================================  ==========================================  ===========

In each case the decision is registered when the sample at position ``I``
is compared. A window of width 0 is off. It still gives the record a defined
start, so a channel set this way never holds up its shot.

Pre-trigger line and record start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pre-trigger line holds the last ``PRETRIG_DEPTH`` gained samples
(``PRETRIG_DEPTH = 32``; see Size). It is cleared by the main reset, so a
record that reaches back before the first samples after reset reads zeros
there.

Since release 2.0 the line is a ring of 32 rows of 12 bits, not a shift
register. Each valid edge-5 sample is written into the row at a write
pointer, which then advances, and each row has a clock gate of its own that
opens only in the cycle that writes it. A row's flops therefore clock once
in 32 valid samples, where the shift register clocked all 384 flops on every
valid sample. Entry ``e`` of the line (0 for the newest sample) is the row
``write - 1 - e``, modulo 32, so the line gives the same samples on the same
cycles as the shift register did. A start in a valid cycle reads the oldest
entry from the row that the same cycle overwrites, and the read comes first.
``make line-proof`` proves the ring equal to the shift register of release
1.1 at every output, from reset, for every input sequence (run record
*Release 2.0: power recovery*).

The line's input is one edge ahead of the decision register, so ``L = 1`` and
the pre-trigger count is ``P = PRETRIG_DEPTH - 1 = 31``. The record is the
1,024 samples at positions ``I - P`` to ``I - P + 1023``. In the cycle after
the decision, sample ``I`` is the newest entry of the line and sample
``I - P`` the oldest, whatever gaps came before. With tracking off, the record
starts at ``REC_START``.

The accumulator takes the record's samples from the line through a read tap,
one sample per cycle while a sample of the record is in the line. The tap
counts entries back from the newest and starts at the oldest. In a cycle in which a valid sample shifts in and
none is taken, the tap moves one entry towards the oldest; in a cycle in which
one is taken and none shifts in, it moves one entry towards the input. Because
a sample is taken in every cycle in which one is there, the tap never passes
the oldest entry, and when ``adc_valid_i`` stops after the record's last sample,
the tap drains the line towards its input. A shot therefore ends as soon as
its last sample has arrived, and needs no later samples to push it through.

Gates A and B
~~~~~~~~~~~~~

Each gate has a start ``GA_START`` (``GB_START``) and a width, both in
positions after the interface, 0 to 1023. Record sample ``r`` (0 to 1023) is
at offset ``r - P`` from the interface, and the gate covers the record samples
with offsets ``START`` to ``START + WIDTH - 1``. A gate is cut at the record's
last sample. Over its samples the gate keeps the largest magnitude (the peak)
and the offset of the first sample at that magnitude (the time of flight).

A gate with no record sample, because its width is 0 or it starts after the
record's end, reports peak 0, time of flight 0 and its empty flag. The flag is
the same for every shot of a frame, since the settings are frozen.

Over a frame, the first shot sets the result and a later shot replaces it only
with a strictly larger peak.

Averaging
~~~~~~~~~

Each channel owns one 512 x 32 single-port SRAM. Word ``k`` holds the 16-bit
sums of record samples ``2k`` (bits 15:0) and ``2k + 1`` (bits 31:16). On the
first shot of a frame the sample pair is written in place of the sum, and on
later shots it is added. Twelve-bit samples in the range of +-2047 summed over
16 shots stay within a signed 16-bit word, so no sum can overflow.

The port alternates on a fixed two-cycle slot, taken from a phase bit that
toggles in every cycle after the main reset:

=====  ==========  ===========================================================
Cycle  Phase       Step
=====  ==========  ===========================================================
t      even        read word ``k``
t+1    odd         SRAM output registered at the SRAM (read data register)
t+2    even        add the pair, or select it on the first shot
t+3    odd         write word ``k``
=====  ==========  ===========================================================

Reads only fall in even cycles and writes only in odd ones, so they never
meet. Once a read is issued, the steps move in every cycle. Only the pair
assembly waits for samples. A pair that completes in an odd cycle waits one
cycle for the next read slot, while the assembly goes on with the next pair,
so the accumulator keeps up with one sample per cycle.

On the first shot of a frame the read slot of each word stays idle, with the
SRAM not enabled, because the select writes the pair and never uses the read
word. The first-shot flag changes only between records, while no pair is
pending or in flight, so every word of a record sees one value of it from
its read slot to its write (assertion ``first_between_records``). ``make
acc-proof`` proves that the SRAM writes and the readout's data are those of
release 1.1's accumulator, which read in every slot.

A channel's record is complete when the write of word 511 has been issued and
its gates have their results. The partition pulses ``shot_done_o`` for one
cycle when all four of its channels have completed the shot's record.

The read data register is placed within 30 um of the SRAM's ``A_DOUT`` pins,
because the SRAM's clock-to-output at the slow corner (6.4 to 6.7 ns) leaves
about 1 ns of the 8.333 ns period. ``A_DLY`` is tied high and ``A_BM`` all
ones, as the SRAM's datasheet asks. The BIST pins belong to the memory
self-test and are low outside a test.

Shots and frames
----------------

The shot sequencer starts a shot when ``fire_i`` is high while ``ARM`` is set
and the sequencer is idle. A shot lasts until every partition has pulsed
``shot_done_o`` once. It ends at most 45 cycles after the last sample of its
records is at the west edge, and a fire in a later cycle starts the next shot.
A fire during a shot, during readout or while a frame is being released is
ignored, and counted in ``FIRE_IGNORED`` while ``ARM`` is set. A fire while ``ARM`` is clear, or
during a memory self-test (from release 3.0), is ignored and not counted.

The first shot of a frame latches ``SHOTS`` (N - 1) and is marked by
``shot_first_i``. After the Nth shot, the sequencer pulses ``rd_start_i`` to
all four partitions at once. The frame ends when its last beat has been
accepted on the record stream, and the frame number then increments. An
abandoned frame does not count.

Each channel's working settings follow its registers while no frame is in
progress, and are frozen from the first shot's fire mark to the end of the
partition's readout. Samples already in the pre-trigger line at the first fire
were therefore processed with the frame's settings, provided that the working
copies held them for the last 32 valid samples before the fire and for at
least 64 cycles. A setting written during a readout takes effect only when
that readout ends, so the samples that follow must arrive before the next
fire. A write during a frame changes the register at once and the working
copy from the next frame on.

Clearing ``ARM`` abandons the frame in progress. A running shot completes,
then no readout takes place and the sequencer releases the partitions'
working settings with a pulse of ``shot_first_i`` while ``shot_start_i`` is
low. The sequencer is idle again one cycle after that pulse, so the next
accepted fire starts a new frame with the settings then in the registers.
Clearing ``ARM`` during readout does not stop the readout.

A shot ends only when the samples up to its record's last position have
arrived. The ADC capture block is expected to keep delivering samples, which
it does in normal operation. If it stops for good, the shot stays open until a
main reset.

Frame abandoned flag (from release 2.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to release 2.1, ``SEQ_STATUS`` reads the same after a frame that streamed
its records and after one that was given up, so software that polls it cannot
tell a lost frame from a finished one. From release 2.2, bit 3 of
``SEQ_STATUS`` (0x012) is set when the sequencer gives a frame up, and it
holds until ``ARM`` is set again. It is one flop in ``acq_shotseq`` on
``clk``, cleared by the main reset:

.. code-block:: none

   abandoned_q <= (state_q == SEQ_RELEASE) || (abandoned_q && !arm_i)

The sequencer enters its release state only when it gives a frame up, which
happens in two ways: at the end of a shot with ``ARM`` clear (the frame's last
shot included), and from idle between two shots of a frame with ``ARM``
clear. The flag rises on the edge at which the sequencer goes from release
back to idle. A frame that reaches its readout never sets it, even if ``ARM``
is cleared during the readout, and clearing ``ARM`` with no frame in progress
does not set it.

The flag clears on the first edge at which ``arm_i`` is 1, so it reads 0
from the cycle after ``ARM`` is written 1. If ``arm_i`` is already 1 in the
release cycle, the set wins and the flag is 1 for that one cycle before it
clears. No register access is short enough to see that cycle.

For example, say the frame number is 5 and ``ARM`` is cleared after the
second shot of a four-shot average. The sequencer releases the partitions
from idle, and ``SEQ_STATUS`` then reads 0x0508. The frame number stays 5,
because an abandoned frame does not count, the shot count and the
frame-in-progress bit are 0, and bit 3 is set.

Readout
-------

On ``rd_start_i`` each partition streams its four records in channel order.
For each channel it sends 512 sum words and then two result words, one 32-bit
word in each cycle in which its registered ``rd_ready_i`` allows. After the
partition's last word, its working settings follow the registers again.

``rd_ready_i`` is registered on both sides of the boundary. A word can still
arrive at the top up to 8 cycles after the top's ready register falls, and the
top's receive buffer keeps room for those words when it drops ready.

The top joins each two consecutive sum words of a record into a beat of four
samples and normalizes each sum ``s`` of a frame of ``N`` shots to

.. code-block:: none

   n = floor((32 * s + N) / (2 * N))

which is ``16 * s / N`` rounded half up, a signed 16-bit sample. The normalized
range is -32752 to +32752, so no saturation is needed. The two result words
become one result beat, sent unnormalized with ``rec_last_o`` set.

The record's 257 beats leave in order. Between channels the order is free: the
arbiter takes complete beats from the four partitions in turn, skipping a
partition that has none ready. Every beat carries its channel in
``rec_chan_o``. A frame is 16 x 257 = 4,112 beats, so with ``rec_ready_i``
held high it leaves in about 4,150 cycles from ``rd_start_i``, against the
8,192 allowed. The testbench reports ``FIGURE frame_cycles N``, counted from
the cycle in which the last sample of the frame's last record enters at the
west edge to the cycle in which the frame's last beat is accepted.

Stall counter (from release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``STALL_COUNT`` (0x015) counts the main-clock cycles in which ``rec_valid_o``
was high and ``rec_ready_i`` low, so that software can size the imaging
processor's input buffer from how long it holds the stream off. The stall is
formed in ``acq_readout`` beside the output register slice, from the slice's
valid and ``rec_ready_i``, and registered there, so that the ``rec_ready_i``
input path gains one short branch to one flop. The registered bit goes to
``acq_regbank`` as a flop-to-flop path with the whole period, is registered
again there and counted by a 16-bit counter that saturates at 0xFFFF. The
count therefore lags the port by two cycles. A write clears the counter; a
write in a cycle that counts a stall leaves 0 or 1, and the order is free, as
for ``FIRE_IGNORED``. A read has no side effect. The main reset clears the
stall registers and the counter.

Release 1.1 added these 18 registers and their logic to release 1.0 as a
functional change on the routed layout, and nothing else changed. From
release 2.0 on they are part of the RTL and are laid out with the rest.

Memory self-test (from release 3.0)
-----------------------------------

Scan reaches only the flops, so the sixteen SRAMs need a test of their own
for production. Each partition has one self-test controller, ``acq_mbist``
(``u_mbist``), placed with the setting logic at the east end, and one stage,
``acq_mbist_stage`` (``u_mbist_stage``), beside each SRAM in
``acq_channel``. The controller tests its four SRAMs in parallel through their
BIST ports, at speed on ``clk`` in ``func``. Software starts a test with a
write to ``MBIST`` (0x016) and reads the result there.

``A_BIST_EN`` selects the BIST port inside the macro, so the functional input
paths gain no mux. ``A_BIST_CLK`` is on the net of ``A_CLK`` (the same
``clk_i``), because the Liberty has no arc from ``A_BIST_CLK`` to ``A_DOUT``
and the datasheet gives the same timing on both ports, so the timed arc from
``A_CLK`` covers a BIST read. ``A_BIST_BM`` is all ones.

Algorithm
~~~~~~~~~

The test is March C-, run first on a solid background and then on a
checkerboard. Each element visits all 512 addresses in its order and does its
operations at each address in consecutive cycles. The two elements that may
run either way run upwards.

=======  ==========================  ==========
Element  Order                       Operations
=======  ==========================  ==========
M0       up (address 0 to 511)       w0
M1       up                          r0, w1
M2       up                          r1, w0
M3       down (address 511 to 0)     r0, w1
M4       down                        r1, w0
M5       up                          r0
=======  ==========================  ==========

That is 10 operations an address, 2 x 10 x 512 = 10,240 operations in all,
one in every cycle with no gap between elements or backgrounds. A test takes
10,245 cycles with its entry and exit, 85.4 us at 120 MHz.

Bit ``i`` of the word at address ``a`` is the data value ``d`` (0 or 1) on
the solid background, and ``d XOR i[0] XOR a[0]`` on the checkerboard:

=============  ====================  ====================
Background     ``d`` = 0 (even, odd  ``d`` = 1 (even, odd
               address)              address)
=============  ====================  ====================
solid          00000000, 00000000    FFFFFFFF, FFFFFFFF
checkerboard   AAAAAAAA, 55555555    55555555, AAAAAAAA
=============  ====================  ====================

Every read compares the whole word with the expected word. A difference sets
that SRAM's fail flag, which stays set until the next start or the main
reset.

Controller and stages
~~~~~~~~~~~~~~~~~~~~~

The controller sends the four stages a 15-bit command from its command
register: active, select, valid, write, the 9-bit address, the background and
the polarity. Each stage takes the command into the flops that drive the BIST
pins, so the command passes exactly one register stage between the
controller and the pins, and nothing 32 bits wide crosses the partition. The
stage expands the data itself: the even bits of ``A_BIST_DIN`` come from one
flop and the odd bits from another. It keeps the same two bits as the
expected word for two more cycles.

A BIST read in cycle ``t`` is taken by the channel's read data register
(``rdata_q`` in ``acq_accumulator``, beside ``A_DOUT``) at the end of cycle
``t + 1``, and compared in cycle ``t + 2``. The clock gate of that register
(``u_rdata_gate``) opens on a BIST read as on a functional one. The compare
sits in the stage, beside the read data register, so the SRAM's long
clock-to-output path is not lengthened.

The datasheet allows no operation in the cycle before and the cycle after a
change of ``A_BIST_EN``. The stage therefore holds the functional ``A_MEN``
low from one cycle before ``A_BIST_EN`` rises to one cycle after it falls,
and the controller leaves ``A_BIST_MEN`` low in the cycle before and the
cycle after each change. At the end of a test the BIST pins return to idle
(``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN`` low)
before the clock gates close.

The controller and each stage have a clock gate of their own (``u_mbist``'s
and ``u_mbist_stage``'s ``u_mbist_gate``). The controller's is open from the
start to the cycle in which ``done`` sets, and a stage's is open while the
command is active and one cycle more, in which the stage takes the idle
command. Like every gate whose registers have a reset, both are also open
during the main reset. Outside a test no self-test flop is clocked, so the power of the
workload does not change.

Every macro pin of the test comes from a flop of the stage
``u_chN.u_mbist_stage`` (or from ``clk_i`` and a tie), so hold repair and
placement can find them by name:

=================  ==========================================================
SRAM pin           Driver
=================  ==========================================================
``A_BIST_EN``      ``select_q``
``A_BIST_MEN``     ``enable_q``, gated low by ``scan_mode_i``
``A_BIST_WEN``     ``write_q``
``A_BIST_REN``     ``read_q``
``A_BIST_ADDR``    ``address_q[8:0]``
``A_BIST_DIN``     ``even_q`` (even bits) and ``odd_q`` (odd bits)
``A_MEN``          the accumulator's ``mem_en_q``, gated low by the stage's
                   ``guard_q`` and by ``scan_mode_i``
``A_BIST_CLK``     ``clk_i``, the net of ``A_CLK``
``A_BIST_BM``      all ones
=================  ==========================================================

Sequence
~~~~~~~~

A test starts only with a write of 1 to bit 0 of ``MBIST`` while ``ARM`` is
0, no frame is in progress (``SEQ_STATUS[2]`` is 0) and no test is running.
The register bank checks that in the cycle in which it takes the write, and
ignores the start otherwise. Counting from that cycle (cycle 0), with the
main clock at its full rate:

===========  ==================================================================
Cycle        Event
===========  ==================================================================
0            the register bank takes the write and checks the start condition
1            the bank's test flag sets; first cycle of the partition access
2            second cycle of the partition access, which carries the start
3            each partition decodes the start; the bank reports the write done
4            ``running`` 1 and ``done`` 0 in each controller
5            fail flags clear; every ``A_MEN`` is held low
6            ``A_BIST_EN`` rises on all sixteen SRAMs
7            first operation (w0 at address 0, solid background)
10,246       last operation (r0 at address 511, checkerboard)
10,247       ``A_BIST_MEN`` low, ``A_BIST_EN`` still 1
10,248       ``A_BIST_EN`` falls; the last read is compared; last cycle of
             ``running`` and of the test flag
10,249       ``done`` 1, ``running`` 0; ``A_MEN`` released; BIST pins idle and
             the gates closed
===========  ==================================================================

The write is acknowledged after cycle 3, so a read of ``MBIST`` that starts
after the acknowledge finds ``running`` set, and ``done`` is set at the
latest 10,249 main-clock cycles after the acknowledge. ``done`` stays set
until the next start or the main reset.

While the bank's test flag is set, ``acq_shotseq`` ignores ``fire_i`` and
counts it neither in ``FIRE_IGNORED`` nor in ``SHOT_COUNT``. A ``fire_i``
high at the pin in cycles 0 to 10,247 is therefore lost, and one in cycle
10,248 or later is handled as usual. ``ARM`` and the channel settings can be
read and written during a test, because the settings never touch the SRAMs.
A frame cannot start during a test, since every fire is ignored.

Start and results on the setting bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Start and results travel on the partitions' existing setting bus. All 64
addresses of a partition's setting bus are channel words, so the partition
word that carries the start and the results is told apart by its strobe
instead: ``cfg_en_i`` high in two consecutive cycles. A channel access
puts ``cfg_en_i`` high for one cycle only, because the register port takes
many cycles between two accesses, so no write to the channel range
(0x100 to 0x1FF) can reach the partition word. The first cycle of a
partition access is a channel read with ``cfg_we_i`` low, whose data the bank
drops. In the second cycle the partition takes the partition word:

================  =================================================================
Second cycle      Meaning
================  =================================================================
write, bit 0 = 1  start a test, ignored while the controller is running
write, bit 0 = 0  none
read              ``cfg_rdata_o`` three cycles later: [0] running, [1] done,
                  [5:2] fail flags of channels 0 to 3
================  =================================================================

The bank sends each ``MBIST`` access to all four partitions at once. For a
write, the second cycle is a write only when the start condition holds, and
a read otherwise. A read returns ``running`` as the OR of the four
partitions' bits, ``done`` as their AND, the sixteen fail flags in bits 31:16
(channel ``c`` in bit ``16 + c``, which is channel ``c mod 4`` of partition
``c div 4``), and their OR in bit 2. The partition samples the word in cycle
4 of a read counted like the table above, so a read at the register port
never sees the few cycles between the start and the first operation.

Reset and contents
~~~~~~~~~~~~~~~~~~

The main reset stops a test at once. The stages' flops clear asynchronously,
so every BIST pin goes low and ``A_MEN`` is released with them, and the
controller, the fail flags and the bank's test flag clear. ``MBIST`` then
reads 0. A word being written when the reset arrives may be corrupted.

After a test the accumulator's contents are undefined, and no frame can see
them: the first shot of a frame writes every word in place of its sum and
reads none, and the readout reads only the words of the frame.

Clocks
------

============  =============================================  ============================
Clock         Source                                         Period
============  =============================================  ============================
``clk``       PLL output ``u_pll/CLK`` in ``func``;          8.333 ns; 40 ns in ``shift``
              ``pll_ref_i`` through the bypass mux in        and ``capture``
              ``shift`` and ``capture``
``reg_clk``   ``reg_clk_i``                                  40 ns
``ref_clk``   ``pll_ref_i`` in ``func``                      50 ns
============  =============================================  ============================

``clk`` and ``reg_clk`` are asynchronous. The crossings between them are the
register port's request and acknowledge (two-flop synchronizers, with address,
write data and read data held stable and qualified by them), the lock and
main-reset status read on ``reg_clk``, the PLL reset bit into the main reset
synchronizer and the PLL lock. They keep the same bounds in ``capture``,
where the PLL is held in reset and a pattern pulses only one of the two
clocks. ``clk_adc_o`` and ``clk_pulser_o`` are ``clk`` taken after the bypass
mux.

Resets
------

============  ================================  =============================  ===========================
Reset         Source                            Clears                         Release
============  ================================  =============================  ===========================
main          ``rst_ni``, PLL lock low, or the  every ``clk`` register at      on ``clk``, after lock has
              PLL reset bit                     both levels, the stall         been high for 64 cycles
                                                counter (release 1.1) too
PLL control   ``rst_ni``                        PLL control and status         on ``reg_clk``
                                                registers
register      ``rst_reg_ni``                    request and acknowledge        on ``reg_clk``
port                                            state
PLL           ``rst_ni``, the PLL reset bit,    the PLL                        directly
              or ``scan_mode_i``
============  ================================  =============================  ===========================

The main reset is asserted at once by ``rst_ni`` or the PLL reset bit, and
within 3 cycles of lock falling. It is released on ``clk`` after the filtered
lock has been high for 64 consecutive cycles. The lock filter is cleared only
by its own sources, never by the main reset. Each partition retimes the main
reset by one flop near its pin.

The register port reset is synchronized in both directions. ``rst_reg_ni``
passes through a two-flop synchronizer on ``reg_clk``, and the request and
acknowledge state is cleared synchronously from its output. The request state
and with it the write enables of the ``reg_clk`` registers therefore change
only on a clock edge, and a write to the PLL control register is done whole
or not at all.

Resets clear only request, acknowledge and handshake state in the register
port. The address, write data, write enable and read-data holding registers
have no reset and load only while the handshake is idle. A reset of either
side in mid-transfer therefore either completes the transfer with the right
data or leaves it to be repeated after the reset, and never corrupts it.

Three details keep a stale acknowledge from answering a later request. Each
request carries a one-bit tag, and the acknowledge comes back on one of two
lines, one for each tag, each through its own synchronizer. The tag is cleared
only by the PLL control reset. The ``reg_clk`` side also drops its internal
request as soon as it has latched the acknowledge, so the main-clock side
cannot run an acknowledged request again after a main reset. Last, the
``reg_clk`` side notes a withdrawal (``reg_req_i`` low before the
acknowledge) in a flag, lets the access run to its end and then returns to
idle without an acknowledge. A new request is accepted only once the
previous access has ended, with ``reg_req_i`` low after its acknowledge or
at the end of a withdrawn one, and both acknowledge lines are low.

A port reset drops the internal request on the third ``reg_clk`` edge after
``rst_reg_ni`` falls. If that cuts a request to the main clock before its
acknowledge has come back, the main-clock side can still copy the holding
registers up to two of its edges after the request falls, 200 ns at 10 MHz.
The ``reg_clk`` side therefore accepts the next request, and loads the
holding registers, at the eighth ``reg_clk`` edge after the cut at the
earliest (320 ns at 25 MHz). No holding register then changes while it may
still be copied, and the main-clock side has seen the dropped request before
the next one rises. This holds for any main clock of 10 MHz or more, and
relies on each main reset lasting at least 64 cycles.

================  ==========================================================================
Reset             Minimum length
================  ==========================================================================
``rst_ni``        200 ns and 4 ``reg_clk`` periods, so that the PLL control registers take
                  their reset values on a ``reg_clk`` edge and the PLL sees its 100 ns
                  minimum reset
``rst_reg_ni``    4 ``reg_clk`` periods (160 ns): two synchronizer stages, one edge to
                  clear the request state and one of margin. The wait of eight edges
                  after a cut request counts on past the reset's end, so it needs no
                  longer reset
================  ==========================================================================

The main reset needs no minimum of its own, because it lasts at least until
the PLL has locked again and 64 cycles more. No port accepts a transfer while
the logic behind it is in reset: ``reg_ack_o`` stays low while the register
port is in reset, accesses to 0x000 to 0x00F wait while the PLL control reset
is asserted, an access to a main-clock register waits unacknowledged until the
main reset ends, and ``rec_valid_o`` is low during the main reset.

PLL dividers
~~~~~~~~~~~~

The divider fields of ``PLL_CTRL`` can be written only while the PLL reset
bit is already set, and a write that clears the bit leaves them unchanged. At
least one ``reg_clk`` period therefore lies between the last divider change
and the release. The divider registers take their reset values on ``reg_clk``
edges while the PLL control reset is asserted, after the PLL is already in
reset.

Revision (metal from release 2.1, base from release 3.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once masks exist for the base layers, a change of function can only be made
on the metal layers, and software must still be able to tell which version of
the logic it talks to. ``REVISION`` (0x003) therefore gives an 8-bit metal
revision that is itself wired in metal. It is 0x00 in release 2.1 and 0x01
in release 2.2.

Each bit comes from a pair of kit cells placed side by side, a tie-high
(``u_high``) and a tie-low (``u_low``), in the wrapper ``metal_revision``
(``u_regport.u_revision.g_bit[N]``). The bit's net is joined to one cell of
its pair, and the other cell drives a net of its own that nothing reads. A bit
is changed by moving that one wire on the metal layers from one cell to the
other, with nothing below Metal1 touched. Both cells carry a keep
attribute, because synthesis would remove the unloaded one, and the layout
must keep each pair intact and side by side, next to the local read
multiplexer in ``acq_regport``.

Release 2.2, the first metal-only change, joins bit 0 to its tie-high and
leaves bits 1 to 7 on their tie-lows, which gives 0x01. Bit 0's net is cut
and routed again on Metal1 to Metal3, and the output of its pair's tie-low is
left open.

The field is read on ``reg_clk`` like ``ID`` and ignores writes. It has no
flop, so no reset or scan chain reaches it.

Release 3.0 is a new base, made on every layer, so its metal revision starts
again at 0x00 with all eight bits on their tie-lows. To keep it from being
taken for release 2.1, ``REVISION`` gains a base revision in bits 15:8, a
constant in ``acq_regport``: 0x01 from release 3.0, 0 before. Release 3.0
therefore reads 0x0100. A later metal-only change on this base moves bits
7:0 and leaves bits 15:8 alone.

Modes
-----

The design has three modes: ``func``, ``shift`` and, from release 3.0,
``capture``. In ``shift``,
``scan_mode_i`` and ``scan_en_i`` are high, the PLL is held in reset, the
bypass mux gives ``clk`` from ``pll_ref_i`` at 25 MHz, the reset synchronizers
and the partitions' reset retiming flops are bypassed, and the clock gates are
opened by their test pins. The lock and PLL reset bit terms of the main reset
are masked by ``scan_mode_i``, so the main reset follows ``rst_ni`` and the
register port reset follows ``rst_reg_ni``. Both pins are held high during
shift. The bypass mux is a plain mux cell, and ``scan_mode_i`` changes only
with the clocks stopped.

Chains 0 to 7 shift on ``clk``. Chain ``k`` starts on the top's scan input
register ``scan_head_q[k]``, which the RTL puts between ``scan_in_i[k]`` and
the partition's chain input, runs through chain ``k % 2`` of partition
``k / 2`` and ends with the top flops placed beside that partition. The
partition's scan inputs thus have the same driver in the RTL and the
netlist, and the scan input port ends at a register on the top's own tree.
In ``func`` the head registers still sample ``scan_in_i[7:0]``, which should
be held static there. Chain 8 holds the ``reg_clk`` flops and shifts on
``reg_clk_i`` at 25 MHz, so no chain mixes clocks. Every chain, at both
levels, ends on a flop with a reset, because its last flop drives the scan
output in ``func`` as well. Each ``scan_out_o`` bit is therefore known once
the resets end.

In ``capture``, ``scan_mode_i`` is high and ``scan_en_i`` low. As in
``shift``, the PLL is held in reset, ``clk`` comes from ``pll_ref_i`` through
the bypass mux at 25 MHz and ``reg_clk`` runs at 25 MHz, and the reset
synchronizers and retiming flops are bypassed. The clock gates follow their
enables, as in ``func``. A pattern is loaded in ``shift``, then pulses exactly
one of ``clk`` and ``reg_clk`` once, or ``rst_ni`` with both clocks stopped,
and is unloaded in ``shift``. The ``rst_ni`` pulse tests the flops'
asynchronous reset pins, which no clock pulse can reach. ``rst_reg_ni``
reaches no asynchronous reset pin. In scan mode it resets the register
port's handshake synchronously, so a pattern that tests it holds it low
across one ``reg_clk`` pulse.

While ``scan_mode_i`` is high, each self-test stage holds both memory
enables of its SRAM (``A_MEN`` and ``A_BIST_MEN``) low, so neither shift nor
capture operates a memory, and ``A_BIST_EN``, which comes from a chain flop,
never changes under an operation. The SRAM outputs are then unknown to the
patterns.

Power
-----

Most of the power goes into clock pins: at the typical corner a flop's clock
pin costs about 5 uW at 120 MHz whether or not the flop takes a new value.
Registers that load in a small share of cycles therefore sit behind clock
gates (``clock_gate``, test enable on ``scan_en_i``) and have no hold mux.
A gate opens in the cycles in which its registers load and, where those
registers have a reset (every gate but those of the register port's holding,
copy and read-data registers), also while the main reset is asserted, so
that they clear on a clock edge in a simulation that starts with the reset
already low. Registers that load on every valid sample or in every cycle keep
the plain clock.

=====================  ======================================  ==========================  =====
Unit                   Registers                               Gate opens                  Share
=====================  ======================================  ==========================  =====
``acq_pretrig_line``   ring rows, 12 bits each, 32 a channel   a valid sample to the row   2%
``acq_iface_gate``     interface result and frame miss         decision                    0.05%
``acq_meas_gate``      peak and time of flight, gates A and B  clear or a larger peak      0.03%
``acq_accumulator``    low sample of the pair                  even sample                 26%
``acq_accumulator``    pending word and pair                   pair complete               26%
``acq_accumulator``    issue and add stages                    odd cycle                   49%
``acq_accumulator``    SRAM write data                         even cycle, no readout      48%
``acq_accumulator``    read data register                      cycle after a read          26%
``acq_quad_ctrl``      setting read-back                       setting read                0%
``acq_quad_ctrl``      readout word, channel and last          word leaves                 6.4%
``acq_quad_ctrl``      readout word and channel counters       word issued                 6.4%
``acq_chan_settings``  working copies                          write pending, no frame     0.03%
``acq_readout``        normalizer ranks and their tags         a valid beat moves in       12.9%
``acq_readout``        arbiter stage, spare slice              a beat is granted, pushed   12.9%
``acq_readout``        beat counts, one gate a partition       word taken from the buffer  3.2%
``acq_regbank``        channel read data                       channel read                0%
``acq_shotseq``        fire-ignored, shot and frame counters   count or clear              0.05%
``acq_regbank``        memory self-test flag and its counter   start or test running       0%
``acq_mbist``          self-test controller                    start or test running       0%
``acq_mbist_stage``    BIST pin, expected and fail flops       command active, one more    0%
=====================  ======================================  ==========================  =====

The share is that of the workload run (``+test=workload``). The readout's
normalizer ranks used to load whenever the output slice had room (98% of
cycles), which wrote the same value again in a stage that held no beat; they
now load only when a valid beat moves in. The channel settings' working
copies used to follow the registers in every cycle without a frame (18%) and
now load only after a register write, which gives them the same values.
After a scan test the main reset must be asserted before functional
operation, as after power-up, so that the copies equal their registers
again.

Release 2.0 brought the top's power from 161.1 mW to the figure in the README
with these gates, the ring of the pre-trigger line and the idle first-shot
read slot (run record *Release 2.0: power recovery*).

Size
----

The sizing parameter is ``PRETRIG_DEPTH``, planned at 24 and accepted from 16
to 32. It is set within that range to come nearest 18,000 cells a partition
at the first synthesis, and nothing else is added or removed to reach a size.

=========================  ==============  =========
Level                      Depth           Cells
=========================  ==============  =========
``acq_quad``               24              16,465
``acq_quad``               32              17,165
``acq_top``, own logic     --              10,950
=========================  ==============  =========

The depth is set to 32, the value nearest 18,000 in the accepted range. The
partition stays 835 cells under the estimate because each channel came to
about 3,600 cells against the 4,100 planned, and no logic is added to close
the gap. The counts include the four SRAMs and every kept register, before
scan insertion.

Release 3.0's memory self-test adds 532 cells (118 flops) to the partition
at synthesis, 16,534 cells against release 2.2's 16,002, and 216 cells (35
flops, the frame abandoned flag included) to the top's own logic, 9,555
against 9,339, in each release's own synthesis run.

Floorplan
---------

The data flow is west to east, and the floorplan follows it. The four
partitions stand in one column against the west edge of the die, ``u_quad0``
at the south, with channels of at most 60 um between them. Each partition's
sample pins face the die's own west pins at the same height, so the 193-bit
sample bus splits into four short hops through the top input registers,
which stand in a west margin 35 um wide. ``adc_valid_i`` enters at mid-edge
and is registered once for each partition. The top's own logic stands in a
column 190 um wide along the east side: the register port, register bank and
sequencer at the north end under their pins, and the readout at mid-height
beside the record stream pins. The PLL sits in the south-west corner beside
``pll_ref_i`` with its 20 um cell-free ring, in a south strip 240 um tall that
also holds the clock root, the clock outputs and the scan pins.

Every signal pin of both levels keeps the edge and the order along it that
release 1.1 gave it, so that the routes of a chip around the block keep
their order too. The pin tables ``flow/quad/pins.tsv`` and
``flow/top/pins.tsv`` hold release 1.1's places, on its outlines of
1,935 x 768 um and 2,195 x 3,512 um. On another outline the floorplans move
each pin with its edge: a pin in the east half of the table's outline moves
with the east edge, and one in the north half with the north edge. The top's
sample pins move with their partition instead, so that each group of 48
stays level with its partition's sample pins. The floorplan stops if a pin
would pass its neighbour or leave the outline. The own check pins-kept holds
a layout to the tables, pin for pin on the tables' outline and by edge,
layer, size and order along each edge on any other. It is seen to fail on
two pins swapped on a grown die (pins-kept-outline-case). A chip built
around release 2.2 therefore finds every pin of release 3.0 on the same edge
and in the same order, but moved with the larger outline (section Pin list
of *Acquisition front end: integration notes*).

Partition
~~~~~~~~~

The four SRAMs (416.64 x 191.34 um each) stand in a row along the north core
edge, unrotated and 10 um apart, so that their pins face south into the
logic. The row is 4 x 416.64 + 3 x 10 = 1,696.6 um long, which sets the
partition's least width. Channel ``c``'s logic lies under SRAM ``c``, with the
accumulator band just below the SRAM pins and the front end, pre-trigger line
and gates below that. Setting, shot and readout logic lies at the east end
beside the east pins.

The memory self-test follows the same plan. The controller ``u_mbist`` and
its clock gate stand with the setting logic in the east end, the last 200 um
of the core. Placement moves them there, at least 10 um inside its west
boundary, in the order that global placement gave them, and holds them while
the rest is placed again after scan stitching. Each channel's stage
``u_chN.u_mbist_stage`` is held in a band 40 um deep below its SRAM's BIST
pins and within the SRAM's width, so that the wires to the BIST pins stay
short. The floorplan check fails a controller cell west of the east end and
a stage cell more than 50 um (x plus y) from its SRAM's nearest BIST pin,
and it is seen to fail on a stage moved away (quad-floorplan-check-stage-case).
The BIST pins are timed like the functional ones (see Clock tree), so hold
repair pads them in the same way, and the layout's stage reports give the
hold at the two sets of pins apart at both corners. In the first layout at
the outline below, the worst hold at the BIST pins was +0.304 ns at the slow
corner and +0.110 ns at the fast one, against +0.226 and +0.086 ns at the
functional pins.

The outline is set for 52% utilization (standard cells and SRAMs over the
core, within two points) from the routed cell area of a first full pass,
because scan, the clock tree and timing repair add 25 to 35% to the
synthesized area. Release 1.1 set 1,935 x 768 um that way from a trial
outline. Release 3.0's memory self-test adds 532 cells at synthesis (see
Size), and more with scan and the hold repair at the BIST pins, so the
partition no longer fits that outline at 52%. Its outline was therefore fixed
again at release 3.0's RTL freeze (commit ``367329a``). The first full pass of release 3.0, in release
2.2's outline, routed 22,067 standard cells of 468,906 um2 (fill excluded)
beside the SRAMs' 318,880 um2, which is 54.42% of its 1,447,512 um2 core and
above the band. For 52% the core must be

.. code-block:: none

   core = (468,906 + 318,880) / 0.52 = 787,786 / 0.52 = 1,514,973 um2

The core is a whole number of 0.48 um sites by 3.78 um rows inside a 5 um
margin, and the partition only grows. ``make quad-outline``
(``flow/common/outline.tcl``) grows the width one site at a time, takes for
each width the fewest rows that give 52% (never fewer than today's), and
keeps the pair whose die comes nearest 1.60:1, the middle of the 1.55 to
1.65 that the die may take. Growing in one direction alone puts the die
outside that range:

===========  ===================  ===========  ===============  =====
Growth       Partition (um)       Utilization  Die (um)         Ratio
===========  ===================  ===========  ===============  =====
none         1,935 x 768          54.42%       2,195 x 3,512    1.600
width only   2,024.36 x 768       52.00%       2,285 x 3,512    1.537
height only  1,935 x 802.58       51.82%       2,195 x 3,650    1.663
both         1,975.32 x 783.68    52.00%       2,236 x 3,574    1.598
===========  ===================  ===========  ===============  =====

The partition is therefore 1,975.32 x 783.68 um (1,548,019 um2), with a core
of 4,093 sites by 204 rows, 1,964.64 x 771.12 um. It is 40.32 um wider and
15.68 um taller than before, and the extra width lies at the east end,
beside the east pins, where the setting, shot, readout and self-test logic
stands. The first layout at this outline routed 21,976 standard cells of
468,743 um2, 51.99% of the new core.

Die
~~~

The die follows from the partition's outline. Across, the partition column
starts on the 0.48 um grid that keeps the partition's pins on the top's
tracks, and the sum is rounded to the micron. Up, each partition's origin
lies on the 0.42 um grid, and each channel is the largest that keeps it
within 60 um.

=========  ==================================================  ==========
Direction  Parts                                               Size (um)
=========  ==================================================  ==========
width      west margin and gap 55.2 (35 and 20 on the grid),   2,236
           partition 1,975.32, gap 15, east column 190
height     south strip 240.24, four partitions 4 x 783.68,     3,574
           three channels 3 x 59.68, north margin 20
=========  ==================================================  ==========

The die is 2,236 x 3,574 um, 1:1.60 (1.598), or 7.991 mm2. The partitions'
origins are at x = 55.2 um and y = 240.24, 1,083.6, 1,926.96 and
2,770.32 um. Both outlines stay under the ceilings that sign-off holds
them to, 1,600,000 um2 for the partition and 8,200,000 um2 for the die.

Clock tree
----------

The root is the bypass mux beside the PLL. A trunk runs east along the south
strip on Metal5 and north up the east column on TopMetal1, with a tap at each
partition's ``clk_i`` (mid-height of its east edge) and at the top column's
local trees. A second spine runs north in the west margin for the input
registers.

=====================================  ===========  ===========
Segment                                Budget (ns)  Limit (ns)
=====================================  ===========  ===========
``u_pll/CLK`` to a partition's pin     2.4
inside a partition                     1.8
insertion delay, total                 4.2          5.1
skew                                   0.4          0.8
=====================================  ===========  ===========

Near partitions are padded to match far ones. Each SRAM's clock pin arrives
no later than its read data register's clock. It is taken one buffer further
up the tree, 0.1 to 0.3 ns earlier, which gives the read path that much more
time. A lead of 0.3 to 0.5 ns would also cover more of the SRAM's input hold
(up to 0.96 ns at the slow corner), but the skew limit counts the SRAM clock
pins with the flops. At 0.4 ns they stood at the early end of the whole tree
and took the flat skew to 0.85 ns, so hold repair pads the SRAM inputs
instead. From release 3.0 the SRAM's ``A_BIST_CLK``, which is on the net of
``A_CLK`` in the RTL, moves up the tree with it, so that the BIST pins are
timed from the same edge as the functional ones and their hold is repaired
in the same way. The clock tree stage stops if an SRAM's BIST pins switch
while its ``A_BIST_CLK`` is on no clock, because their hold would then go
untimed. The clock outputs are taken after the bypass mux, and the
integration notes give the insertion delay that the ADC capture and pulser
trees balance to.

Power grid
----------

Partitions use Metal1 rails, Metal5 straps that cross the SRAMs' Metal4
supply pins, and TopMetal1 straps that are the partition's supply pins. The
top adds TopMetal2 straps over the whole die except the PLL, joined to the
partitions' TopMetal1 and to its own TopMetal1 grid. In the top's own rows the
Metal1 rails join the TopMetal1 straps through via stacks. Metal5 runs in the
same direction as the rails in this kit, so Metal5 straps would add nothing
there and are used only over the SRAMs. AVDD and AVSS
run from their south-edge pins to the PLL's TopMetal2 pins. TopMetal2 lines
keep 5 um apart where either is wider than 5 um and they run side by side for
over 50 um, straps and rings included. No other net crosses the PLL.

The static IR-drop limit of 2% is shared out as 1% in the partition and 1% at
the top on VDD and VSS, because the drops of the two levels add. AVDD is held
to 1% at the top.

Spare cells
-----------

From release 2.1 both levels carry spare cells, so that a later change of
function can be made on the metal layers alone. They stand in groups of 16
cells in four abutting rows, 20.64 um wide and 15.12 um tall, of 270 um2 of
cells:

=====================  ======  ==========================================================
Cell                   Count   Kit cell
=====================  ======  ==========================================================
scan flop with reset   2       ``sg13g2_sdfrbpq_1``
NAND2, NOR2, inverter  2 each  ``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_inv_2``
AOI21, MUX2, XOR2      1 each  ``sg13g2_a21oi_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
buffer                 1       ``sg13g2_buf_4``
tie-low                4       ``sg13g2_tielo``
=====================  ======  ==========================================================

Each of a group's 27 inputs is tied to one of its own four tie-low cells,
eight at most on one tie, so the flops sit in reset and nothing in the group
switches. Every output is left open. The flops' clock pins join an ungated
clock net before the tree is built, so the tree builder balances them like
any register and a used spare flop needs no new clock wiring. They are in no
scan chain, and the chains keep their count, ends and lengths. A group's
cells are fixed, and its gates, ties and tie nets are kept from repair. The
flops carry no such mark, because the tree builder must connect them.

The groups are built after global placement (``flow/common/spares.tcl``),
each at the free site nearest its target point. A free site lies on the
rows, clear of the macros and their halos, of every placement blockage (the
PLL's ring, the channels and the plain areas among them), of the fences and
of the TopMetal1 straps. Every register must lie within 300 um of a group on
its own clock, measured from the register's origin to the group's nearest
cell along x plus y.

=============  ======  ============================================================  ===========
Level          Groups  Targets                                                       Clock
=============  ======  ============================================================  ===========
``acq_quad``   12      two rows of six over the logic below the SRAMs, from the      ``clk_i``
                       west edge to the port registers at the east end
``acq_top``    17      the east column, one for every 200 um of the core's height,   ``clk``
                       spread evenly (about 210 um apart in release 3.0)
``acq_top``    4       the west margin, just above each partition's input band       ``clk``
``acq_top``    2       beside the PLL control fence, in the clock logic              ``clk``,
                                                                                     ``reg_clk``
``acq_top``    1       the median of the register port's ``reg_clk`` registers in    ``reg_clk``
                       the north end
=============  ======  ============================================================  ===========

The revision pairs (section Metal revision (from release 2.1)) are kept out
of the top's tie cell rebuild and fixed after global placement in two rows
of four abutting pairs, beside the loads of their bits.

The partition's groups take 3,244 um2, or 0.22% of its core. Three rows of
four groups left registers between the columns 306 um from the nearest group
on release 2.0's placement, so the partition has two rows of six. The top's
west margin is 30 um of rows with a TopMetal1 strap at x = 17.9 um, and a
spare flop (16.8 um) fits on neither side of it, so the west margin groups
stand across that strap, the only groups that do.

Use in a metal change
~~~~~~~~~~~~~~~~~~~~~

A metal-only change takes the group nearest the logic that it changes, on
that logic's clock. The spare inputs that it needs leave their tie-lows for
the function's nets, and the outputs that it needs are joined. A net that
only gains a pin keeps its whole wiring and gets a stub on Metal1 to Metal3
from the new pin to one of its own shapes. A net is cut and routed again only
where all of its wiring lies on Metal1 to Metal3, and the layout stage stops
on any other. A used flop's reset and scan enable join buffers that already
serve flops nearby and drive fewer than 8 loads, and the flop is stitched
between two consecutive flops of the chain that passes nearest on its clock,
so that chain grows by one. Its clock pin is already on an ungated leaf, and
the tree is not touched.

Freeing a spare's input cuts its tie net, so every tie net must lie on
Metal1 to Metal3 alone for every cell to be usable. In release 2.1's top it
did not: the first tie-low of a group (``tie_0``, net ``spare_NN_low_0``),
which holds the inputs of ``flop_0``, ``inv_0`` and ``buf``, stood three rows
below the buffer, and its wiring had a Metal4 segment and two Via3 in 21 of
the 24 groups. Release 2.2 could therefore not use those three cells there.

From release 3.0 every tie net of the spare groups and of the revision
pairs is kept on Metal1 to Metal3, so every cell of every group can be used
in a change on those layers. Each tie-low stands in its loads' row or the
next one (``flop_0``, ``inv_0`` and ``tie_0`` in the bottom row and ``buf``
just above), and the router holds those nets to Metal2 and Metal3, with
Metal1 for pin access. The spare check's tie wiring item fails on any tie or
revision-pair net of a routed layout with wiring on Via3 or above, and it is
seen to fail on a tie net raised to Metal4 (top-spare-check-wiring-case).
Release 2.1's top fails it on 23 nets.

Release 2.2 is the example. It uses ``spare_16`` on ``clk``, at the north end
of the east column, 123 um from the sequencer's state register. ``flop_1``
holds the frame abandoned flag, and three gates make its next state.
``mux`` gives the flag AND NOT ``arm_i``, with its ``A1`` left on its
tie-low, because ``inv_0`` was out of reach and ``inv_1`` drives the flop's D.
``aoi`` decodes the release state from the two state bits and gives the
inverse of release OR that term, and ``inv_1`` inverts it into the flop. For
the read, ``nand_0`` takes the flag and the 0x012 select of the read
multiplexer, ``nor_1`` (its ``B`` on its tie-low) inverts the bit's old read
term, and ``nand_1`` joins the two and drives the buffer into
``u_regport.rdata_hold_q[3]``. The flop is stitched into chain 7 between
``u_shotseq.shot_count_q[9]`` and ``u_shotseq.shot_count_q[11]``, which
grows from 2,694 to 2,695 flops.

Boundary budgets
----------------

==============================================  ========================================
Path                                            Budget
==============================================  ========================================
``adc_data_i``, ``adc_valid_i`` at the top      3.3 ns input delay
partition ``smp_data_i``, ``smp_valid_i``       2.5 ns input delay
``fire_i``                                      3.75 ns input delay
``rec_*`` outputs, ``rec_ready_i``              4.2 ns output and input delay
register port                                   16 ns each way on ``reg_clk``
partition east ports                            5.0 ns each way
scan ports in ``shift`` and ``capture``,         16 ns each way
both levels
top scan ports in ``func``                      3.3 ns on ``clk``, 16 ns on ``reg_clk``
partition scan ports in ``func``                5.0 ns each way
top functional and register ports in            16 ns each way
``capture``
partition sample and east ports in              as in ``func``
``capture``
top ``rst_ni`` in ``capture``                   16 ns input delay on ``clk`` and on
                                                ``reg_clk``
top ``rst_reg_ni`` in ``capture``               16 ns input delay on ``reg_clk``
partition ``rst_ni`` in ``capture``             24 ns input delay
crossings and asynchronous inputs               ``set_max_delay`` of at most 8.333 ns
==============================================  ========================================

The partition's sample budget is the top input register's clock-to-output and
the short hop from the west margin. The east-port budget allows a top flop and
up to 2.6 mm of buffered wire, the distance from ``u_quad0`` to the register
bank. In ``shift`` the tester keeps 16 ns of the 40 ns scan clock period each
way, and the rest covers the top's first and last chain flops with their wire
to the south scan pins, up to about 2.8 mm to ``u_quad3`` (about 2.5 ns at the
slow corner). The top's scan ports keep the same share of the period in
``func`` (16 of 40 is 3.3 ns at 120 MHz), because the scan input registers
sample ``scan_in_i[7:0]`` there too. The scan enable cuts the partition's
chain paths in ``func``, so its scan ports there keep the east ports' budget
only to stay constrained. In ``capture`` the tester drives and strobes every
top port, so each keeps the 16 ns of ``shift``. The partition's sample and
east ports face the top's flops on the same clock and keep their functional
budgets, which the 40 ns period meets easily. A reset pattern pulses the
top's ``rst_ni`` with the clocks stopped, and scan mode takes it through the
reset mux to the partitions, bypassing the synchronizers. The partition's
``rst_ni`` therefore gets the tester's 16 ns plus about 8 ns for the top's
buffered path from the north pin at the slow corner. Recovery and removal
are timed at every flop that ``rst_ni`` clears. ``rst_reg_ni`` reaches no
asynchronous reset pin and is timed with setup and hold, because in scan
mode it resets the register port's handshake synchronously. Port budgets
count from the mean clock arrival at the registers, and
minimum input and output delays are 0 ns. Setup is checked at the slow
corner (1.08 V, 125 C) with 5% OCV and 250 ps of uncertainty, hold at the
slow and fast corners with 50 ps.
