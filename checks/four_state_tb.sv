// Control outputs of acq_top from an all-X start, in four states
`timescale 1ns/1ps

module four_state_tb;

  // Reset lengths and the points after which an output must be known, as
  // the specification's Resets section gives them: both resets at their
  // minimum length, reg_ack_o low from the third reg_clk edge of the port
  // reset, rec_valid_o low all through the main reset, and every control
  // output known once STATUS shows the main reset released.
  localparam realtime RST_NS         = 200.0;
  localparam realtime RST_REG_NS     = 160.0;
  localparam int      ACK_KNOWN_EDGE = 3;
  localparam realtime POWER_UP_NS    = 20.0;
  localparam int      FRAME_BEATS    = 16 * 257;

  logic [191:0] adc_data_i;
  logic         adc_valid_i;
  logic [63:0]  rec_data_o;
  logic         rec_valid_o;
  logic         rec_last_o;
  logic [3:0]   rec_chan_o;
  logic         rec_ready_i;
  logic         fire_i;
  logic         rst_ni;
  logic         rst_reg_ni;
  logic         reg_clk_i;
  logic         reg_req_i;
  logic         reg_we_i;
  logic [9:0]   reg_addr_i;
  logic [31:0]  reg_wdata_i;
  logic         reg_ack_o;
  logic [31:0]  reg_rdata_o;
  logic         pll_ref_i;
  logic         clk_adc_o;
  logic         clk_pulser_o;
  logic         scan_mode_i;
  logic         scan_en_i;
  logic [8:0]   scan_in_i;
  logic [8:0]   scan_out_o;

  acq_top dut (.*);

  `include "reg_port.svh"

  // Power-up
  // Every input is unknown at first, clocks included.
  initial begin
    {adc_data_i, adc_valid_i, rec_ready_i, fire_i, rst_ni, rst_reg_ni, reg_clk_i, reg_req_i, reg_we_i,
     reg_addr_i, reg_wdata_i, pll_ref_i, scan_mode_i, scan_en_i, scan_in_i} = 'x;
    #(POWER_UP_NS);
    rst_ni      = 1'b0;
    rst_reg_ni  = 1'b0;
    scan_mode_i = 1'b0;
    scan_en_i   = 1'b0;
    scan_in_i   = '0;
    reg_req_i   = 1'b0;
    reg_we_i    = 1'b0;
    reg_addr_i  = '0;
    reg_wdata_i = '0;
    fire_i      = 1'b0;
    adc_valid_i = 1'b0;
    adc_data_i  = '0;
    rec_ready_i = 1'b1;
    pll_ref_i   = 1'b0;
    reg_clk_i   = 1'b0;
  end

  initial begin
    #(POWER_UP_NS + 25.0);
    forever #25.0 pll_ref_i = ~pll_ref_i;
  end

  initial begin
    #(POWER_UP_NS + 7.3);
    forever #20.0 reg_clk_i = ~reg_clk_i;
  end

  // Checks
  // The control outputs are the acknowledge, the record stream's valid, last
  // and channel, both clock outputs, and the scan outputs, which carry the
  // chains' last flops in functional mode. Outputs are sampled off the
  // clock edges, every nanosecond, and each bit keeps its own count.
  localparam int CONTROLS = 18;

  logic [CONTROLS-1:0] control;
  string               control_name [CONTROLS];

  assign control = {reg_ack_o, rec_valid_o, rec_last_o, rec_chan_o, clk_adc_o, clk_pulser_o, scan_out_o};

  initial begin
    control_name[17] = "reg_ack_o";
    control_name[16] = "rec_valid_o";
    control_name[15] = "rec_last_o";
    for (int k = 0; k < 4; k++) begin
      control_name[11 + k] = $sformatf("rec_chan_o[%0d]", k);
    end
    control_name[10] = "clk_adc_o";
    control_name[9]  = "clk_pulser_o";
    for (int k = 0; k < 9; k++) begin
      control_name[k] = $sformatf("scan_out_o[%0d]", k);
    end
  end

  bit      ack_armed;
  bit      valid_armed;
  bit      all_armed;
  int      ack_samples;
  int      ack_wrong;
  int      valid_samples;
  int      valid_wrong;
  int      all_samples;
  int      unknown_count [CONTROLS];
  realtime unknown_first [CONTROLS];
  realtime unknown_last [CONTROLS];
  int      failures;
  realtime ready_time;

  initial begin
    #(POWER_UP_NS + 0.37);
    forever begin
      if (ack_armed) begin
        ack_samples++;
        if ($isunknown(reg_ack_o) || (rst_reg_ni === 1'b0 && reg_ack_o !== 1'b0)) begin
          ack_wrong++;
        end
      end
      if (valid_armed && !all_armed) begin
        valid_samples++;
        if (rec_valid_o !== 1'b0) begin
          valid_wrong++;
        end
      end
      if (all_armed) begin
        all_samples++;
        for (int k = 0; k < CONTROLS; k++) begin
          if ($isunknown(control[k])) begin
            if (unknown_count[k] == 0) begin
              unknown_first[k] = $realtime;
            end
            unknown_count[k]++;
            unknown_last[k] = $realtime;
          end
        end
      end
      #1.0;
    end
  end

  // The main reset is asserted at once by rst_ni, and the port reset takes
  // effect through its synchronizer.
  initial begin
    #(POWER_UP_NS + 0.1);
    valid_armed = 1'b1;
    repeat (ACK_KNOWN_EDGE) @(posedge reg_clk_i);
    ack_armed = 1'b1;
  end

  // Traffic
  // One frame of one shot, so that the record stream runs after reset.
  int beats;

  always @(posedge clk_adc_o) begin
    if (rec_valid_o === 1'b1 && rec_ready_i === 1'b1) begin
      beats++;
    end
  end

  initial begin
    logic [31:0] id;
    #(POWER_UP_NS + RST_REG_NS);
    rst_reg_ni = 1'b1;
    #(RST_NS - RST_REG_NS);
    rst_ni = 1'b1;

    wait_main_ready();
    all_armed = 1'b1;
    ready_time = $realtime;
    reg_read(REG_ID, id);
    reg_write(REG_SHOTS, 32'h0);
    reg_write(REG_CTRL, 32'h1);

    @(negedge clk_adc_o);
    adc_valid_i = 1'b1;
    repeat (64) @(negedge clk_adc_o);
    fire_i = 1'b1;
    @(negedge clk_adc_o);
    fire_i = 1'b0;
    fork
      begin
        wait (beats == FRAME_BEATS);
      end
      begin
        repeat (20000) @(negedge clk_adc_o);
      end
    join_any
    disable fork;
    repeat (64) @(negedge clk_adc_o);
    adc_valid_i = 1'b0;
    repeat (64) @(negedge clk_adc_o);

    if (ack_samples == 0 || valid_samples == 0 || all_samples == 0) begin
      $display("FAIL  no samples taken");
      failures++;
    end
    if (ack_wrong == 0) begin
      $display("PASS  reg_ack_o known from reg_clk edge %0d of the port reset on, and low in that reset (%0d samples)",
               ACK_KNOWN_EDGE, ack_samples);
    end else begin
      $display("FAIL  reg_ack_o unknown, or high in the port reset, in %0d of %0d samples", ack_wrong, ack_samples);
      failures++;
    end
    if (valid_wrong == 0) begin
      $display("PASS  rec_valid_o known and low through the main reset (%0d samples)", valid_samples);
    end else begin
      $display("FAIL  rec_valid_o unknown or high in %0d of %0d samples of the main reset", valid_wrong, valid_samples);
      failures++;
    end
    for (int k = CONTROLS - 1; k >= 0; k--) begin
      if (unknown_count[k] == 0) begin
        $display("PASS  %s known in all %0d samples from the main reset's release at %0.1f ns",
                 control_name[k], all_samples, ready_time);
      end else begin
        $display("FAIL  %s unknown in %0d samples from %0.1f to %0.1f ns, after the release at %0.1f ns",
                 control_name[k], unknown_count[k], unknown_first[k], unknown_last[k], ready_time);
        failures++;
      end
    end
    if (beats != FRAME_BEATS) begin
      $display("FAIL  the frame left %0d of %0d beats", beats, FRAME_BEATS);
      failures++;
    end
    if (id !== 32'h4143_5131) begin
      $display("FAIL  ID reads %08h", id);
      failures++;
    end
    if (failures == 0) begin
      $display("RESULT PASS (%0d beats of traffic after reset)", beats);
    end else begin
      $display("RESULT FAIL (%0d items)", failures);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
