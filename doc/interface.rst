Acquisition front end: interface
================================

This page gives every port and register of the acquisition front end, and
what happens where two requests meet on one address or resource. The
arithmetic, the pipeline and the reset rules behind them are in the
specification (*Acquisition front end: specification*).

Top-level ports
---------------

The supplies VDD and VSS are TopMetal2 straps, and AVDD and AVSS are TopMetal2
pins at the south edge. All inputs except the clocks and resets are sampled on
the rising edge of the clock named in the last column.

=====  ==================  ====  =====  =========  =============================================
Edge   Port                Dir   Width  Clock      Use
=====  ==================  ====  =====  =========  =============================================
West   ``adc_data_i``      in    192    clk        channel ``c`` in bits ``12c+11:12c``
West   ``adc_valid_i``     in    1      clk        all sixteen samples are valid
East   ``rec_data_o``      out   64     clk        beat data, sample 0 in bits 15:0
East   ``rec_valid_o``     out   1      clk        beat valid
East   ``rec_last_o``      out   1      clk        result beat, the last of a record
East   ``rec_chan_o``      out   4      clk        channel of the beat
East   ``rec_ready_i``     in    1      clk        receiver ready
North  ``fire_i``          in    1      clk        one-cycle fire strobe
North  ``rst_ni``          in    1      async      system reset, active low
North  ``rst_reg_ni``      in    1      async      register port reset, active low
North  ``reg_clk_i``       in    1      --         register port clock, 25 MHz
North  ``reg_req_i``       in    1      reg_clk    four-phase request
North  ``reg_we_i``        in    1      reg_clk    write
North  ``reg_addr_i``      in    10     reg_clk    word address
North  ``reg_wdata_i``     in    32     reg_clk    write data
North  ``reg_ack_o``       out   1      reg_clk    acknowledge
North  ``reg_rdata_o``     out   32     reg_clk    read data, valid while ``reg_ack_o`` is high
South  ``pll_ref_i``       in    1      --         20 MHz PLL reference; scan clock in ``shift``
South  ``clk_adc_o``       out   1      --         sample clock to the ADC capture block
South  ``clk_pulser_o``    out   1      --         sample clock to the pulser
South  ``scan_mode_i``     in    1      static     test mode
South  ``scan_en_i``       in    1      static     shift enable
South  ``scan_in_i``       in    9      clk/reg    chains 0 to 7 on ``clk``, chain 8 on ``reg_clk``
South  ``scan_out_o``      out   9      clk/reg    chain outputs
=====  ==================  ====  =====  =========  =============================================

Record stream
~~~~~~~~~~~~~

A beat is transferred in a cycle in which ``rec_valid_o`` and ``rec_ready_i``
are both high. While ``rec_valid_o`` is high and the beat is not accepted,
``rec_valid_o``, ``rec_data_o``, ``rec_last_o`` and ``rec_chan_o`` hold, until
the main reset. ``rec_valid_o`` is low during the main reset. ``rec_ready_i``
may be held low for any time, and the readout then waits.

Each record is 256 sample beats and one result beat. Sample beat ``b`` of
channel ``c`` holds normalized samples ``4b`` to ``4b + 3`` of the record, the
first in bits 15:0. The result beat has ``rec_last_o`` set and holds:

=======  ========================================================================
Bits     Field
=======  ========================================================================
10:0     gate A peak magnitude
20:11    gate A time of flight, in samples from the interface
21       gate A empty (no record sample in the gate; peak and time are 0)
32:22    gate B peak magnitude
42:33    gate B time of flight
43       gate B empty
44       interface missed in at least one shot of the frame
45       tracking off
53:46    frame number, counted from 0 after the main reset, modulo 256
63:54    sample beats of this record sent before the result beat (256 when whole)
=======  ========================================================================

Within a channel the beats leave in order. Between channels the order is
free, and the receiver sorts beats by ``rec_chan_o``.

Register port
~~~~~~~~~~~~~

