ECO 1, release 1.1: the stall counter STALL_COUNT (0x015)

The change to release 1.0's RTL, model and testbench. make applies it to a
copy under build/acq_top_eco/src (make eco-src); release 1.0's own files
stay as they are. Apply by hand with: patch -p1 -d COPY < eco/stall_count.patch

--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -31,6 +31,7 @@
 SEQ_STATUS = 0x012
 FIRE_IGNORED = 0x013
 SHOT_COUNT = 0x014
+STALL_COUNT = 0x015  # from release 1.1
 
 # Channel registers, offsets from 0x100 + 16c
 CH_CTRL = 0
@@ -198,6 +199,7 @@
         self.frame_number = 0
         self.fire_ignored = 0
         self.shot_count = 0
+        self.stall_count = 0
         self.idle_confirmed = True
         self.shot = None
         self.release_pending = False
@@ -230,6 +232,8 @@
             self.fire_ignored = 0
         elif address == SHOT_COUNT:
             self.shot_count = 0
+        elif address == STALL_COUNT:
+            self.stall_count = 0
         elif 0x100 <= address < 0x200:
             channel = (address - 0x100) // 16
             offset = address % 16
@@ -258,6 +262,8 @@
             return self.fire_ignored, 0xFFFFFFFF
         if address == SHOT_COUNT:
             return self.shot_count, 0xFFFFFFFF
+        if address == STALL_COUNT:
+            return self.stall_count, 0xFFFFFFFF
         if 0x100 <= address < 0x200:
             channel = (address - 0x100) // 16
             offset = address % 16
@@ -267,6 +273,12 @@
                 return self.iface[channel], 0xFFFFFFFF
         return 0, 0xFFFFFFFF
 
+    def stall(self, cycles):
+        """Cycles in which rec_valid_o was high and rec_ready_i low. The model
+        has no cycle timing of the record stream, so whoever drives rec_ready_i
+        tells it how many; the count saturates at 0xFFFF."""
+        self.stall_count = min(self.stall_count + cycles, 0xFFFF)
+
     # Sequencer
 
     def release(self):
--- a/rtl/acq_readout.sv
+++ b/rtl/acq_readout.sv
@@ -5,7 +5,9 @@
 // sums in a six-stage pipeline and hands it to a two-entry output slice. The
 // result beat goes through unchanged, with the frame number and the record's
 // beat count added. The pipeline advances on a registered enable that holds
-// it whenever the output slice could not take one more beat.
+// it whenever the output slice could not take one more beat. Beside the slice,
+// a register notes each cycle in which the stream stalls, for the register
+// bank's stall counter (from release 1.1).
 module acq_readout (
   input  logic         clk_i,
   input  logic         rst_ni,
@@ -30,7 +32,10 @@
   output logic         rec_valid_o,
   output logic         rec_last_o,
   output logic [3:0]   rec_chan_o,
-  input  logic         rec_ready_i
+  input  logic         rec_ready_i,
+
+  // Stall of the record stream, registered
+  output logic         stall_o
 );
 
   localparam int unsigned NORM_LATENCY = 6;
@@ -282,6 +287,21 @@
   assign rec_last_o  = head_last_q;
   assign rec_chan_o  = head_chan_q;
 
+  // Stall: a cycle in which rec_valid_o is high and rec_ready_i low. It is
+  // registered here, beside the slice, so that rec_ready_i gains one short
+  // branch to one flop, and travels to the register bank from this flop.
+  logic stall_q;
+
+  always_ff @(posedge clk_i or negedge rst_ni) begin
+    if (!rst_ni) begin
+      stall_q <= 1'b0;
+    end else begin
+      stall_q <= rec_valid_o && !rec_ready_i;
+    end
+  end
+
+  assign stall_o = stall_q;
+
   // Frame end: the sixteenth result beat is accepted
   logic [3:0] result_count_q;
   logic       frame_done_q;
--- a/rtl/acq_regbank.sv
+++ b/rtl/acq_regbank.sv
@@ -4,7 +4,9 @@
 // write flag and write data held until the next access. Top registers answer
 // in the start cycle. A channel register is reached over the partition's
 // setting bus, whose read data returns three cycles after cfg_en_o at the pin
