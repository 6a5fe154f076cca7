diff --git a/model/acq_model.py b/model/acq_model.py
index 21bcb2f..73f179c 100644
--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -25,12 +25,13 @@ STATUS = 0x002
 REVISION = 0x003  # from release 2.1
 ID_VALUE = 0x41435131
 PLL_CTRL_RESET = 0x00000028
-REVISION_VALUE = 0x00
+REVISION_VALUE = 0x01  # 0x00 in release 2.1
 
 # Top registers
 CTRL = 0x010
 SHOTS = 0x011
 SEQ_STATUS = 0x012
+SEQ_ABANDONED = 1 << 3  # from release 2.2
 FIRE_IGNORED = 0x013
 SHOT_COUNT = 0x014
 STALL_COUNT = 0x015  # from release 1.1
@@ -205,6 +206,7 @@ class AcqModel:
         self.idle_confirmed = True
         self.shot = None
         self.release_pending = False
+        self.abandoned = False
         self.sums = [[0] * RECORD_LENGTH for _ in range(CHANNELS)]
         self.gates = [[None, None] for _ in range(CHANNELS)]
         self.frame_miss = [0] * CHANNELS
@@ -227,9 +229,10 @@ class AcqModel:
     def write(self, address, data):
         if address in TOP_MASK:
             self.top[address] = data & TOP_MASK[address]
-            if address == CTRL and not self.armed():
-                if self.state == "idle" and self.frame_in_progress:
-                    self.release()
+            if address == CTRL and self.armed():
+                self.abandoned = False
+            elif address == CTRL and self.state == "idle" and self.frame_in_progress:
+                self.abandon()
         elif address == FIRE_IGNORED:
             self.fire_ignored = 0
         elif address == SHOT_COUNT:
@@ -260,6 +263,8 @@ class AcqModel:
             if self.state != "idle":
                 raise ProgramError("SEQ_STATUS is read only while the sequencer is idle")
             value = (self.frame_number << 8) | (self.shots_done << 4) | (int(self.frame_in_progress) << 2)
+            if self.abandoned:
+                value |= SEQ_ABANDONED
             mask = 0xFFFFFFFF if self.frame_in_progress else 0xFFFFFF0F
             return value, mask
         if address == FIRE_IGNORED:
@@ -290,6 +295,10 @@ class AcqModel:
         self.shots_done = 0
         self.follow_registers()
 
+    def abandon(self):
+        self.abandoned = True
+        self.release()
+
     def fire(self):
         if not self.armed():
             return "off"
@@ -429,7 +438,7 @@ class AcqModel:
             if tail > 2 and self.settings_pending():
                 raise ProgramError("settings change after a long tail")
             self.release_pending = False
-            self.release()
+            self.abandon()
         return completed
 
     def wait_idle(self):
diff --git a/model/gen_cases.py b/model/gen_cases.py
index d2ca570..c48518d 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -505,7 +505,67 @@ def settings():
     return case
 
 