The port uses a four-phase handshake on ``reg_clk``. The controller raises
``reg_req_i`` with ``reg_we_i``, ``reg_addr_i`` and, for a write,
``reg_wdata_i``, and holds them until ``reg_ack_o`` is high. It then lowers
``reg_req_i``, and the port lowers ``reg_ack_o``. A new request may start once
``reg_ack_o`` is low. For a read, ``reg_rdata_o`` is valid while ``reg_ack_o``
is high. During the acknowledge of a write, ``reg_rdata_o`` is undefined.
Every address is acknowledged. Unlisted addresses read 0 and ignore writes:
0x004 to 0x00F answer on ``reg_clk``, and 0x017 to 0x0FF and 0x200 to 0x3FF
on the main clock, so they wait for the main reset like the other main-clock
registers. In release 1.0, which has no ``STALL_COUNT``, 0x015 is unlisted
too and reads 0. Releases before 2.1 have no ``REVISION``, and 0x003 reads 0
there as well. Releases before 3.0 have no ``MBIST``, and 0x016 reads 0
there.

A controller that lowers ``reg_req_i`` before the acknowledge withdraws the
access. It then ends without an acknowledge, and a write may still have been
done, whole. The next request is accepted once the withdrawn access has
ended. While ``rst_reg_ni`` is low, ``reg_ack_o`` is low from the third
``reg_clk`` edge on, because the port reset is synchronized.

An access is acknowledged only once the logic behind its address is out of
reset. From then on it is acknowledged within 2 ``reg_clk`` edges (0x000 to
0x00F), or within 5 ``reg_clk`` edges and 12 main-clock cycles (0x010 and
above), which allows one more edge on each side for a synchronizer that
settles late. A request raised at once after the acknowledge of an access to
0x010 and above has fallen can wait 2 more ``reg_clk`` edges and 4 more
main-clock cycles, while that access's acknowledge clears. An access to 0x000 to 0x00F waits while the PLL control reset is
asserted. An access to 0x010 and above waits while the main reset is
asserted, which may be long (the PLL relocking), or forever while the PLL
reset bit is set. Software therefore reads ``STATUS`` first. A waiting request
is cleared by ``rst_reg_ni``.

Registers
---------

All registers are 32 bits on the port. Reset values are given in hexadecimal.
Bits not listed read 0.

Register clock domain (0x000 to 0x00F)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These registers run on ``reg_clk`` and answer without the main clock, so the
PLL can be set up and watched before ``clk`` runs. Their reset is the PLL
control reset (``rst_ni``).

=======  ============  ====  =========  ===============================================================
Address  Name          Type  Reset      Fields
=======  ============  ====  =========  ===============================================================
0x000    ``ID``        RO    41435131   identity
0x001    ``PLL_CTRL``  RW    00000028   [0] ``RST`` PLL reset bit; [2:1] ``DIVR``; [9:3] ``DIVF``;
                                        [11:10] ``DIVQ``
0x002    ``STATUS``    RO    --         [0] PLL lock; [1] main reset asserted
0x003    ``REVISION``  RO    00000100   [7:0] metal revision, 0x00 in releases 2.1 and 3.0, 0x01
                                        in release 2.2; [15:8] base revision, 0x01 from release
                                        3.0 (0 before)
=======  ============  ====  =========  ===============================================================

The PLL output is ``f_ref * (DIVF + 1) / ((DIVR + 1) * 2^DIVQ)``. The reset
value (``DIVR`` 0, ``DIVF`` 5, ``DIVQ`` 0) gives 120 MHz from 20 MHz. The main
clock must be at least 10 MHz, which the register port's crossing needs (see
the specification's section on resets). The divider fields take the written
value only while ``RST`` is already 1 and the write keeps it 1. A write that
clears ``RST`` leaves the dividers unchanged, and a write while ``RST`` is 0
changes only ``RST``. Setting ``RST`` holds the PLL and the main clock domain
in reset.

``REVISION`` tells software which metal revision of the layout it is talking
to. Its value is wired in the metal layers, so no reset or write changes it,
and the reset column gives the value of release 3.0. Each change made on the
metal layers alone sets a new metal revision, and each new base a new base
revision, with the metal revision back at 0x00.

