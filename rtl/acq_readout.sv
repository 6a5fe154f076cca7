// Readout: receive buffers, arbiter, normalizers and the record stream
//
// Each partition's words collect as beats in its own receive buffer. A
// round-robin arbiter takes one complete beat per cycle, normalizes its four
// sums in a six-stage pipeline and hands it to a two-entry output slice. The
// result beat goes through unchanged, with the frame number and the record's
// beat count added. The pipeline advances on a registered enable that holds
// it whenever the output slice could not take one more beat, and each of its
// ranks is clocked only when a valid beat moves into it. Beside the slice,
// a register notes each cycle in which the stream stalls, for the register
// bank's stall counter (from release 1.1).
module acq_readout (
  input  logic         clk_i,
  input  logic         rst_ni,
  input  logic         main_ready_i,
  input  logic         scan_en_i,

  // Partitions
  input  logic [3:0]   rd_valid_i,
  input  logic [3:0]   rd_last_i,
  input  logic [7:0]   rd_chan_i,
  input  logic [127:0] rd_data_i,
  output logic [3:0]   rd_ready_o,

  // Frame
  input  logic         rd_start_i,
  input  logic [3:0]   shots_i,
  input  logic [7:0]   frame_number_i,
  output logic         frame_done_o,

  // Record stream
  output logic [63:0]  rec_data_o,
  output logic         rec_valid_o,
  output logic         rec_last_o,
  output logic [3:0]   rec_chan_o,
  input  logic         rec_ready_i,

  // Stall of the record stream, registered
  output logic         stall_o
);

  localparam int unsigned NORM_LATENCY = 6;

  // Receive buffers
  logic [3:0]  beat_valid;
  logic [63:0] beat_data [4];
  logic [3:0]  beat_last;
  logic [1:0]  beat_chan [4];
  logic [3:0]  beat_pop;

  for (genvar part = 0; part < 4; part++) begin : g_buffer
    acq_receive_buffer u_buffer (
      .clk_i        (clk_i),
      .rst_ni       (rst_ni),
      .scan_en_i    (scan_en_i),
      .rd_valid_i   (rd_valid_i[part]),
      .rd_last_i    (rd_last_i[part]),
      .rd_chan_i    (rd_chan_i[2*part +: 2]),
      .rd_data_i    (rd_data_i[32*part +: 32]),
      .rd_ready_o   (rd_ready_o[part]),
      .beat_valid_o (beat_valid[part]),
      .beat_data_o  (beat_data[part]),
      .beat_last_o  (beat_last[part]),
      .beat_chan_o  (beat_chan[part]),
      .beat_pop_i   (beat_pop[part])
    );
  end

  // Normalizer setting: N = 2^a * m, passed as shift 4-a and odd m
  logic [2:0] norm_shift_q;
  logic [3:0] norm_divisor_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      norm_shift_q   <= 3'd4;
      norm_divisor_q <= 4'd1;
    end else begin
      case (shots_i)
        4'd0:    {norm_shift_q, norm_divisor_q} <= {3'd4, 4'd1};
        4'd1:    {norm_shift_q, norm_divisor_q} <= {3'd3, 4'd1};
        4'd2:    {norm_shift_q, norm_divisor_q} <= {3'd4, 4'd3};
        4'd3:    {norm_shift_q, norm_divisor_q} <= {3'd2, 4'd1};
        4'd4:    {norm_shift_q, norm_divisor_q} <= {3'd4, 4'd5};
        4'd5:    {norm_shift_q, norm_divisor_q} <= {3'd3, 4'd3};
        4'd6:    {norm_shift_q, norm_divisor_q} <= {3'd4, 4'd7};
        4'd7:    {norm_shift_q, norm_divisor_q} <= {3'd1, 4'd1};
        4'd8:    {norm_shift_q, norm_divisor_q} <= {3'd4, 4'd9};
        4'd9:    {norm_shift_q, norm_divisor_q} <= {3'd3, 4'd5};
        4'd10:   {norm_shift_q, norm_divisor_q} <= {3'd4, 4'd11};
        4'd11:   {norm_shift_q, norm_divisor_q} <= {3'd2, 4'd3};
        4'd12:   {norm_shift_q, norm_divisor_q} <= {3'd4, 4'd13};
        4'd13:   {norm_shift_q, norm_divisor_q} <= {3'd3, 4'd7};
        4'd14:   {norm_shift_q, norm_divisor_q} <= {3'd4, 4'd15};
        default: {norm_shift_q, norm_divisor_q} <= {3'd0, 4'd1};
      endcase
    end
  end

  // Pipeline enable
  logic advance_q;

  // Round-robin arbiter over partitions with a complete beat
  logic [1:0] last_grant_q;
  logic [1:0] grant;
  logic       grant_valid;

  always_comb begin
    logic [1:0] candidate;
    grant       = last_grant_q;
    grant_valid = 1'b0;
    for (int offset = 4; offset >= 1; offset--) begin
      candidate = last_grant_q + 2'(offset);
      if (beat_valid[candidate]) begin
        grant       = candidate;
        grant_valid = 1'b1;
      end
    end
  end

  logic grant_load;

  assign grant_load = advance_q && grant_valid;

  always_comb begin
    beat_pop = 4'd0;
    if (grant_load) begin
      beat_pop[grant] = 1'b1;
    end
  end

  // Sample beats sent for each partition's current record
  logic [9:0] beat_count [4];

  for (genvar part = 0; part < 4; part++) begin : g_beat_count
    logic       count_clk;
    logic [9:0] beat_count_q;

    clock_gate u_count_gate (
      .clk_i     (clk_i),
      .en_i      (beat_pop[part] || !rst_ni),
      .test_en_i (scan_en_i),
      .clk_o     (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_ni) begin
      if (!rst_ni) begin
        beat_count_q <= 10'd0;
      end else if (beat_last[part]) begin
        beat_count_q <= 10'd0;
      end else begin
        beat_count_q <= beat_count_q + 10'd1;
      end
    end

    assign beat_count[part] = beat_count_q;
  end

  // Arbiter stage
  logic [63:0] granted_data;
  logic [63:0] result_beat;

  assign granted_data = beat_data[grant];
  assign result_beat  = {beat_count[grant],
                         frame_number_i,
                         granted_data[23],
                         granted_data[22],
                         granted_data[53:32],
                         granted_data[21:0]};

  logic        stage0_valid_q;
  logic        stage0_last_q;
  logic [3:0]  stage0_chan_q;
  logic [63:0] stage0_data_q;
  logic [2:0]  stage0_shift_q;
  logic [3:0]  stage0_divisor_q;

  logic grant_clk;

  clock_gate u_grant_gate (
    .clk_i     (clk_i),
    .en_i      (grant_load || !rst_ni),
    .test_en_i (scan_en_i),
    .clk_o     (grant_clk)
  );

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      stage0_valid_q <= 1'b0;
    end else if (advance_q) begin
      stage0_valid_q <= grant_valid;
    end
  end

  always_ff @(posedge grant_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      last_grant_q     <= 2'd3;
      stage0_last_q    <= 1'b0;
      stage0_chan_q    <= 4'd0;
      stage0_data_q    <= 64'd0;
      stage0_shift_q   <= 3'd0;
      stage0_divisor_q <= 4'd1;
    end else begin
      last_grant_q  <= grant;
      stage0_last_q <= beat_last[grant];
      stage0_chan_q <= {grant, beat_chan[grant]};
      stage0_data_q <= beat_last[grant] ? result_beat : granted_data;
      // A result beat is passed through as N = 16
      stage0_shift_q   <= beat_last[grant] ? 3'd0 : norm_shift_q;
      stage0_divisor_q <= beat_last[grant] ? 4'd1 : norm_divisor_q;
    end
  end

  // Beat valid through the normalizer ranks
  logic [NORM_LATENCY-1:0] tag_valid_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      tag_valid_q <= '0;
    end else if (advance_q) begin
      tag_valid_q <= {tag_valid_q[NORM_LATENCY-2:0], stage0_valid_q};
    end
  end

  // Rank clocks and beat tags
  // rank_clk[s] clocks the registers that take their beat from stage s
  // (stage 0 is the arbiter stage), and only when an advance moves a valid
  // beat out of stage s. A stage without a valid beat has already passed its
  // contents on, so the next rank would only load the same values again. The
  // ranks and the stream are therefore the same as with the pipeline enable
  // alone, in every cycle.
  logic [NORM_LATENCY:0]   stage_valid;
  logic [NORM_LATENCY:0]   stage_load;
  logic [NORM_LATENCY:0]   stage_last;
  logic [3:0]              stage_chan [NORM_LATENCY+1];
  logic [NORM_LATENCY-1:0] rank_clk;

  assign stage_valid   = {tag_valid_q, stage0_valid_q};
  assign stage_load    = stage_valid & {(NORM_LATENCY+1){advance_q}};
  assign stage_last[0] = stage0_last_q;
  assign stage_chan[0] = stage0_chan_q;

  for (genvar rank = 0; rank < NORM_LATENCY; rank++) begin : g_rank
    logic       tag_last_q;
    logic [3:0] tag_chan_q;

    clock_gate u_rank_gate (
      .clk_i     (clk_i),
      .en_i      (stage_load[rank] || !rst_ni),
      .test_en_i (scan_en_i),
      .clk_o     (rank_clk[rank])
    );

    always_ff @(posedge rank_clk[rank] or negedge rst_ni) begin
      if (!rst_ni) begin
        tag_last_q <= 1'b0;
        tag_chan_q <= 4'd0;
      end else begin
        tag_last_q <= stage_last[rank];
        tag_chan_q <= stage_chan[rank];
      end
    end

    assign stage_last[rank+1] = tag_last_q;
    assign stage_chan[rank+1] = tag_chan_q;
  end

  // Normalizers
  logic [63:0] normalized;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    acq_normalizer u_normalizer (
      .rank_clk_i (rank_clk),
      .rst_ni     (rst_ni),
      .sample_i   (stage0_data_q[16*lane +: 16]),
      .shift_i    (stage0_shift_q),
      .divisor_i  (stage0_divisor_q),
      .result_o   (normalized[16*lane +: 16])
    );
  end

  // Output slice: the head drives the record stream, the spare catches the
  // beat that was already in the pipeline when the head stalled. The spare
  // loads on every push and the head on every ready, so that rec_ready_i
  // reaches the data registers through one gate.
  logic        push;
  logic        pop;
  logic        head_load;
  logic        head_valid_q;
  logic [63:0] head_data_q;
  logic        head_last_q;
  logic [3:0]  head_chan_q;
  logic        spare_valid_q;
  logic [63:0] spare_data_q;
  logic        spare_last_q;
  logic [3:0]  spare_chan_q;
  logic [1:0]  fill_next;

  assign push      = stage_load[NORM_LATENCY];
  assign pop       = head_valid_q && rec_ready_i;
  assign head_load = rec_ready_i || !head_valid_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      head_valid_q  <= 1'b0;
      head_data_q   <= 64'd0;
      head_last_q   <= 1'b0;
      head_chan_q   <= 4'd0;
      spare_valid_q <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid_q  <= spare_valid_q || push;
        head_data_q   <= spare_valid_q ? spare_data_q : normalized;
        head_last_q   <= spare_valid_q ? spare_last_q : stage_last[NORM_LATENCY];
        head_chan_q   <= spare_valid_q ? spare_chan_q : stage_chan[NORM_LATENCY];
        spare_valid_q <= spare_valid_q && push;
      end else if (push) begin
        spare_valid_q <= 1'b1;
      end
    end
  end

  logic spare_clk;

  clock_gate u_spare_gate (
    .clk_i     (clk_i),
    .en_i      (push || !rst_ni),
    .test_en_i (scan_en_i),
    .clk_o     (spare_clk)
  );

  always_ff @(posedge spare_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      spare_data_q <= 64'd0;
      spare_last_q <= 1'b0;
      spare_chan_q <= 4'd0;
    end else begin
      spare_data_q <= normalized;
      spare_last_q <= stage_last[NORM_LATENCY];
      spare_chan_q <= stage_chan[NORM_LATENCY];
    end
  end

  assign fill_next = 2'(head_valid_q) + 2'(spare_valid_q) + 2'(push) - 2'(pop);

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      advance_q <= 1'b0;
    end else begin
      advance_q <= (fill_next <= 2'd1);
    end
  end

  // Valid is masked by the lock filter's output, which the reset sources clear
  // at once, so that it is low from power-up before the clock has run and
  // cleared the slice. The mask is taken ahead of the reset tree to keep that
  // tree out of the output path.
  assign rec_valid_o = head_valid_q && main_ready_i;
  assign rec_data_o  = head_data_q;
  assign rec_last_o  = head_last_q;
  assign rec_chan_o  = head_chan_q;

  // Stall: a cycle in which rec_valid_o is high and rec_ready_i low. It is
  // registered here, beside the slice, so that rec_ready_i gains one short
  // branch to one flop, and travels to the register bank from this flop.
  logic stall_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= rec_valid_o && !rec_ready_i;
    end
  end

  assign stall_o = stall_q;

  // Frame end: the sixteenth result beat is accepted
  logic [3:0] result_count_q;
  logic       frame_done_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      result_count_q <= 4'd0;
      frame_done_q   <= 1'b0;
    end else begin
      frame_done_q <= pop && head_last_q && (result_count_q == 4'd15);
      if (rd_start_i) begin
        result_count_q <= 4'd0;
      end else if (pop && head_last_q) begin
        result_count_q <= result_count_q + 4'd1;
      end
    end
  end

  assign frame_done_o = frame_done_q;

  // Slice never overflows
  assert property (@(posedge clk_i) disable iff (!rst_ni)
    push |-> !(spare_valid_q && !head_load));

endmodule
