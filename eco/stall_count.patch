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