Top registers (0x010 to 0x0FF, main clock)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ================  ====  ======  =====================================================================
Address  Name              Type  Reset   Fields
=======  ================  ====  ======  =====================================================================
0x010    ``CTRL``          RW    0       [0] ``ARM``: fires start shots
0x011    ``SHOTS``         RW    0       [3:0] shots per frame minus 1
0x012    ``SEQ_STATUS``    RO    0       [0] shot running; [1] readout running; [2] frame in progress;
                                         [3] frame abandoned, set when a frame is given up because
                                         ``ARM`` is clear, held until ``ARM`` is 1 (from release 2.2);
                                         [7:4] shots completed in the frame, modulo 16;
                                         [15:8] frame number
0x013    ``FIRE_IGNORED``  RC    0       [15:0] fires ignored while ``ARM`` was set, saturating;
                                         a write clears it
0x014    ``SHOT_COUNT``    RC    0       [15:0] shots started, saturating; a write clears it
0x015    ``STALL_COUNT``   RC    0       [15:0] main-clock cycles in which ``rec_valid_o`` was high and
                                         ``rec_ready_i`` low, saturating at 0xFFFF; a write clears it
                                         (from release 1.1)
0x016    ``MBIST``         RW    0       memory self-test (from release 3.0). Write: [0] 1 starts a test.
                                         Read: [0] running; [1] done; [2] any fail; [31:16] fail of
                                         channel ``c``'s SRAM in bit ``16 + c``
=======  ================  ====  ======  =====================================================================

No register has a read side effect. The main reset clears ``STALL_COUNT``.
Its count lags the port by two cycles, which an access through the register
port, many cycles long, cannot observe but at a clear.

A write to ``MBIST`` starts a test only with bit 0 set, while ``ARM`` is 0,
no frame is in progress (``SEQ_STATUS[2]`` 0) and no test is running. Any
other write is acknowledged and does nothing. A start clears ``done`` and
every fail flag. ``running`` is 1 from before the write's acknowledge, for
10,245 main-clock cycles, and ``done`` is set 10,249 cycles after the
register bank took the write, so at most 10,249 cycles after the
acknowledge. ``done``, ``any fail`` and the fail flags then hold until the
next start or the main reset. A fail flag set during a test reads 1 at
once. While a test runs, every ``fire_i`` is ignored and not counted. The
specification's section on the memory self-test gives the algorithm and the
cycle-by-cycle sequence.

Channel registers (0x100 + 16c, main clock)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Channel ``c`` (0 to 15) has sixteen words from ``0x100 + 16c``. Channel ``c``
is channel ``c mod 4`` of partition ``c div 4``. Settings are 16 bits wide on
the partition's setting bus, and read back as written in the listed fields.

======  ===============  ====  =====  ================================================================
Offset  Name             Type  Reset  Fields
======  ===============  ====  =====  ================================================================
0       ``CH_CTRL``      RW    0081   [0] ``TRACK`` interface tracking on; [7:4] ``DC_SHIFT`` k
1       ``GAIN``         RW    0100   [11:0] gain, 8 fraction bits
2       ``THRESH``       RW    0200   [10:0] interface threshold, magnitude
3       ``WIN_START``    RW    0000   [11:0] interface window start, position
4       ``WIN_WIDTH``    RW    0400   [11:0] interface window width, 0 is off
5       ``REC_START``    RW    0000   [11:0] record start with tracking off, position
6       ``GA_START``     RW    0000   [9:0] gate A start, offset from the interface
7       ``GA_WIDTH``     RW    0000   [9:0] gate A width, 0 is off
8       ``GB_START``     RW    0000   [9:0] gate B start
9       ``GB_WIDTH``     RW    0000   [9:0] gate B width, 0 is off
10      ``IFACE``        RO    0000   [13:0] interface position of the last shot; [15] its miss flag
======  ===============  ====  =====  ================================================================

A write changes the register at once. The channel uses it from the next
frame if a frame is in progress, else at once (see the specification's
section on shots and frames).

Requests that meet
------------------

==============================================  ==================================================================
Case                                            Outcome
==============================================  ==================================================================
``fire_i`` during a shot                        ignored; counted while ``ARM`` is 1
``fire_i`` during readout or release            ignored; counted while ``ARM`` is 1
``fire_i`` while ``ARM`` is 0                   ignored, not counted
``fire_i`` in the cycle ``ARM`` is written 1    the write takes effect first only if it was acknowledged before;
                                                the order within that cycle is free
