Design review
=============

The plan was reviewed before design work by readers who had no part in it
and who had only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show with a failing case.
A second reading of the plan and the requirements added four cases later. Each
row below gives the failing case, its severity, what was changed, and the
testbench run or flow run that shows the fix holds. Runs are named by their
plusargs (``test=gaps`` is the testbench run started with ``+test=gaps``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The pipeline up to the interface decision advanced only on valid
       samples. A crossing followed by a 3-cycle gap in ``adc_valid_i`` was
       decided at edge 8, a gap inside the fire path's latency moved every
       position of the shot by one sample, and a fire in a cycle with valid
       low had no position 0.
     - high
     - Pipeline registers up to the decision move in every cycle with a valid
       bit. Only state advances on valid samples. Position 0 is the first
       valid sample at or after the fire cycle, and the fire mark waits at
       edge 3 for it. The record start is chosen by position.
     - ``test=gaps`` (gaps at the crossing, in each cycle of the fire
       latency, fire on an invalid cycle), checked against the model.
       Decision at edge 6 by construction; the latency measurement is an open
       item.
   * - 2
     - In shift mode the main reset stayed asserted. Scan mode holds the PLL
       in reset, so lock was low and every ``clk`` flop was held clear, and
       the PLL reset bit shifting through chain 8 pulsed the reset too.
       Chains 0 to 7 could not shift.
     - high
     - In scan mode the lock and PLL reset bit terms are masked, and each
       domain takes its reset from its pin alone. Both pins are held high
       during shift.
     - Scan shift simulation through every chain on the scan-inserted
       netlist (not yet written).
   * - 3
     - Resets corrupted register port transfers. With ``rst_ni`` low and
       ``rst_reg_ni`` high a PLL control write was acknowledged and lost, a
       main reset after the acknowledge gave ``reg_ack_o`` with cleared read
       data, and a port reset clearing the address while the main-clock side
       sampled it wrote the wrong channel.
     - high
     - Resets clear only handshake state. Address, write data and read data
       holding registers have no reset and load only while idle. The
       acknowledge is latched on the register side until the request falls,
       and 0x000 to 0x00F wait while the PLL control reset is asserted.
     - ``test=resets`` and ``test=reset_min`` (each reset alone, in each
       cycle of a transfer, at its minimum length, and an access in the first
       cycle after each reset).
   * - 4
     - A PLL divider could change on the edge that released the PLL reset.
       Writing {reset 0, divider B} over {reset 1, divider A} released the PLL
       within a gate delay of the change.
     - medium
     - Dividers are written only while the reset bit is already set, and a
       write that clears the bit leaves them unchanged. The divider registers
       take their reset values on ``reg_clk`` edges, after the PLL is in
       reset.
     - ``test=pll`` (divider change); the PLL model flags a divider change
       outside reset.
   * - 5
     - ``shot_done_o`` as a level read as done for 2 to 3 cycles after each
       shot start. With N = 1 the sequencer started readout on the previous
       frame's sums, and a fire in that window started a second shot in the
       middle of a record.
     - high
     - ``shot_done_o`` is a one-cycle pulse, and the sequencer counts one
       from each partition.
     - ``test=fire`` (fire 1 to 3 cycles after a shot start) and
       ``test=average`` (frames of N = 1).
   * - 6
     - The top's port-register skew check failed. ``adc_data_i`` ran
       straight to the partitions' pins, whose clock arrives about 1.8 ns
       before the top's own registers, and a tree that fixed it broke the
       0.8 ns skew limit.
     - high
     - The 193 west-edge bits are registered at the top in a west margin,
       which puts the decision at edge 6, still within 7. Scan chains start
       and end with top flops, and no top port path ends at a partition pin.
     - Sign-off ``clocks`` at the top in both modes and the flat skew and
       insertion measurement (first routed pass, not yet run).
   * - 7
     - A partition outline sized for 52% from the synthesized area ends near
       60%, because scan, the clock tree and repair add to it.
     - medium
     - The outline is fixed at RTL freeze from the routed cell area of the
       first full pass, with the partition's aspect chosen with the die's.
     - Placed utilization in the run table (63.0% at the trial outline, 52.4%
       routed at the outline set from it); the
       utilization check on the routed partition at freeze.
   * - 8
     - A main-clock access made while the PLL reset bit is set waits for a
       main reset that cannot end, because clearing the bit needs the same
       port. The port hangs until ``rst_reg_ni``.
     - medium
     - Kept, because the port may not acknowledge while the logic behind it
       is in reset. The interface description tells software to read the
       main-reset status first and that ``rst_reg_ni`` clears a waiting
       request.
     - ``test=pll`` (the blocked access, then recovery by ``rst_reg_ni``).

Lesser points were folded into the plan without a row of their own: the
running mean keeps its fraction bits, the gates count from the fixed start
plus the pre-trigger count when tracking is off, a later shot replaces a gate
result only with a strictly larger peak, channel settings are frozen from a
frame's first shot to the end of its readout, a window or gate of width 0 is
off, the result beat carries a frame number and a beat count, the lock filter
is cleared only by its own sources, the bypass mux is a plain mux changed only
with the clocks stopped, the east-port budget allows 2.6 mm of wire, the
south trunk runs on Metal5 because TopMetal1 is vertical, the TopMetal2
spacing rule applies where either line is wider than 5 um, test pins are
exempt from the partition's input-flop rule, and the die has a north margin.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 9
     - A record's last samples stayed in the pre-trigger line when
       ``adc_valid_i`` stopped. With the tap fixed at the oldest entry,
       sample ``I - P + 1023`` needed P more valid samples to reach it, so
       the shot never ended, the sequencer stayed busy and the next fire was
       ignored.
     - high
     - The accumulator reads the line through a moving tap. In a cycle
       without a valid sample the tap moves one entry towards the input and
       the line holds still, so the record drains as soon as its last sample
       has arrived.
     - ``test=limits`` (valid stops right after the record's last sample,
       and the frame reads out).
   * - 10
     - An interface window of width 0 with tracking on had no defined record
       start. Read as ``start + width - 1``, the last position was -1, which
       the counter never reaches, so the partition never pulsed
       ``shot_done_o`` and all sixteen channels were blocked.
     - high
     - With tracking on and width 0, the record starts as if the crossing
       were at the window's start position, with the miss flag set.
     - ``test=limits`` (tracking on, window start 0 and width 0).
   * - 11
     - A frame stopped before its Nth shot could not be abandoned. Disarming
       either paused the frame, so the next fire joined the old frame with
       the old gain, or abandoned it while the partitions kept their working
       settings frozen until a readout that never came.
     - medium
     - Clearing ``ARM`` abandons the frame after any running shot, without
       readout. The sequencer then releases the partitions' working settings
       with ``shot_first_i`` pulsed alone, and is idle again one cycle later.
     - ``test=fire`` (disarm mid-frame, new settings, re-arm, N = 1 frame
       reads out with the new settings).
   * - 12
     - An asynchronous assertion of ``rst_reg_ni`` just before the
       ``reg_clk`` edge of a PLL control write let the write enable fall in
       the registers' setup window. Some divider bits could load and others
       not, or the PLL reset bit could go metastable.
     - medium
     - ``rst_reg_ni`` is synchronized on ``reg_clk`` in both directions and
       clears the request state synchronously, so the write enables change
       only on a clock edge. Its minimum length covers the synchronizer.
     - ``test=pll`` (``rst_reg_ni`` at 0.5, 2 and 6 ns either side of each
       ``reg_clk`` edge of a divider write; the field ends fully old or fully
       new).

Finding after the first full pass
---------------------------------

The first full pass left the top open on its equivalence and RTL checks. The
changed scan plan was then read against the requirements by a reader who had
not written it, before the RTL changed. That reading confirmed the fix below
and added the points listed under it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - The top's RTL tied each partition's ``scan_in_i`` low, and stitching
       then drove those pins from top flops. The inputs of every hardened
       block differed between the RTL and the netlist, so the top's
       equivalence and RTL checks could not pass.
     - high
     - The top's RTL holds one scan input register a chain
       (``scan_head_q[k]`` on ``clk``, reset by the main reset), fed by
       ``scan_in_i[k]`` and driving ``u_quad(k/2).scan_in_i[k%2]``.
       Stitching keeps it at the head of chain k, with its scan data pin on
       the same port, and puts the top flops of that chain after the
       partition's chain output. The scan input port therefore still ends at
       a register on the top's own tree, which finding 6 asks for. Wiring
       the port straight to the partition pin was not taken, because that
       port path would end at the partition's early clock pin.
     - Sign-off of ``acq_top`` (``equiv``, ``rtl``, ``clocks`` in both
       modes); the scan shift check through every chain; the floorplan
       check's chain items (each chain starts on its scan input register,
       fed by its port); flat hold in ``shift`` at the fast corner.