-// and is registered here before the access is done.
+// and is registered here before the access is done. The stall counter
+// (from release 1.1) counts the record stream's stalls that the readout
+// registers beside its output slice.
 module acq_regbank (
   input  logic        clk_i,
   input  logic        rst_ni,
@@ -26,6 +28,9 @@
   input  logic [15:0] fire_ignored_i,
   input  logic [15:0] shot_count_i,
 
+  // Readout: a registered stall of the record stream
+  input  logic        stall_i,
+
   // Partition setting bus
   output logic [3:0]  cfg_en_o,
   output logic        cfg_we_o,
@@ -39,6 +44,7 @@
   localparam logic [7:0] ADDR_SEQ_STATUS   = 8'h12;
   localparam logic [7:0] ADDR_FIRE_IGNORED = 8'h13;
   localparam logic [7:0] ADDR_SHOT_COUNT   = 8'h14;
+  localparam logic [7:0] ADDR_STALL_COUNT  = 8'h15;
 
   // Address decode
   logic top_region;
@@ -72,6 +78,32 @@
   assign fire_ignored_clear_o = top_write && (acc_addr_i[7:0] == ADDR_FIRE_IGNORED);
   assign shot_count_clear_o   = top_write && (acc_addr_i[7:0] == ADDR_SHOT_COUNT);
 
+  // Stall counter
+  // The stall bit comes from the readout's register beside the output slice
+  // and is registered again here, so the long way north is a flop-to-flop
+  // path with the whole period. The count lags the port by two cycles. A
+  // write clears it, also in a cycle that would count; it saturates at
+  // 0xFFFF.
+  logic        stall_q;
+  logic [15:0] stall_count_q;
+  logic        stall_count_clear;
+
+  assign stall_count_clear = top_write && (acc_addr_i[7:0] == ADDR_STALL_COUNT);
+
+  always_ff @(posedge clk_i or negedge rst_ni) begin
+    if (!rst_ni) begin
+      stall_q       <= 1'b0;
+      stall_count_q <= 16'd0;
+    end else begin
+      stall_q <= stall_i;
+      if (stall_count_clear) begin
+        stall_count_q <= 16'd0;
+      end else if (stall_q && (stall_count_q != 16'hFFFF)) begin
+        stall_count_q <= stall_count_q + 16'd1;
+      end
+    end
+  end
+
   logic [31:0] top_rdata;
 
   always_comb begin
@@ -81,6 +113,7 @@
       ADDR_SEQ_STATUS:   top_rdata = {16'd0, seq_status_i};
       ADDR_FIRE_IGNORED: top_rdata = {16'd0, fire_ignored_i};
       ADDR_SHOT_COUNT:   top_rdata = {16'd0, shot_count_i};
+      ADDR_STALL_COUNT:  top_rdata = {16'd0, stall_count_q};
       default:           top_rdata = 32'd0;
     endcase
   end
--- a/rtl/acq_top.sv
+++ b/rtl/acq_top.sv
@@ -126,6 +126,7 @@
   logic [5:0]  cfg_addr;
   logic [15:0] cfg_wdata;
   logic [63:0] cfg_rdata;
+  logic        stall;
 
   acq_regbank u_regbank (
     .clk_i                (clk),
@@ -143,6 +144,7 @@
     .seq_status_i         (seq_status),
     .fire_ignored_i       (fire_ignored),
     .shot_count_i         (shot_count),
+    .stall_i              (stall),
     .cfg_en_o             (cfg_en),
     .cfg_we_o             (cfg_we),
     .cfg_addr_o           (cfg_addr),
@@ -204,7 +206,8 @@
     .rec_valid_o    (rec_valid_o),
     .rec_last_o     (rec_last_o),
     .rec_chan_o     (rec_chan_o),
-    .rec_ready_i    (rec_ready_i)
+    .rec_ready_i    (rec_ready_i),
+    .stall_o        (stall)
   );
 
   // Scan input registers
--- a/tb/acq_tb.sv
+++ b/tb/acq_tb.sv
@@ -12,6 +12,8 @@
   localparam logic [9:0] SEQ_STATUS   = 10'h012;
   localparam logic [9:0] FIRE_IGNORED = 10'h013;
   localparam logic [9:0] SHOT_COUNT   = 10'h014;
+  localparam logic [9:0] STALL_COUNT  = 10'h015;
+  localparam logic [9:0] TOP_UNLISTED = 10'h016;
 
   localparam logic [31:0] ID_VALUE       = 32'h4143_5131;
   localparam logic [31:0] PLL_CTRL_RESET = 32'h0000_0028;
@@ -118,6 +120,8 @@
   bit      monitor_on = 1'b0;
   bit      stall_mode = 1'b0;
   int      stall_left = 0;
+  bit      ready_off = 1'b0;
+  longint  stall_seen = 0;
   int      frames_expected = 0;
   int      frames_done = 0;
   int      frame_beats = 0;
@@ -376,6 +380,9 @@
   // Record stream monitor
 
   function automatic bit next_ready();
+    if (ready_off) begin
+      return 1'b0;
+    end
     if (!stall_mode) begin
       return 1'b1;
     end
@@ -436,6 +443,9 @@
       if (rec_valid_o === 1'b1 && ready) begin
         take_beat();
       end
+      if (rec_valid_o === 1'b1 && !ready) begin
+        stall_seen++;
+      end
       held = rec_valid_o === 1'b1 && !ready;
       held_data = rec_data_o;
       held_last = rec_last_o;
@@ -1097,6 +1107,204 @@
     reg_check(STATUS, 32'h1);
   endtask
 
+  // Stall counter
+
+  longint stall_base = 0;
+
+  // The register's value from the bench's own count of stalled cycles
+  function automatic logic [31:0] stall_expected();
+    longint count;
+    count = stall_seen - stall_base;
+    return count > 65535 ? 32'h0000_FFFF : 32'(count);
+  endfunction
+
+  task automatic check_stall_count(input string step);
+    logic [31:0] rdata;
+    reg_read(STALL_COUNT, rdata);
+    if (rdata !== stall_expected()) begin
+      fail($sformatf("%s: STALL_COUNT reads %08h, expected %08h from %0d stalled cycles", step, rdata,
+                     stall_expected(), stall_seen - stall_base));
+    end
+  endtask
+
+  // ready_off changes only on the rising edge, so the monitor always finds
+  // it settled on the falling edge
+  task automatic wait_stalls(input longint stalls);
+    longint target;
+    target = stall_seen + stalls;
+    while (stall_seen < target) begin
+      @(posedge clk_adc_o);
+    end
+  endtask
+
+  task automatic hold_ready(input longint stalls);
+    @(posedge clk_adc_o);
+    ready_off = 1'b1;
+    wait_stalls(stalls);
+    ready_off = 1'b0;
+  endtask
+
+  // Waits for a falling edge of reg_clk_i that comes delay ns after a rising
+  // edge of the reference, which also fixes its phase to the main clock
+  task automatic align_port(input realtime delay);
+    realtime rise;
+    for (int n = 0; n < 100; n++) begin
+      @(posedge pll_ref_i);
+      rise = $realtime;
+      @(negedge reg_clk_i);
+      if ($realtime - rise > delay - 0.5 && $realtime - rise < delay + 0.5) begin
+        return;
+      end
+    end
+    fail("reg_clk_i never returns to the same phase as the reference");
+  endtask
+
+  // Write in a stall. Every step raises the request at the same phase of
+  // both clocks and ends the stall one cycle later than the step before, so
+  // the count read back must start at 0 and grow by at most 1 per step.
+  task automatic stall_write_sweep();
+    logic [31:0] rdata;
+    logic [31:0] previous;
+    realtime rise;
+    realtime delay;
+    longint mark;
+    string trace;
+
+    @(posedge pll_ref_i);
+    rise = $realtime;
+    @(negedge reg_clk_i);
+    delay = $realtime - rise;
+    previous = 0;
+    trace = "";
+    for (int after = 0; after < 40; after++) begin
+      @(posedge clk_adc_o);
+      ready_off = 1'b1;
+      wait_stalls(50);
+      align_port(delay);
+      fork
+        reg_write(STALL_COUNT, 32'hFFFF_FFFF);
+        begin
+          @(posedge reg_req_i);
+          mark = stall_seen;
+          wait_stalls(after);
+          ready_off = 1'b0;
+        end
+      join
+      if (stall_seen - mark != after) begin
+        fail($sformatf("rec_valid_o fell during a stall (%0d stalled cycles, %0d expected)", stall_seen - mark,
+                       after));
+        return;
+      end
+      reg_read(STALL_COUNT, rdata);
+      trace = $sformatf("%s %0d", trace, rdata);
+      if (rdata > after) begin
+        fail($sformatf("write in a stall: STALL_COUNT reads %08h after %0d stalls from the request", rdata, after));
+      end
+      if (rdata < previous || rdata > previous + 1) begin
+        fail($sformatf("write in a stall: STALL_COUNT reads %08h with the stall %0d cycles after the request, %08h one cycle shorter",
+                       rdata, after, previous));
+      end
+      previous = rdata;
+      if (previous >= 3) begin
+        break;
+      end
+    end
+    $display("STALL_COUNT after a write in a stall, one step per cycle:%s", trace);
+    if (previous < 3) begin
+      fail("write in a stall: the count does not go on after the write");
+    end
+    stall_base = stall_seen - longint'(previous);
+  endtask
+
+  task automatic test_stall_count();
+    logic [31:0] first;
+    logic [31:0] second;
+
+    check_stall_count("reset value");
+    reg_check(TOP_UNLISTED, 32'h0);
+
+    // Known stalls, clears and random stalls in one frame
+    fork
+      play_case("average", 1);
+      begin
+        wait_beats(300);
+        hold_ready(1000);
+        reg_read(STALL_COUNT, first);
+        reg_read(STALL_COUNT, second);
+        if (first !== stall_expected() || second !== first) begin
+          fail($sformatf("STALL_COUNT reads %08h then %08h after %0d stalled cycles", first, second,
+                         stall_seen - stall_base));
+        end
+
+        reg_check(TOP_UNLISTED, 32'h0);
+        reg_write(TOP_UNLISTED, 32'hFFFF_FFFF);
+        reg_check(TOP_UNLISTED, 32'h0);
+        check_stall_count("after a write to 016");
+
+        reg_write(STALL_COUNT, 32'hFFFF_FFFF);
+        stall_base = stall_seen;
+        check_stall_count("after a clear");
+        hold_ready(200);
+        check_stall_count("200 stalls after a clear");
+
+        stall_write_sweep();
+        hold_ready(500);
+        check_stall_count("500 stalls after a write in a stall");
+        stall_mode = 1'b1;
+      end
+    join
+    stall_mode = 1'b0;
+    check_stall_count("random stalls to the end of the frame");
+    check_stall_count("second read");
+    reg_check(SHOT_COUNT, 32'h1);
+    reg_check(FIRE_IGNORED, 32'h0);
+
+    // Both resets together clear a nonzero count
+    bring_up();
+    stall_base = stall_seen;
+    check_stall_count("after both resets");
+
+    // Saturation. The stall outlasts the case player's frame limit, so the
+    // player stops here and the monitor alone takes the beats.
+    fork
+      play_case("average", 1);
+      wait_beats(200);
+    join_any
+    disable fork;
+    hold_ready(65534);
+    check_stall_count("65534 stalls");
+    hold_ready(10);
+    check_stall_count("65544 stalls");
+    check_stall_count("saturated, second read");
+    reg_write(STALL_COUNT, 32'h0000_0001);
+    stall_base = stall_seen;
+    check_stall_count("clear when saturated");
+    hold_ready(3);
+    check_stall_count("3 stalls after the clear");
+
+    // rst_ni alone while counting, then an access at once
+    @(posedge clk_adc_o);
+    ready_off = 1'b1;
+    wait_stalls(100);
+    rst_ni = 1'b0;
+    expect_quiet = 1'b1;
+    stop_traffic();
+    ready_off = 1'b0;
+    #(RST_MIN_NS);
+    rst_ni = 1'b1;
+    expect_quiet = 1'b0;
+    stall_base = stall_seen;
+    check_stall_count("first access after rst_ni in a stall");
+    wait_main_ready();
+    reg_check(TOP_UNLISTED, 32'h0);
+
+    // Counting goes on after the reset
+    stall_mode = 1'b1;
+    play_case("average", 1);
+    stall_mode = 1'b0;
+    check_stall_count("random stalls after rst_ni");
+  endtask
+
   // Watchdog
   initial begin
     realtime limit;
@@ -1156,6 +1364,7 @@
       "resets": test_resets();
       "reset_min": test_reset_min();
       "pll": test_pll();
+      "stall_count": test_stall_count();
       default: fail({"unknown test ", test_name});
     endcase
 