a channel setting written during a frame        register changes; the frame keeps its working copy
``SHOTS`` written during a frame                the frame keeps the N latched at its first shot
``ARM`` cleared during a shot                   the shot completes, the frame is abandoned without readout;
                                                from release 2.2 ``SEQ_STATUS[3]`` is set
``ARM`` cleared during a shot and set again     the frame goes on; the sequencer reads ``ARM`` at the shot's end
before it ends
``ARM`` cleared between shots of a frame        the frame is abandoned from idle; from release 2.2
                                                ``SEQ_STATUS[3]`` is set
``ARM`` cleared during readout                  the readout completes; ``SEQ_STATUS[3]`` stays clear
``ARM`` cleared with no frame in progress       nothing is abandoned; ``SEQ_STATUS[3]`` keeps its value
``ARM`` written 1 while ``SEQ_STATUS[3]`` is    bit 3 is 0 from the cycle after ``ARM`` is 1 on the main
set (release 2.2)                               clock (``arm_i`` in ``acq_shotseq``)
``ARM`` 1 in the cycle the sequencer releases   setting wins for that cycle: bit 3 is 1 in the next cycle and
an abandoned frame (release 2.2)                0 in the one after; a read after the write's acknowledge
                                                reads 0
a write to ``FIRE_IGNORED`` in the cycle a      the counter reads 0 afterwards or 1; the order is free
fire is ignored
``MBIST`` start during a frame (release 3.0)    ignored: no test, ``MBIST`` keeps its value, the frame goes on
``MBIST`` start with ``ARM`` 1                  ignored, even with no frame in progress
``MBIST`` start during a test                   ignored: the running test goes on unchanged
``fire_i`` during a test                        ignored and not counted: ``FIRE_IGNORED``, ``SHOT_COUNT``,
                                                ``SEQ_STATUS`` and the frame number stay unchanged; this holds
                                                for a ``fire_i`` up to 10,247 cycles after the register bank
                                                took the start
``ARM`` written 1 during a test                 ``ARM`` is 1 at once, and fires start shots only after the test
channel setting written or read during a test   done as usual; a write applies at once, since no frame is in
                                                progress
``MBIST`` read during a test                    ``running`` 1, ``done`` 0, fail flags as found so far
main reset during a test                        the test stops, the BIST pins go low at once and ``MBIST``
                                                reads 0; the word being written may be corrupted
a write to 0x016 and a channel-range write      the register port runs one access at a time, so they take
                                                effect in the order of their acknowledges; no channel-range
                                                write reaches the partition word that starts a test
frame after a test                              the first shot writes every word before any read, so the
                                                contents left by the test are never seen
``rec_ready_i`` low                             the readout waits; no beat is lost or repeated; from release 1.1
                                                ``STALL_COUNT`` counts each cycle with ``rec_valid_o`` high
a write to ``STALL_COUNT`` in a cycle that      the counter reads 0 afterwards or 1; the order is free
counts a stall (release 1.1)
main reset while ``STALL_COUNT`` counts         the counter is 0 after the reset; a first access after it
(release 1.1)                                   waits for the main reset like every main-clock access
main reset during a transfer on the register    the access completes after the main reset, or is acknowledged
port                                            before it; read data is never taken from a cleared register
                                                unless the read is repeated after the reset
``rst_reg_ni`` during a transfer                the request is dropped and ``reg_ack_o`` is low; a write was
                                                done whole or not at all; after an access to 0x010 and above
                                                cut before its acknowledge, the next request is accepted no
                                                earlier than the 11th ``reg_clk`` edge after ``rst_reg_ni``
                                                fell (the eighth after the cut)
``rst_ni`` during a transfer to 0x000-0x00F     the access waits for the PLL control reset to end, then completes
PLL divider write while ``RST`` is 0            only ``RST`` changes
write clearing ``RST`` with new dividers        ``RST`` clears, the dividers keep their values
main reset during readout                       the stream stops; the receiver drops the channel's partial record,
                                                which has no result beat
==============================================  ==================================================================

