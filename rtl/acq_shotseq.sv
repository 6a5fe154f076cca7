// Shot sequencer
//
// An armed fire in the idle state starts a shot, marked as the first of a
// frame when no frame is in progress. A shot ends once every partition has
// pulsed shot_done. After the frame's Nth shot the partitions start their
// readout, and the frame ends when its last beat leaves. Clearing ARM
// abandons the frame: the running shot completes and the partitions' working
// settings are released by shot_first alone. The abandoned flag records that
// release until ARM is set again.
module acq_shotseq (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        scan_en_i,
  input  logic        fire_i,
  input  logic        arm_i,
  input  logic        test_i,
  input  logic [3:0]  shots_i,
  input  logic        fire_ignored_clear_i,
  input  logic        shot_count_clear_i,
  input  logic [3:0]  shot_done_i,
  input  logic        frame_done_i,
  output logic        shot_start_o,
  output logic        shot_first_o,
  output logic        rd_start_o,
  output logic [3:0]  shots_latched_o,
  output logic [7:0]  frame_number_o,
  output logic [15:0] seq_status_o,
  output logic [15:0] fire_ignored_o,
  output logic [15:0] shot_count_o
);

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_SHOT,
    SEQ_READOUT,
    SEQ_RELEASE
  } seq_state_e;

  // Fire and done inputs
  logic       fire_q;
  logic [3:0] done_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      fire_q <= 1'b0;
      done_q <= 4'd0;
    end else begin
      fire_q <= fire_i;
      done_q <= shot_done_i;
    end
  end

  // Sequencer state
  seq_state_e state_q;
  logic       frame_active_q;
  logic [4:0] shots_completed_q;
  logic [3:0] shots_latched_q;
  logic [3:0] done_seen_q;
  logic       shot_start_q;
  logic       shot_first_q;
  logic       rd_start_q;

  logic       fire_accept;
  logic       fire_ignored;
  logic [3:0] done_all;
  logic       shot_end;
  logic       last_shot;
  logic       abandon;
  logic       frame_end;

  // A fire during a memory self-test is neither taken nor counted
  assign fire_accept  = fire_q && arm_i && !test_i && (state_q == SEQ_IDLE);
  assign fire_ignored = fire_q && arm_i && !test_i && (state_q != SEQ_IDLE);
  assign done_all     = done_seen_q | done_q;
  assign shot_end     = (state_q == SEQ_SHOT) && (done_all == 4'hF);
  assign last_shot    = (shots_completed_q == {1'b0, shots_latched_q});
  assign abandon      = (state_q == SEQ_IDLE) && frame_active_q && !arm_i;
  assign frame_end    = (state_q == SEQ_READOUT) && frame_done_i;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      state_q           <= SEQ_IDLE;
      frame_active_q    <= 1'b0;
      shots_completed_q <= 5'd0;
      shots_latched_q   <= 4'd0;
      done_seen_q       <= 4'd0;
      shot_start_q      <= 1'b0;
      shot_first_q      <= 1'b0;
      rd_start_q        <= 1'b0;
    end else begin
      shot_start_q <= 1'b0;
      shot_first_q <= 1'b0;
      rd_start_q   <= 1'b0;
      case (state_q)
        SEQ_IDLE: begin
          if (fire_accept) begin
            state_q      <= SEQ_SHOT;
            done_seen_q  <= 4'd0;
            shot_start_q <= 1'b1;
            shot_first_q <= !frame_active_q;
            if (!frame_active_q) begin
              frame_active_q  <= 1'b1;
              shots_latched_q <= shots_i;
            end
          end else if (abandon) begin
            state_q      <= SEQ_RELEASE;
            shot_first_q <= 1'b1;
          end
        end
        SEQ_SHOT: begin
          done_seen_q <= done_all;
          if (shot_end) begin
            shots_completed_q <= shots_completed_q + 5'd1;
            if (!arm_i) begin
              state_q      <= SEQ_RELEASE;
              shot_first_q <= 1'b1;
            end else if (last_shot) begin
              state_q    <= SEQ_READOUT;
              rd_start_q <= 1'b1;
            end else begin
              state_q <= SEQ_IDLE;
            end
          end
        end
        SEQ_READOUT: begin
          if (frame_done_i) begin
            state_q           <= SEQ_IDLE;
            frame_active_q    <= 1'b0;
            shots_completed_q <= 5'd0;
          end
        end
        SEQ_RELEASE: begin
          state_q           <= SEQ_IDLE;
          frame_active_q    <= 1'b0;
          shots_completed_q <= 5'd0;
        end
        default: begin
          state_q <= SEQ_IDLE;
        end
      endcase
    end
  end

  // Frame abandoned flag
  // The release state is entered only when a frame is given up, so the flag
  // is set there and held while ARM stays clear. In the release cycle the
  // set wins over a clear by ARM.
  logic abandoned_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      abandoned_q <= 1'b0;
    end else begin
      abandoned_q <= (state_q == SEQ_RELEASE) || (abandoned_q && !arm_i);
    end
  end

  // Frame number
  logic [7:0] frame_number_q;
  logic       frame_number_clk;

  clock_gate u_frame_number_gate (
    .clk_i     (clk_i),
    .en_i      (frame_end || !rst_ni),
    .test_en_i (scan_en_i),
    .clk_o     (frame_number_clk)
  );

  always_ff @(posedge frame_number_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      frame_number_q <= 8'd0;
    end else begin
      frame_number_q <= frame_number_q + 8'd1;
    end
  end

  // Saturating event counters; a write clears them
  logic [15:0] fire_ignored_q;
  logic [15:0] shot_count_q;
  logic        fire_ignored_load;
  logic        shot_count_load;
  logic        fire_ignored_clk;
  logic        shot_count_clk;

  assign fire_ignored_load = fire_ignored_clear_i || (fire_ignored && (fire_ignored_q != 16'hFFFF));
  assign shot_count_load   = shot_count_clear_i || (fire_accept && (shot_count_q != 16'hFFFF));

  clock_gate u_fire_ignored_gate (
    .clk_i     (clk_i),
    .en_i      (fire_ignored_load || !rst_ni),
    .test_en_i (scan_en_i),
    .clk_o     (fire_ignored_clk)
  );

  clock_gate u_shot_count_gate (
    .clk_i     (clk_i),
    .en_i      (shot_count_load || !rst_ni),
    .test_en_i (scan_en_i),
    .clk_o     (shot_count_clk)
  );

  always_ff @(posedge fire_ignored_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      fire_ignored_q <= 16'd0;
    end else if (fire_ignored_clear_i) begin
      fire_ignored_q <= 16'd0;
    end else begin
      fire_ignored_q <= fire_ignored_q + 16'd1;
    end
  end

  always_ff @(posedge shot_count_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      shot_count_q <= 16'd0;
    end else if (shot_count_clear_i) begin
      shot_count_q <= 16'd0;
    end else begin
      shot_count_q <= shot_count_q + 16'd1;
    end
  end

  assign shot_start_o    = shot_start_q;
  assign shot_first_o    = shot_first_q;
  assign rd_start_o      = rd_start_q;
  assign shots_latched_o = shots_latched_q;
  assign frame_number_o  = frame_number_q;
  assign fire_ignored_o  = fire_ignored_q;
  assign shot_count_o    = shot_count_q;

  assign seq_status_o = {frame_number_q,
                         shots_completed_q[3:0],
                         abandoned_q,
                         frame_active_q,
                         state_q == SEQ_READOUT,
                         state_q == SEQ_SHOT};

  assert property (@(posedge clk_i) disable iff (!rst_ni)
    !(shot_start_q && rd_start_q));
  assert property (@(posedge clk_i) disable iff (!rst_ni)
    (state_q == SEQ_SHOT) |-> (shots_completed_q <= {1'b0, shots_latched_q}));

endmodule