Points from the reading, each taken into the design or its checks:

* The eight registers are found by name and taken out of the flops that are
  dealt to the chains, so that stitching never feeds their scan data pin a
  second time.
* A mutant of a scan input register changes only a partition pin that the
  partition's RTL does not read. The mutation check's proof replaces such a
  mutant, and the netlist's scan shift and equivalence cover the register.
* In ``func`` the path from the head register into the partition is cut by
  the scan enable, so only the ``shift`` budget applies to it. The longest
  such wire, from the south scan pins to ``u_quad3``, is about 2.8 mm.
* Hold into the partition's scan input is not covered by the partition's
  own budget, since a head register near the clock root clocks early. The
  flat hold run in ``shift`` at the fast corner covers these eight paths.
* The four-state run and the scan shift run use the scan-inserted netlist,
  because the RTL ties the scan outputs low.
* ``scan_in_i[7:0]`` should be held static in functional operation, or the
  head registers toggle every cycle.

Review of ECO 1 (stall counter, release 1.1)
--------------------------------------------

The plan for the stall counter was read against the requirements and the
released design before the ECO was made. Each fault below was shown with a
case. The figures come from the ECO stage's own reports and from the sign-off
runs named in ``runs/eco-1.rst``. Release 2.0 folded the counter into the RTL
and retired the ECO's stage and configuration, so the checks named in these
rows are those of release 1.1 (commit ``1fa4c48``).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - The ECO would have been judged against release 1.0's RTL, where 0x015
       reads 0. After a 1,000-cycle stall the netlist reads 0x3E8 and the RTL
       0, and the 18 new registers have no match, so ``rtl`` fails, while the
       1.0 testbench's write-then-read of 0x015 gives 0 either way.
     - high
     - The ECO has its own sign-off configuration and design file. The
       design file lists the unchanged RTL where it is and the patched files
       and testbench from the patched copy. The copy is synthesized in its
       own folder as the reference for equivalence, never over 1.0's netlist.
     - ECO sign-off ``equiv``, ``rtl`` and ``bench``; ``test=stall_count``
       reads 0x3E8 after a 1,000-cycle stall with no register traffic, and
       fails on the 1.0 RTL at that read.
   * - 15
     - The nearest clock leaf can be behind a clock gate. The read data
       holding registers beside the register bank sit behind
       ``u_rdata_hold_gate``. A counter flop on that leaf counts only in
       access cycles, so a 1,000-cycle stall with no access adds nothing.
     - medium
     - New flops join an ungated leaf. The ECO script traces each candidate
       leaf to the root, stops at a clock-gate cell and refuses that leaf.
     - ECO sign-off ``equiv``; ``test=stall_count``; ``make eco-leaf-case``
       forces a flop onto ``clknet_leaf_0__00251_`` and the trace stops at
       ``u_regport.u_rdata_hold_gate.u_cell``.
   * - 16
     - A stall flop beside the register bank stands 1.3 to 1.9 mm from the
       east pins. ``rec_ready_i`` and ``rec_valid_o`` would gain 0.23 to
       0.33 pF branches, the top's worst path (``rec_ready_i`` into the
       output slice, +1.601 ns) would lose 0.26 to 0.72 ns, and a buf_1 goes
       over its load limit.
     - medium
     - The stall is formed and registered in ``u_readout`` beside the output
       slice, on the nearest net of the ``rec_ready_i`` tree with a load to
       spare. The registered bit goes north flop to flop, with five
       repeaters on its 2.2 mm.
     - ECO sign-off ``slack`` and ``electrical``; the ``rec_ready_i`` path
       before and after the ECO (``rec_ready_before.rpt`` and
       ``rec_ready_after.rpt`` of the ECO stage: +1.594 and +1.515 ns at the
       router's extraction).
   * - 17
     - Antennas "as in the 1.0 flow" would reroute the whole top: the 1.0
       repair starts with a full global route, repairs every net and
       legalizes with no cell locked, so ``nets_rerouted`` counts the whole
       top and 1.0 cells move. The start database was also unnamed; the
       routed stage lacks the hold ECO and the final stage is full of fill.
     - medium
     - The ECO starts from the top after its hold ECO and before fill, in a
       stage folder of its own, which is also the ``[frozen]`` start. Only
       the touched nets are checked for antennas and routed again, diodes go
       only on those nets, and every 1.0 cell is locked in each
       legalization.
     - ECO sign-off ``frozen`` (ports, pins, outline, placement, clock tree
       and TopMetal2 kept) and ``antenna``; the figures ``cells_moved`` 0
       and ``nets_rerouted`` against their goals.

Points taken into the ECO:

* The counter is cleared by a write, not by a read, as ``FIRE_IGNORED`` is.
* The new flops' scan-enable and reset pins join the buffer outputs of the
  anchor registers' nets nearest to them that have a load to spare.
* New sinks of the clock tree and the replaced read-mux gates are listed
  under the ``[frozen]`` exceptions with their reason.
* Found while the ECO was built: the first stitching moved the whole
  scan-out path of chain 7, whose first buffer also fed the register port's
  request synchronizer, so that synchronizer lost its functional loads. The
  sign-off crossings check failed on it. The script now takes over only the
  part of the path that serves the scan output alone.
* Found while the ECO was built: looking through the patched copy's buffers
  left two copied gates with 13 and 11 loads (sign-off ``electrical``). The
  copied cones keep their buffers now.

Review of the release 2.0 plan (power recovery)
-----------------------------------------------

The plan for release 2.0 was read against the requirements and release 1.1
before any RTL changed. The reader worked the ring of the pre-trigger line
against the shift register cycle by cycle, with the tap stepping in gaps and
a start in a valid cycle, and found them equal. Reset, utilization, scan,
the decision latency and the power figures' source were found sound. Three
faults were shown with a case.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - Gating the enable registers was put at 15 to 20 mW. Of a partition's
       1,174 hold-mux flops, the accumulator's stages (146 a channel) load
       in every second cycle, ``mean_q`` and ``pos4_q`` on every valid
       sample, and ``first_q``, ``last_q`` and ``pos5_q`` in every cycle.
       Only about 1,130 flops qualify in all, at about 2.5 uW a clock pin,
       which gives 8 to 11 mW.
     - high
     - Registers are chosen one by one from the per-instance power table
       and their measured load shares. The accumulator's stages are gated
       on their slot.
     - The load shares and power by group of release 1.1
       (``runs/power-1.1.rst``, ``make power-table``), the estimate at
       placement after each measure and the sign-off ``power`` run
       (``runs/release-2.0.rst``). A flop's clock pin was measured at
       4.7 uW, not 2.5.
   * - 19
     - The ring of the pre-trigger line was put at 0.4 mW a channel. Every
       row's D pin still sees every sample (about 0.47 mW a channel) and the
       32 gates' clock pins run free, so about 0.6 mW a channel remains and
       the saving is about 24 mW, not 27. With faults 18 and 19 the target
       of 120 mW held only if the trees, which had no estimate, gave 6 to
       9 mW.
     - high
     - The ring is estimated at about 0.6 mW a channel, the trees from the
       first placement, and the target is 125 mW at the top.
     - Sign-off ``power_mw`` at ``acq_top`` under a goal of 125 mW; the
       line's group in the power tables at placement and at sign-off.
   * - 20
     - The idle read slot on a first shot was to be taken on "a testbench
       case or a proof", but the testbench is locked, and a mutant that
       restores the read is set aside by the sign-off command without a
       proof, because it changes only reads that no output uses.
     - low
     - Taken only with a formal proof: the first-shot flag is stable from a
       word's read slot to its write, and the sums do not use the read
       word while it is set.
     - ``make acc-proof`` (equality with release 1.1's accumulator at the
       SRAM writes and the readout, with a skipped read's data left free,
       and the flag rule in a channel); ``make acc-proof-case``.

Review of the release 2.1 plan (spare cells and a metal revision)
-----------------------------------------------------------------

The plan for release 2.1 was read against the requirements, release 2.0's
layouts and the locked testbench before any cell was added. Four faults were
shown with a case. The covering figures come from the release 2.1 layouts
(run record *Release 2.1: spare cells and a metal revision*).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - The plan said the locked testbench does not read 0x003. It writes all
       ones to 0x003 to 0x00F and expects 0 (``test_registers``), and the
       fire case clears ``ARM`` during a shot and reads ``SEQ_STATUS`` under
       a mask that compares bit 3, expecting 0x100. Under the planned metal
       change the testbench would read 0x01 and 0x108 and fail on RTL and
       netlist.
     - high
     - ``REVISION`` reads 0x00 in release 2.1, which the locked testbench
       expects, and a testbench of its own reads it by name. The metal
       change's own release must change the testbench's copy with it.
     - Sign-off ``bench`` with the locked testbench; ``tests/revision_tb.sv``
       in sign-off's coverage and mutant runs on the RTL and, by own check
       revision-netlist, on the synthesized and final netlists, where
       revision-netlist-case reads 0x08 with bit 3 joined to its tie-high.
   * - 22
     - The revision pairs would not survive the top's placement.
       ``repair_tie_fanout`` rebuilds every tie cell beside its load before
       the first placement, so each bit's tie-low would be replaced and its
       tie-high left wherever the placer put it, and the metal change would
       become a long new wire.
     - medium
     - The pairs are kept out of the tie rebuild (don't-touch before it) and
       fixed in two abutting rows beside their loads after global placement.
     - Own check top-spare-check: 8 pairs, each bit driven by one cell of an
       abutting pair, on the placed and routed top; top-spare-check-case
       (a split pair) fails.
   * - 23
     - All top groups were in the east column. The input registers in the
       west margin stood about 1,965 um from the nearest group, the lock
       synchronizers beside the PLL about 1,750 um, and the partition's east
       end port registers about 436 um from groups under the SRAMs. Nothing
       served a ``reg_clk`` change.
     - medium
     - The top has a group above each partition's input band in the west
       margin, one on ``clk`` and one on ``reg_clk`` beside the PLL control
       fence (the fence holds ``reg_clk`` registers too), and one on
       ``reg_clk`` beside the register port. The partition's 12 groups reach
       its east end. Distance is taken along x plus y from a register's
       origin to the group's nearest cell, at most 300 um, on the register's
       own clock.
     - Own checks quad-spare-check and top-spare-check, which print the
       worst register; quad-spare-check-distance-case fails.
   * - 24
     - The floorplan checks counted every cell with a scan input for chain
       coverage, so 4,487 chained flops and 24 spare flops made 4,511 in the
       partition, and the top failed the same way. CI would have failed from
       the first landing. A used spare would also break a check that expects
       every spare tied.
     - medium
     - Chain coverage leaves the spare flops out, and the spare check counts
       them. The spare check takes a list of the spares that a metal change
       uses and holds those to their listed connections.
     - quad-floorplan-check and top-floorplan-check on the placed and routed
       layouts (4,487 of 4,487 and 3,686 of 3,686 flops);
       quad-floorplan-check-spare-case (a spare stitched into a chain) fails;
       quad-spare-check-output-case passes with the used spares listed.

Review of the release 2.2 plan (ECO 2 on the metal layers)
----------------------------------------------------------

Rows 25 to 27 come from the review of the plan for release 2.2, made before
the ECO was built, and row 28 was found while it was built. The review traced
the sequencer's release state, the 0x012 read path into
``u_regport.rdata_hold_q[3]``, the nearest ``clk`` group and its flop's
ungated leaf, the chain that passes nearest and the routing room on Metal2
and Metal3 at the north end, and found them sound.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - Routing every changed net again between Metal1 and Metal3 would
       change masks that the plan keeps. The nets that the ECO taps already
       run higher in release 2.1. ``u_shotseq.state_q[0]`` has Metal4 and
       Metal5 wiring with three Via3 and three Via4, ``state_q[1]``, the
       0x012 select and the read bit's buffered net have Metal4 and Via3,
       and the buffered ``arm_q`` has Metal4 and Metal5. Routing any of
       them again fails ``[frozen]`` on Via3 to Metal5 and needs four more
       masks.
     - high
     - A net that only gains a pin keeps its whole release 2.1 wiring and
       gets a stub to one of its own shapes on Metal1 to Metal3. A net is
       cut only where all of its wiring lies on Metal1 to Metal3. The ECO
       stage lists every touched net with the layers of its 2.1 wiring
       (``build/acq_top_eco2/eco/touched.rpt``) and stops on a cut net with
       wiring on Via3 or above.
     - ECO sign-off ``frozen`` (base layers, and Via3 to TopMetal2 kept);
       own check mask-compare, which XORs the GDS of 2.1 and 2.2 layer by
       layer; mask-compare-filler-case (a filler moved) and
       mask-compare-whole-case (``u_shotseq.state_q[0]`` routed again
       whole) fail.
   * - 26
     - ``tests/revision_tb.sv`` expects 0x00 and runs as the top's extra
       testbench and in own check revision-netlist. On the ECO's RTL and
       netlists it reads 0x01 and fails, and one file cannot expect both
       values.
     - medium
     - The patch copies the revision testbench and expects 0x01 in the
       copy. The ECO configuration's extra testbench and revision-netlist
       on the ECO's netlists use the copy, and release 2.1 keeps its file.
     - ECO sign-off ``bench`` with the extra testbench; revision-netlist on
       both tops (0x00 on release 2.1's netlists, 0x01 on 2.2's).
   * - 27
     - The top's floorplan check fails a used spare flop either way. Listed
       in its chain, the chain has one flop more than the placed scan flops
       less the spares, and the flop is named as a spare in a chain. Left
       out, the chain walk finds the next flop's scan input driven by the
       spare instead of its predecessor.
     - medium
     - The top's floorplan check takes the spare check's list of used
       spares and the ECO's own chain list. A used spare flop counts as a
       chain flop, and an unused one in a chain still fails.
     - top-floorplan-check on the ECO's routed layout with the used spares
       and the ECO's chain list; top-floorplan-check-used-case and
       top-spare-check-used-case pass a listed spare flop in chain 7 and
       fail an unlisted one.
   * - 28
     - The plan counted flop 0 and the ``buf_4`` of a group as usable and
       expected every tie net on Metal1 to Metal3. In release 2.1's top the
       first tie-low net (``spare_NN_low_0``) of 21 of the 24 groups,
       which holds the inputs of ``flop_0``, ``inv_0`` and ``buf``, has a
       Metal4 segment and two Via3 (group 16 among them). A change that
       uses any of those three cells there cuts that net and needs new
       Via3 and Metal4 masks.
     - medium
     - ECO 2 uses ``flop_1`` and builds the flag's AND with the ``mux``
       (its ``A1`` on its tie-low) in place of an inverter, and leaves
       ``flop_0``, ``inv_0`` and ``buf`` unused. From release 3.0 every tie
       and revision-pair net is kept on Metal1 to Metal3: each tie-low
       stands in its loads' row or the next, and the router holds those
       nets to Metal2 and Metal3, so every spare cell can be used.
     - The spare check's tie wiring item, which fails on a tie or
       revision-pair net with wiring on Via3 or above;
       top-spare-check-wiring-case (a tie net raised to Metal4) fails, and
       release 2.1's top fails it on 23 nets.

Points taken into the ECO:

* The patch and its copies stand in ``eco/`` and the ECO's build folder, and
  release 2.1's files are not changed.
* The patched testbench reads its cases from the patched copies, because
  the locked fire case expects bit 3 clear and would fail at program word
  471, reading 0x108 for 0x100.
* The reset and scan-enable taps are buffers with fewer than 8 loads, since
  several buffers nearby already drive 8.
* The ECO configuration carries the top's crossings, inserted scan,
  allowances and power settings itself, because the top has no settings
  file that both configurations could include.
* The interface description states that setting wins in the release cycle,
  where bit 3 can clear a cycle later with ``ARM`` already 1.

Review of the release 3.0 plan (memory self-test and stuck-at patterns)
-----------------------------------------------------------------------

The plan for release 3.0 was read against the requirements, the released
RTL (``acq_accumulator``, ``sram_512x32`` and the register bank), its
constraints and sign-off configurations, the SRAM's datasheet and Liberty,
and the sign-off command's notes, before the RTL changed. Three faults were
shown with a case.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - A BIST read never reached the compare. The read data register
       ``rdata_q`` is clocked through ``u_rdata_gate``, which opened only on
       a functional read (``read_q``), so it held 0 through a test. The
       solid background's "up r1 w0" then compared 0x00000000 with
       0xFFFFFFFF, and every good SRAM failed. The controller's clock gate
       could also close with ``A_BIST_EN``, ``A_BIST_MEN`` and
       ``A_BIST_REN`` left at 1. The functional port would then do nothing,
       every later frame would be wrong, and sixteen SRAMs reading in every
       cycle would draw about 69 mW.
     - high
     - The read data register's gate also opens on a BIST read. The stage
       holds ``A_MEN`` low, and the controller ``A_BIST_MEN``, for a cycle
       either side of each change of ``A_BIST_EN``, as the datasheet asks.
       The BIST pins return to idle at the end of a test before the gates
       close, and at once in the main reset.
     - ``test=mbist`` at both levels: a test on good SRAMs passes, and a
       workload frame after it is exact. The assertion on the
       ``A_BIST_EN`` rule on all sixteen macros. A planted copy of the RTL
       whose read data gate stays closed on a BIST read, on which the test
       must fail.
   * - 30
     - Release 3.0's test logic, about 1,200 cells or 23,000 to 35,000 um2,
       would lift the partition to about 55 to 56% in release 2.2's
       outline, against the required 52%. The utilization check fails
       above 54.0%, and the partition's locked outline goal forbade growing
       it. The plan kept the outline and only reported the figure.
     - high
     - The partition's outline is fixed again at release 3.0's RTL freeze
       from the first full pass's routed area, within 52 +- 2%, and the die
       follows at 1.55 to 1.65:1. The locked outline goals become ceilings
       (partition 1,600,000 um2, die 8,200,000 um2). That pass routed at
       54.42% in the old outline, and the partition became 1,975.32 x
       783.68 um and the die 2,236 x 3,574 um (1.598:1), as the
       specification's section Floorplan derives.
     - The utilization check on the routed partition; sign-off goals on
       ``die_area_um2`` at both levels; the top floorplan check's aspect
       ratio.
   * - 31
     - The 98% stuck-at coverage could not be reached, or would be reached
       falsely. With capture pulsing only the clocks and the reset pins
       held, the ``RESET_B`` stuck-at-1 faults of the about 21,600 flops
       (about 5% of about 400,000 faults) are never seen, so coverage stops
       near 95%. An ATPG that takes the held pins as constants proves them
       untestable and reports 98% with no reset tested.
     - high
     - Reset patterns are added: load, pulse ``rst_ni`` or ``rst_reg_ni``,
       unload. ``rst_ni`` clears its flops asynchronously and is pulsed with
       the clocks stopped. In scan mode ``rst_reg_ni`` resets the register
       port's handshake synchronously, so its pattern holds it low across
       one ``reg_clk`` pulse. The ATPG models the asynchronous resets, and
       the capture constraints time the reset pins (recovery and removal
       for ``rst_ni``, setup and hold on ``reg_clk`` for ``rst_reg_ni``).
       A fault blocked only by a test-mode
       constant counts as not detected, and only tied, unused or
       SAT-redundant faults (with the test-mode constants free) leave the
       denominator.
     - The ATPG's table of faults by class in the run record; the pattern
       check's fault injection, with reset faults in its sample.

Points taken into the plan without a row of their own:

* The observe logic planned for the SRAM inputs is dropped. It rested on a
  wrong premise, because ``acq_accumulator`` registers every SRAM input and
  the BIST pins come from flops, so only about 2,900 branch faults (about
  0.7%) stay undetected.
* In scan mode both ports' memory enables are held low, so neither shift nor
  capture operates a memory or changes ``A_BIST_EN`` under an operation.
* ``A_BIST_CLK`` is on the net of ``A_CLK``, because the Liberty has no arc
  from ``A_BIST_CLK`` to ``A_DOUT`` and the datasheet gives the same timing
  on both ports.
* ``REVISION`` gains a base revision, so that release 3.0 reads 0x0100 and
  is not taken for release 2.1.
* Only a write to 0x016 starts a test, never a write to the channel range.
* The capture constraints keep the crossings' bounds of ``func`` and time
  the reset pins.
* The kit's extra DRC rules run through the sign-off command to the end on
  both levels, and a marker inside a kit cell stays open with its place.
* The power goal keeps release 1.1's workload and window, with no test in
  it.
* ECO 2's configuration and patch retire, and release 2.2 rebuilds from its
  commit.
