// One channel's setting registers, their read-back and the working copies.
// Writes land in the registers at once. The working copies follow the
// registers while no frame is in progress and hold still while frozen_i is
// set, so a frame runs on the settings it started with.
module acq_chan_settings (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        scan_en_i,
  input  logic        write_i,
  input  logic [3:0]  write_offset_i,
  input  logic [15:0] wdata_i,
  input  logic [3:0]  read_offset_i,
  output logic [15:0] rdata_o,
  input  logic [15:0] iface_i,
  input  logic        frozen_i,
  output logic        track_o,
  output logic [3:0]  dc_shift_o,
  output logic [11:0] gain_o,
  output logic [10:0] thresh_o,
  output logic [11:0] win_start_o,
  output logic [11:0] win_width_o,
  output logic [11:0] rec_start_o,
  output logic [9:0]  ga_start_o,
  output logic [9:0]  ga_width_o,
  output logic [9:0]  gb_start_o,
  output logic [9:0]  gb_width_o
);

  // Register offsets
  localparam logic [3:0] CH_CTRL   = 4'd0;
  localparam logic [3:0] GAIN      = 4'd1;
  localparam logic [3:0] THRESH    = 4'd2;
  localparam logic [3:0] WIN_START = 4'd3;
  localparam logic [3:0] WIN_WIDTH = 4'd4;
  localparam logic [3:0] REC_START = 4'd5;
  localparam logic [3:0] GA_START  = 4'd6;
  localparam logic [3:0] GA_WIDTH  = 4'd7;
  localparam logic [3:0] GB_START  = 4'd8;
  localparam logic [3:0] GB_WIDTH  = 4'd9;
  localparam logic [3:0] IFACE     = 4'd10;

  logic [4:0]  ch_ctrl_q;
  logic [11:0] gain_q;
  logic [10:0] thresh_q;
  logic [11:0] win_start_q;
  logic [11:0] win_width_q;
  logic [11:0] rec_start_q;
  logic [9:0]  ga_start_q;
  logic [9:0]  ga_width_q;
  logic [9:0]  gb_start_q;
  logic [9:0]  gb_width_q;

  // Registers
  acq_setting_reg #(.WIDTH(5), .RESET(16'h0011)) u_ch_ctrl (
    .clk_i     (clk_i),
    .rst_ni    (rst_ni),
    .scan_en_i (scan_en_i),
    .write_i   (write_i && write_offset_i == CH_CTRL),
    .wdata_i   ({wdata_i[7:4], wdata_i[0]}),
    .value_o   (ch_ctrl_q)
  );

  acq_setting_reg #(.WIDTH(12), .RESET(16'h0100)) u_gain (
    .clk_i     (clk_i),
    .rst_ni    (rst_ni),
    .scan_en_i (scan_en_i),
    .write_i   (write_i && write_offset_i == GAIN),
    .wdata_i   (wdata_i[11:0]),
    .value_o   (gain_q)
  );

  acq_setting_reg #(.WIDTH(11), .RESET(16'h0200)) u_thresh (
    .clk_i     (clk_i),
    .rst_ni    (rst_ni),
    .scan_en_i (scan_en_i),
    .write_i   (write_i && write_offset_i == THRESH),
    .wdata_i   (wdata_i[10:0]),
    .value_o   (thresh_q)
  );

  acq_setting_reg #(.WIDTH(12), .RESET(16'h0000)) u_win_start (
    .clk_i     (clk_i),
    .rst_ni    (rst_ni),
    .scan_en_i (scan_en_i),
    .write_i   (write_i && write_offset_i == WIN_START),
    .wdata_i   (wdata_i[11:0]),
    .value_o   (win_start_q)
  );

  acq_setting_reg #(.WIDTH(12), .RESET(16'h0400)) u_win_width (
    .clk_i     (clk_i),
    .rst_ni    (rst_ni),
    .scan_en_i (scan_en_i),
    .write_i   (write_i && write_offset_i == WIN_WIDTH),
    .wdata_i   (wdata_i[11:0]),
    .value_o   (win_width_q)
  );

  acq_setting_reg #(.WIDTH(12), .RESET(16'h0000)) u_rec_start (
    .clk_i     (clk_i),
    .rst_ni    (rst_ni),
    .scan_en_i (scan_en_i),
    .write_i   (write_i && write_offset_i == REC_START),
    .wdata_i   (wdata_i[11:0]),
    .value_o   (rec_start_q)
  );

  acq_setting_reg #(.WIDTH(10), .RESET(16'h0000)) u_ga_start (
    .clk_i     (clk_i),
    .rst_ni    (rst_ni),
    .scan_en_i (scan_en_i),
    .write_i   (write_i && write_offset_i == GA_START),
    .wdata_i   (wdata_i[9:0]),
    .value_o   (ga_start_q)
  );

  acq_setting_reg #(.WIDTH(10), .RESET(16'h0000)) u_ga_width (
    .clk_i     (clk_i),
    .rst_ni    (rst_ni),
    .scan_en_i (scan_en_i),
    .write_i   (write_i && write_offset_i == GA_WIDTH),
    .wdata_i   (wdata_i[9:0]),
    .value_o   (ga_width_q)
  );

  acq_setting_reg #(.WIDTH(10), .RESET(16'h0000)) u_gb_start (
    .clk_i     (clk_i),
    .rst_ni    (rst_ni),
    .scan_en_i (scan_en_i),
    .write_i   (write_i && write_offset_i == GB_START),
    .wdata_i   (wdata_i[9:0]),
    .value_o   (gb_start_q)
  );

  acq_setting_reg #(.WIDTH(10), .RESET(16'h0000)) u_gb_width (
    .clk_i     (clk_i),
    .rst_ni    (rst_ni),
    .scan_en_i (scan_en_i),
    .write_i   (write_i && write_offset_i == GB_WIDTH),
    .wdata_i   (wdata_i[9:0]),
    .value_o   (gb_width_q)
  );

  // Read-back
  always_comb begin
    case (read_offset_i)
      CH_CTRL:   rdata_o = {8'd0, ch_ctrl_q[4:1], 3'd0, ch_ctrl_q[0]};
      GAIN:      rdata_o = 16'(gain_q);
      THRESH:    rdata_o = 16'(thresh_q);
      WIN_START: rdata_o = 16'(win_start_q);
      WIN_WIDTH: rdata_o = 16'(win_width_q);
      REC_START: rdata_o = 16'(rec_start_q);
      GA_START:  rdata_o = 16'(ga_start_q);
      GA_WIDTH:  rdata_o = 16'(ga_width_q);
      GB_START:  rdata_o = 16'(gb_start_q);
      GB_WIDTH:  rdata_o = 16'(gb_width_q);
      IFACE:     rdata_o = iface_i;
      default:   rdata_o = '0;
    endcase
  end

  // Working copies
  logic stale_q;
  logic work_clk;

  // The copies are clocked only after a register write, because until then
  // they already equal the registers. A write during a frame stays pending
  // until the frame releases them.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      stale_q <= 1'b0;
    end else begin
      stale_q <= write_i || (stale_q && frozen_i);
    end
  end

  // Open during reset, so that these flops also clear on a clock edge when
  // a simulation starts with the reset already low and sees no reset edge
  clock_gate u_work_gate (
    .clk_i     (clk_i),
    .en_i      ((stale_q && !frozen_i) || !rst_ni),
    .test_en_i (scan_en_i),
    .clk_o     (work_clk)
  );

  always_ff @(posedge work_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      track_o     <= 1'b1;
      dc_shift_o  <= 4'd8;
      gain_o      <= 12'h100;
      thresh_o    <= 11'h200;
      win_start_o <= '0;
      win_width_o <= 12'h400;
      rec_start_o <= '0;
      ga_start_o  <= '0;
      ga_width_o  <= '0;
      gb_start_o  <= '0;
      gb_width_o  <= '0;
    end else begin
      track_o     <= ch_ctrl_q[0];
      dc_shift_o  <= ch_ctrl_q[4:1];
      gain_o      <= gain_q;
      thresh_o    <= thresh_q;
      win_start_o <= win_start_q;
      win_width_o <= win_width_q;
      rec_start_o <= rec_start_q;
      ga_start_o  <= ga_start_q;
      ga_width_o  <= ga_width_q;
      gb_start_o  <= gb_start_q;
      gb_width_o  <= gb_width_q;
    end
  end

  // Copies without a pending write equal the registers
  copies_settled: assert property (@(posedge clk_i) disable iff (!rst_ni)
    !stale_q |-> {dc_shift_o, track_o} == ch_ctrl_q && gain_o == gain_q && thresh_o == thresh_q
      && win_start_o == win_start_q && win_width_o == win_width_q && rec_start_o == rec_start_q
      && ga_start_o == ga_start_q && ga_width_o == ga_width_q && gb_start_o == gb_start_q
      && gb_width_o == gb_width_q);

endmodule