-CASES = [workload, average, gaps, fire, limits, settings]
+def abandon():
+    case = Case("abandon", 0xAB4D)
+    rnd = case.random
+    for c in range(m.CHANNELS):
+        case.channel(c, ga_width=150 + 5 * c, gb_start=250, gb_width=400)
+    echoes = lambda: [(c, rnd.randrange(10, 200), 1500) for c in range(m.CHANNELS)]
+
+    # A one-shot frame disarmed during its only shot is released without readout
+    case.write(m.CTRL, 1)
+    segment = Segment(seed=case.seed(), length=600)
+    segment.fire(25)
+    case.segment(segment)
+    case.write(m.CTRL, 0)
+    case.segment(Segment(seed=case.seed(), length=4000), tail=0)
+    case.wait_idle(SEQUENCER_IDLE)
+    case.read(m.SEQ_STATUS)
+
+    # Writing ARM 1 clears the flag
+    case.write(m.CTRL, 1)
+    case.read(m.SEQ_STATUS)
+
+    # Four-shot average disarmed from idle after its second shot
+    case.write(m.SHOTS, 3)
+    for shot in range(2):
+        case.shot(echoes=echoes())
+        case.wait_idle(SHOT_RUNNING)
+        case.read(m.SEQ_STATUS)
+    case.write(m.CTRL, 0)
+    case.wait_idle(SEQUENCER_IDLE)
+    case.read(m.SEQ_STATUS)
+
+    # The flag holds while ARM stays clear, through a fire that starts nothing
+    segment = Segment(seed=case.seed(), length=300)
+    segment.fire(40)
+    case.segment(segment)
+    case.read(m.SEQ_STATUS)
+
+    # Re-armed, a four-shot frame runs to its readout
+    case.write(m.CTRL, 1)
+    for shot in range(4):
+        case.shot(echoes=echoes())
+        if shot < 3:
+            case.wait_idle(SHOT_RUNNING)
+    case.frame()
+    case.wait_idle(SEQUENCER_IDLE)
+    case.read(m.SEQ_STATUS)
+
+    # Disarmed with no frame in progress
+    case.write(m.CTRL, 0)
+    case.wait_idle(SEQUENCER_IDLE)
+    case.read(m.SEQ_STATUS)
+    segment = Segment(seed=case.seed(), length=200)
+    segment.fire(30)
+    case.segment(segment)
+    case.read(m.SEQ_STATUS)
+    case.read(m.SHOT_COUNT)
+    case.read(m.FIRE_IGNORED)
+    return case
+
+
+CASES = [workload, average, gaps, fire, limits, settings, abandon]
 
 
 def main():
diff --git a/rtl/acq_shotseq.sv b/rtl/acq_shotseq.sv
index f143e7b..71f833e 100644
--- a/rtl/acq_shotseq.sv
+++ b/rtl/acq_shotseq.sv
@@ -5,7 +5,8 @@
 // pulsed shot_done. After the frame's Nth shot the partitions start their
 // readout, and the frame ends when its last beat leaves. Clearing ARM
 // abandons the frame: the running shot completes and the partitions' working
