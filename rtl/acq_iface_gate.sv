// Interface gate, which finds the front-wall echo and registers the record decision.
// The fire mark joins the first valid sample at edge 3, which is position 0,
// and the position counter then follows valid samples at edge 4. Window flags
// are compared at edge 4 and registered, so the decision at edge 6 only adds
// the magnitude test. The decision comes from the first crossing in the
// window, from the window's last position, or from the fixed start.
module acq_iface_gate #(
  parameter int PRETRIG_DEPTH = 32
) (
  input  logic               clk_i,
  input  logic               rst_ni,
  input  logic               scan_en_i,
  input  logic               mark_i,
  input  logic               first_i,
  input  logic               valid3_i,
  input  logic               valid4_i,
  input  logic               valid5_i,
  input  logic signed [11:0] sample5_i,
  input  logic               track_i,
  input  logic        [10:0] thresh_i,
  input  logic        [11:0] win_start_i,
  input  logic        [11:0] win_width_i,
  input  logic        [11:0] rec_start_i,
  output logic               decide_next_o,
  output logic               decide_o,
  output logic               frame_miss_o,
  output logic        [15:0] iface_o
);

  localparam int P = PRETRIG_DEPTH - 1;
  localparam logic [13:0] POS_MAX = 14'd16383;

  // Derived settings
  logic [13:0] end_pos_q;
  logic        window_on_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      end_pos_q   <= '0;
      window_on_q <= 1'b0;
    end else begin
      window_on_q <= track_i && (win_width_i != '0);
      if (!track_i) begin
        end_pos_q <= 14'(rec_start_i) + 14'(P);
      end else if (win_width_i == '0) begin
        end_pos_q <= 14'(win_start_i);
      end else begin
        end_pos_q <= 14'(win_start_i) + 14'(win_width_i) - 14'd1;
      end
    end
  end

  // Fire mark at edge 3
  logic mark_wait_q;
  logic mark3;

  assign mark3 = (mark_i || mark_wait_q) && valid3_i;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      mark_wait_q <= 1'b0;
    end else begin
      mark_wait_q <= (mark_i || mark_wait_q) && !valid3_i;
    end
  end

  // Position at edge 4
  logic [13:0] pos4_q;
  logic        mark4_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      pos4_q  <= '0;
      mark4_q <= 1'b0;
    end else begin
      mark4_q <= mark3;
      if (mark3) begin
        pos4_q <= '0;
      end else if (valid3_i && pos4_q != POS_MAX) begin
        pos4_q <= pos4_q + 14'd1;
      end
    end
  end

  // Window flags at edge 5
  logic [13:0] pos5_q;
  logic        mark5_q;
  logic        in_window5_q;
  logic        at_end5_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      pos5_q       <= '0;
      mark5_q      <= 1'b0;
      in_window5_q <= 1'b0;
      at_end5_q    <= 1'b0;
    end else begin
      pos5_q       <= pos4_q;
      mark5_q      <= mark4_q && valid4_i;
      in_window5_q <= window_on_q && pos4_q >= 14'(win_start_i) && pos4_q <= end_pos_q;
      at_end5_q    <= pos4_q == end_pos_q;
    end
  end

  // Decision at edge 6
  logic        seek_q;
  logic        seeking;
  logic [10:0] magnitude;
  logic        crossing;

  assign seeking   = seek_q || mark5_q;
  assign magnitude = sample5_i[11] ? 11'(-sample5_i) : sample5_i[10:0];
  assign crossing  = in_window5_q && magnitude >= thresh_i;

  assign decide_next_o = seeking && valid5_i && (crossing || at_end5_q);

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      seek_q   <= 1'b0;
      decide_o <= 1'b0;
    end else begin
      seek_q   <= seeking && !decide_next_o;
      decide_o <= decide_next_o;
    end
  end

  // Decision result, clocked only by a decision. The gate is also open
  // during reset, so that the result clears when a simulation starts with
  // the reset already low.
  logic result_clk;

  clock_gate u_result_gate (
    .clk_i     (clk_i),
    .en_i      (decide_next_o || !rst_ni),
    .test_en_i (scan_en_i),
    .clk_o     (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      frame_miss_o <= 1'b0;
      iface_o      <= '0;
    end else begin
      iface_o      <= {track_i && !crossing, 1'b0, pos5_q};
      frame_miss_o <= (frame_miss_o && !first_i) || (track_i && !crossing);
    end
  end

  // One decision per mark
  mark_while_seeking: assert property (@(posedge clk_i) disable iff (!rst_ni)
    mark_i |-> !seek_q && !mark_wait_q);

endmodule
