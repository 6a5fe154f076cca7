// Partition control with reset retiming, settings, shot fan-out and readout.
// A setting read passes the pin registers, one more register stage and the
// output register, three cycles in all. A setting strobe that follows one in
// the cycle before addresses the partition's self-test word instead of a
// channel register. Readout walks channels 0 to 3 and words 0 to 513 and
// issues a word in each cycle in which the registered ready is high. Sum
// words come from the channel's SRAM read data register and the two result
// words from its gates, joined at the output register.
module acq_quad_ctrl (
  input  logic              clk_i,
  input  logic              rst_ni,
  input  logic              scan_mode_i,
  input  logic              scan_en_i,
  output logic              rst_no,
  input  logic              shot_start_i,
  input  logic              shot_first_i,
  output logic              shot_done_o,
  input  logic              cfg_en_i,
  input  logic              cfg_we_i,
  input  logic [5:0]        cfg_addr_i,
  input  logic [15:0]       cfg_wdata_i,
  output logic [15:0]       cfg_rdata_o,
  input  logic              rd_start_i,
  input  logic              rd_ready_i,
  output logic              rd_valid_o,
  output logic              rd_last_o,
  output logic [1:0]        rd_chan_o,
  output logic [31:0]       rd_data_o,
  output logic              mark_o,
  output logic              first_o,
  output logic [3:0]        track_o,
  output logic [3:0][3:0]   dc_shift_o,
  output logic [3:0][11:0]  gain_o,
  output logic [3:0][10:0]  thresh_o,
  output logic [3:0][11:0]  win_start_o,
  output logic [3:0][11:0]  win_width_o,
  output logic [3:0][11:0]  rec_start_o,
  output logic [3:0][9:0]   ga_start_o,
  output logic [3:0][9:0]   ga_width_o,
  output logic [3:0][9:0]   gb_start_o,
  output logic [3:0][9:0]   gb_width_o,
  input  logic [3:0][15:0]  iface_i,
  input  logic [3:0]        done_i,
  output logic [3:0]        read_en_o,
  output logic [8:0]        read_addr_o,
  input  logic [3:0][31:0]  rdata_i,
  input  logic [3:0][23:0]  result_a_i,
  input  logic [3:0][21:0]  result_b_i,
  output logic              mbist_start_o,
  input  logic              mbist_running_i,
  input  logic              mbist_done_i,
  input  logic [3:0]        mbist_fail_i
);

  // Main reset, retimed by one flop and bypassed in scan mode
  logic rst_q;
  logic rst_n;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      rst_q <= 1'b0;
    end else begin
      rst_q <= 1'b1;
    end
  end

  assign rst_n  = scan_mode_i ? rst_ni : rst_q;
  assign rst_no = rst_n;

  // Pin registers
  logic        shot_start_q;
  logic        shot_first_q;
  logic        cfg_en_q;
  logic        cfg_en_last_q;
  logic        cfg_we_q;
  logic [5:0]  cfg_addr_q;
  logic [15:0] cfg_wdata_q;
  logic        rd_start_q;
  logic        rd_ready_q;

  always_ff @(posedge clk_i or negedge rst_n) begin
    if (!rst_n) begin
      shot_start_q  <= 1'b0;
      shot_first_q  <= 1'b0;
      cfg_en_q      <= 1'b0;
      cfg_en_last_q <= 1'b0;
      cfg_we_q      <= 1'b0;
      cfg_addr_q    <= '0;
      cfg_wdata_q   <= '0;
      rd_start_q    <= 1'b0;
      rd_ready_q    <= 1'b0;
    end else begin
      shot_start_q  <= shot_start_i;
      shot_first_q  <= shot_first_i;
      cfg_en_q      <= cfg_en_i;
      cfg_en_last_q <= cfg_en_q;
      cfg_we_q      <= cfg_we_i;
      cfg_addr_q    <= cfg_addr_i;
      cfg_wdata_q   <= cfg_wdata_i;
      rd_start_q    <= rd_start_i;
      rd_ready_q    <= rd_ready_i;
    end
  end

  // Shot marks and frame state
  logic first_q;
  logic frozen_q;
  logic readout_end;

  assign mark_o  = shot_start_q;
  assign first_o = first_q;

  always_ff @(posedge clk_i or negedge rst_n) begin
    if (!rst_n) begin
      first_q  <= 1'b0;
      frozen_q <= 1'b0;
    end else begin
      if (shot_start_q) begin
        first_q <= shot_first_q;
      end
      if (shot_start_q && shot_first_q) begin
        frozen_q <= 1'b1;
      end else if (shot_first_q || readout_end) begin
        frozen_q <= 1'b0;
      end
    end
  end

  // Shot completion over the four channels
  logic [3:0] done_seen_q;
  logic [3:0] done_all;

  assign done_all = done_seen_q | done_i;

  always_ff @(posedge clk_i or negedge rst_n) begin
    if (!rst_n) begin
      done_seen_q <= '0;
      shot_done_o <= 1'b0;
    end else begin
      shot_done_o <= &done_all;
      done_seen_q <= &done_all ? 4'd0 : done_all;
    end
  end

  // Channel and partition accesses
  // The top sends a channel access as a single strobe, and the self-test
  // word as two strobes in a row. No write to the channel range can then
  // start a test.
  logic channel_access;
  logic partition_access;

  assign channel_access   = cfg_en_q && !cfg_en_last_q;
  assign partition_access = cfg_en_q && cfg_en_last_q;
  assign mbist_start_o    = partition_access && cfg_we_q && cfg_wdata_q[0];

  // Channel settings
  logic [3:0]       set_write;
  logic [3:0][15:0] set_rdata;
  logic             read_q;
  logic             partition_read_q;
  logic [5:0]       read_addr_q;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      set_write[c] = channel_access && cfg_we_q && cfg_addr_q[5:4] == 2'(c);
    end
  end

  acq_chan_settings u_set0 (
    .clk_i          (clk_i),
    .rst_ni         (rst_n),
    .scan_en_i      (scan_en_i),
    .write_i        (set_write[0]),
    .write_offset_i (cfg_addr_q[3:0]),
    .wdata_i        (cfg_wdata_q),
    .read_offset_i  (read_addr_q[3:0]),
    .rdata_o        (set_rdata[0]),
    .iface_i        (iface_i[0]),
    .frozen_i       (frozen_q),
    .track_o        (track_o[0]),
    .dc_shift_o     (dc_shift_o[0]),
    .gain_o         (gain_o[0]),
    .thresh_o       (thresh_o[0]),
    .win_start_o    (win_start_o[0]),
    .win_width_o    (win_width_o[0]),
    .rec_start_o    (rec_start_o[0]),
    .ga_start_o     (ga_start_o[0]),
    .ga_width_o     (ga_width_o[0]),
    .gb_start_o     (gb_start_o[0]),
    .gb_width_o     (gb_width_o[0])
  );

  acq_chan_settings u_set1 (
    .clk_i          (clk_i),
    .rst_ni         (rst_n),
    .scan_en_i      (scan_en_i),
    .write_i        (set_write[1]),
    .write_offset_i (cfg_addr_q[3:0]),
    .wdata_i        (cfg_wdata_q),
    .read_offset_i  (read_addr_q[3:0]),
    .rdata_o        (set_rdata[1]),
    .iface_i        (iface_i[1]),
    .frozen_i       (frozen_q),
    .track_o        (track_o[1]),
    .dc_shift_o     (dc_shift_o[1]),
    .gain_o         (gain_o[1]),
    .thresh_o       (thresh_o[1]),
    .win_start_o    (win_start_o[1]),
    .win_width_o    (win_width_o[1]),
    .rec_start_o    (rec_start_o[1]),
    .ga_start_o     (ga_start_o[1]),
    .ga_width_o     (ga_width_o[1]),
    .gb_start_o     (gb_start_o[1]),
    .gb_width_o     (gb_width_o[1])
  );

  acq_chan_settings u_set2 (
    .clk_i          (clk_i),
    .rst_ni         (rst_n),
    .scan_en_i      (scan_en_i),
    .write_i        (set_write[2]),
    .write_offset_i (cfg_addr_q[3:0]),
    .wdata_i        (cfg_wdata_q),
    .read_offset_i  (read_addr_q[3:0]),
    .rdata_o        (set_rdata[2]),
    .iface_i        (iface_i[2]),
    .frozen_i       (frozen_q),
    .track_o        (track_o[2]),
    .dc_shift_o     (dc_shift_o[2]),
    .gain_o         (gain_o[2]),
    .thresh_o       (thresh_o[2]),
    .win_start_o    (win_start_o[2]),
    .win_width_o    (win_width_o[2]),
    .rec_start_o    (rec_start_o[2]),
    .ga_start_o     (ga_start_o[2]),
    .ga_width_o     (ga_width_o[2]),
    .gb_start_o     (gb_start_o[2]),
    .gb_width_o     (gb_width_o[2])
  );

  acq_chan_settings u_set3 (
    .clk_i          (clk_i),
    .rst_ni         (rst_n),
    .scan_en_i      (scan_en_i),
    .write_i        (set_write[3]),
    .write_offset_i (cfg_addr_q[3:0]),
    .wdata_i        (cfg_wdata_q),
    .read_offset_i  (read_addr_q[3:0]),
    .rdata_o        (set_rdata[3]),
    .iface_i        (iface_i[3]),
    .frozen_i       (frozen_q),
    .track_o        (track_o[3]),
    .dc_shift_o     (dc_shift_o[3]),
    .gain_o         (gain_o[3]),
    .thresh_o       (thresh_o[3]),
    .win_start_o    (win_start_o[3]),
    .win_width_o    (win_width_o[3]),
    .rec_start_o    (rec_start_o[3]),
    .ga_start_o     (ga_start_o[3]),
    .ga_width_o     (ga_width_o[3]),
    .gb_start_o     (gb_start_o[3]),
    .gb_width_o     (gb_width_o[3])
  );

  // Setting read, answered three cycles after the pins
  always_ff @(posedge clk_i or negedge rst_n) begin
    if (!rst_n) begin
      read_q           <= 1'b0;
      partition_read_q <= 1'b0;
      read_addr_q      <= '0;
    end else begin
      read_q           <= cfg_en_q && !cfg_we_q;
      partition_read_q <= partition_access;
      read_addr_q      <= cfg_addr_q;
    end
  end

  // The gated registers below keep their gate open during reset, so that
  // they clear when a simulation starts with the reset already low.
  logic read_clk;

  clock_gate u_read_gate (
    .clk_i     (clk_i),
    .en_i      (read_q || !rst_n),
    .test_en_i (scan_en_i),
    .clk_o     (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata_o <= '0;
    end else begin
      cfg_rdata_o <= partition_read_q ? {10'd0, mbist_fail_i, mbist_done_i, mbist_running_i}
                                      : set_rdata[read_addr_q[5:4]];
    end
  end

  // Readout sequence
  localparam logic [9:0] WORD_B = 10'd513;

  logic       active_q;
  logic [1:0] chan_q;
  logic [9:0] word_q;
  logic       issue;

  assign issue = active_q && rd_ready_q;

  always_ff @(posedge clk_i or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (!active_q) begin
      active_q <= rd_start_q;
    end else if (issue && word_q == WORD_B) begin
      active_q <= chan_q != 2'd3;
    end
  end

  // Word and channel step only on an issue. A readout ends on channel 3's
  // last word, which wraps both to zero, so they already hold the start
  // position while the readout is idle.
  logic step_clk;

  clock_gate u_step_gate (
    .clk_i     (clk_i),
    .en_i      (issue || !rst_n),
    .test_en_i (scan_en_i),
    .clk_o     (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_q <= '0;
      word_q <= '0;
    end else if (word_q == WORD_B) begin
      chan_q <= chan_q + 2'd1;
      word_q <= '0;
    end else begin
      word_q <= word_q + 10'd1;
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      read_en_o[c] = issue && chan_q == 2'(c) && !word_q[9];
    end
  end

  assign read_addr_o = word_q[8:0];

  // Words in flight: SRAM read, SRAM output, read data register
  logic [2:0]       flight_valid_q;
  logic [2:0][1:0]  flight_chan_q;
  logic [2:0]       flight_result_q;
  logic [2:0]       flight_last_q;

  always_ff @(posedge clk_i or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid_q  <= '0;
      flight_chan_q   <= '0;
      flight_result_q <= '0;
      flight_last_q   <= '0;
    end else begin
      flight_valid_q  <= {flight_valid_q[1:0], issue};
      flight_chan_q   <= {flight_chan_q[1:0], chan_q};
      flight_result_q <= {flight_result_q[1:0], word_q[9]};
      flight_last_q   <= {flight_last_q[1:0], word_q == WORD_B};
    end
  end

  // Output register
  logic [1:0]  out_chan;
  logic [31:0] out_word;

  assign out_chan = flight_chan_q[2];

  always_comb begin
    if (!flight_result_q[2]) begin
      out_word = rdata_i[out_chan];
    end else if (flight_last_q[2]) begin
      out_word = 32'(result_b_i[out_chan]);
    end else begin
      out_word = 32'(result_a_i[out_chan]);
    end
  end

  assign readout_end = flight_valid_q[2] && flight_last_q[2] && out_chan == 2'd3;

  always_ff @(posedge clk_i or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid_o <= 1'b0;
    end else begin
      rd_valid_o <= flight_valid_q[2];
    end
  end

  logic out_clk;

  clock_gate u_out_gate (
    .clk_i     (clk_i),
    .en_i      (flight_valid_q[2] || !rst_n),
    .test_en_i (scan_en_i),
    .clk_o     (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_last_o <= 1'b0;
      rd_chan_o <= '0;
      rd_data_o <= '0;
    end else begin
      rd_last_o <= flight_last_q[2];
      rd_chan_o <= out_chan;
      rd_data_o <= out_word;
    end
  end

  // Shots and readout never overlap
  start_when_idle: assert property (@(posedge clk_i) disable iff (!rst_n)
    rd_start_q |-> !active_q && flight_valid_q == '0);
  shot_outside_readout: assert property (@(posedge clk_i) disable iff (!rst_n)
    shot_start_q |-> !active_q && flight_valid_q == '0);

  // Idle readout rests at channel 0, word 0
  idle_at_start: assert property (@(posedge clk_i) disable iff (!rst_n)
    !active_q |-> chan_q == '0 && word_q == '0);

endmodule