-// settings are released by shot_first alone.
+// settings are released by shot_first alone. The abandoned flag records that
+// release until ARM is set again.
 module acq_shotseq (
   input  logic        clk_i,
   input  logic        rst_ni,
@@ -138,6 +139,20 @@ module acq_shotseq (
     end
   end
 
+  // Frame abandoned flag
+  // The release state is entered only when a frame is given up, so the flag
+  // is set there and held while ARM stays clear. In the release cycle the
+  // set wins over a clear by ARM.
+  logic abandoned_q;
+
+  always_ff @(posedge clk_i or negedge rst_ni) begin
+    if (!rst_ni) begin
+      abandoned_q <= 1'b0;
+    end else begin
+      abandoned_q <= (state_q == SEQ_RELEASE) || (abandoned_q && !arm_i);
+    end
+  end
+
   // Frame number
   logic [7:0] frame_number_q;
   logic       frame_number_clk;
@@ -212,7 +227,7 @@ module acq_shotseq (
 
   assign seq_status_o = {frame_number_q,
                          shots_completed_q[3:0],
-                         1'b0,
+                         abandoned_q,
                          frame_active_q,
                          state_q == SEQ_READOUT,
                          state_q == SEQ_SHOT};
diff --git a/rtl/metal_revision.sv b/rtl/metal_revision.sv
index 91249ff..3220120 100644
--- a/rtl/metal_revision.sv
+++ b/rtl/metal_revision.sv
@@ -6,7 +6,8 @@ module metal_revision (
   // Each bit has a tie-high and a tie-low side by side, and a metal-only
   // change moves the bit's join from one cell of its pair to the other. Both
   // cells carry keep, because synthesis would otherwise remove the partner
-  // that drives nothing. Release 2.1 joins every bit to its tie-low.
+  // that drives nothing. Release 2.1 joined every bit to its tie-low, and
+  // release 2.2 moves bit 0 to its tie-high.
   for (genvar index = 0; index < 8; index++) begin : g_bit
     logic high;
     logic low;
@@ -21,7 +22,11 @@ module metal_revision (
       .L_LO (low)
     );
 
-    assign revision_o[index] = low;
+    if (index == 0) begin : g_high
+      assign revision_o[index] = high;
+    end else begin : g_low
+      assign revision_o[index] = low;
+    end
   end
 
 endmodule
diff --git a/tb/acq_tb.sv b/tb/acq_tb.sv
index 018fb4b..80d7a1e 100644
--- a/tb/acq_tb.sv
+++ b/tb/acq_tb.sv
@@ -7,6 +7,7 @@ module acq_tb;
   localparam logic [9:0] ID           = 10'h000;
   localparam logic [9:0] PLL_CTRL     = 10'h001;
   localparam logic [9:0] STATUS       = 10'h002;
+  localparam logic [9:0] REVISION     = 10'h003;
   localparam logic [9:0] CTRL         = 10'h010;
   localparam logic [9:0] SHOTS        = 10'h011;
   localparam logic [9:0] SEQ_STATUS   = 10'h012;
@@ -17,6 +18,7 @@ module acq_tb;
 
   localparam logic [31:0] ID_VALUE       = 32'h4143_5131;
   localparam logic [31:0] PLL_CTRL_RESET = 32'h0000_0028;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0001;
 
   localparam int GAIN_OFFSET  = 1;
   localparam int IFACE_OFFSET = 10;
@@ -614,8 +616,8 @@ module acq_tb;
 
     foreach (program_words[i]) program_words[i] = '0;
     foreach (expected[i]) expected[i] = '0;
-    $readmemh({"tests/cases/", name, ".prog.hex"}, program_words);
-    $readmemh({"tests/cases/", name, ".beats.hex"}, expected);
+    $readmemh({"build/acq_top_eco2/src/tests/cases/", name, ".prog.hex"}, program_words);
+    $readmemh({"build/acq_top_eco2/src/tests/cases/", name, ".beats.hex"}, expected);
     frames_in_case = count_frames();
     monitor_start(frames_in_case < frame_limit ? frames_in_case : frame_limit);
     if (frames_expected == 0) begin
@@ -681,7 +683,7 @@ module acq_tb;
     reg_check(ID, ID_VALUE);
     for (int a = 3; a < 16; a++) begin
       reg_write(10'(a), 32'hFFFF_FFFF);
-      reg_check(10'(a), 32'h0);
+      reg_check(10'(a), 10'(a) == REVISION ? REVISION_VALUE : 32'h0);
     end
     reg_check(PLL_CTRL, PLL_CTRL_RESET);
 
@@ -1354,6 +1356,13 @@ module acq_tb;
       "fire": play_case("fire");
       "limits": play_case("limits");
       "settings": play_case("settings");
+      // The fire case also abandons a frame, and shares this run, since
+      // a configuration runs at most twelve
+      "abandon": begin
+        play_case("fire");
+        bring_up();
+        play_case("abandon");
+      end
       "stall": begin
         stall_mode = 1'b1;
         play_case("average");
diff --git a/tests/revision_tb.sv b/tests/revision_tb.sv
index 7fc9188..6e153b2 100644
--- a/tests/revision_tb.sv
+++ b/tests/revision_tb.sv
@@ -5,7 +5,7 @@ module revision_tb;
 
   // Register map
   localparam logic [9:0] REVISION = 10'h003;
-  localparam logic [7:0] REVISION_VALUE = 8'h00;
+  localparam logic [7:0] REVISION_VALUE = 8'h01;
 
   localparam realtime RST_MIN_NS     = 200.0;
   localparam realtime RST_REG_MIN_NS = 160.0;