Partition ports (``acq_quad``)
------------------------------

Every input feeds a flop before any logic, and every output comes from a
flop, the clock, reset and scan pins aside.

=====  ====================  ====  =====  ====================================================
Edge   Port                  Dir   Width  Use
=====  ====================  ====  =====  ====================================================
West   ``smp_data_i``        in    48     the partition's four channels, channel j in 12j+11:12j
West   ``smp_valid_i``       in    1      samples valid
East   ``clk_i``             in    1      clock
East   ``rst_ni``            in    1      main reset, released synchronously
East   ``scan_mode_i``       in    1      test mode
East   ``scan_en_i``         in    1      shift enable
East   ``scan_in_i``         in    2      two chains
East   ``scan_out_o``        out   2      two chains
East   ``shot_start_i``      in    1      shot start pulse
East   ``shot_first_i``      in    1      with ``shot_start_i``: first shot of a frame; alone: release
East   ``shot_done_o``       out   1      one-cycle pulse: the shot's four records are complete
East   ``cfg_en_i``          in    1      setting access; high for two cycles: partition word
East   ``cfg_we_i``          in    1      write
East   ``cfg_addr_i``        in    6      channel in bits 5:4, register offset in bits 3:0
East   ``cfg_wdata_i``       in    16     write data
East   ``cfg_rdata_o``       out   16     read data
East   ``rd_start_i``        in    1      start readout
East   ``rd_ready_i``        in    1      the top has room
East   ``rd_valid_o``        out   1      readout word valid
East   ``rd_last_o``         out   1      last word of a record
East   ``rd_chan_o``         out   2      channel of the word
East   ``rd_data_o``         out   32     readout word
=====  ====================  ====  =====  ====================================================

Shot control. ``shot_start_i`` is high for one cycle, one cycle after the
shot's fire-cycle sample was on ``smp_data_i``, and ``shot_first_i`` is high
with it on a frame's first shot. ``shot_first_i`` high with ``shot_start_i``
low releases the working settings of an abandoned frame. ``shot_done_o``
pulses once for each shot, never in the cycle of a ``shot_start_i``.
``shot_start_i`` may come in the cycle after ``shot_done_o`` and in the cycle
after the last readout word.

Setting access. A channel access has ``cfg_en_i`` high for one cycle, after
a cycle with it low. A write (``cfg_en_i`` and ``cfg_we_i`` high) takes
``cfg_wdata_i`` into the register at ``cfg_addr_i``. For a read
(``cfg_en_i`` high, ``cfg_we_i`` low) at the pins in cycle ``t``,
``cfg_rdata_o`` gives the register's value in cycle ``t + 3`` and holds it
until the next read's data.

Partition word (from release 3.0). ``cfg_en_i`` high in cycle ``t`` and in
cycle ``t + 1`` makes cycle ``t + 1`` an access to the partition's self-test
word, whatever ``cfg_addr_i`` holds; cycle ``t`` is a channel access as
above, which the top sends as a read. In cycle ``t + 1`` a write with
``cfg_wdata_i[0]`` high starts a test unless one is running, any other write
does nothing, and a read gives ``cfg_rdata_o`` in cycle ``t + 4``: [0]
running, [1] done, [5:2] fail flags of channels 0 to 3, 0 above. The top
issues channel accesses at least four cycles apart, so no access to the
channel range can produce the two-cycle strobe.

Readout. After ``rd_start_i``, the partition sends, for channels 0 to 3 in
turn, sum words 0 to 511 and then two result words (gate A, then gate B).
``rd_last_o`` marks the second result word, and ``rd_chan_o`` gives the
channel of every word. The partition starts a word only in a cycle after
``rd_ready_i`` was high at its pin, and at most 5 words appear on
``rd_valid_o`` from the cycle in which ``rd_ready_i`` falls at its pin.

=======  ========================================================================
Bits     Result word A (word 512)
=======  ========================================================================
10:0     gate A peak magnitude
20:11    gate A time of flight
21       gate A empty
22       interface missed in at least one shot of the frame
23       tracking off
=======  ========================================================================

Result word B (word 513) has gate B's peak, time of flight and empty flag in
bits 21:0, and 0 above.
