// One channel under the shot protocol, for the accumulator's first-shot rule
module first_rule (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic [11:0] smp_data_i,
  input  logic        smp_valid_i,
  input  logic        mark_i,
  input  logic        first_i,
  input  logic        track_i,
  input  logic [3:0]  dc_shift_i,
  input  logic [11:0] gain_i,
  input  logic [10:0] thresh_i,
  input  logic [11:0] win_start_i,
  input  logic [11:0] win_width_i,
  input  logic [11:0] rec_start_i,
  input  logic        read_en_i,
  input  logic [8:0]  read_addr_i,
  output logic        protocol_o,
  output logic        rule_held_o,
  output logic        line_count_o,
  output logic        one_record_o,
  output logic        idle_between_o,
  output logic        flag_after_mark_o,
  output logic        pair_written_o
);

  logic [31:0] rdata;
  logic [23:0] result_a;
  logic [21:0] result_b;
  logic [15:0] iface;
  logic        done;

  acq_channel u_chan (
    .clk_i       (clk_i),
    .rst_ni      (rst_ni),
    .scan_mode_i (1'b0),
    .scan_en_i   (1'b0),
    .smp_data_i  (smp_data_i),
    .smp_valid_i (smp_valid_i),
    .mark_i      (mark_i),
    .first_i     (first_i),
    .track_i     (track_i),
    .dc_shift_i  (dc_shift_i),
    .gain_i      (gain_i),
    .thresh_i    (thresh_i),
    .win_start_i (win_start_i),
    .win_width_i (win_width_i),
    .rec_start_i (rec_start_i),
    .ga_start_i  ('0),
    .ga_width_i  ('0),
    .gb_start_i  ('0),
    .gb_width_i  ('0),
    .read_en_i   (read_en_i),
    .read_addr_i (read_addr_i),
    .rdata_o     (rdata),
    .result_a_o  (result_a),
    .result_b_o  (result_b),
    .iface_o     (iface),
    .done_o      (done),
    .mbist_active_i   (1'b0),
    .mbist_select_i   (1'b0),
    .mbist_valid_i    (1'b0),
    .mbist_write_i    (1'b0),
    .mbist_address_i  ('0),
    .mbist_checker_i  (1'b0),
    .mbist_polarity_i (1'b0),
    .mbist_fail_o     ()
  );

  // Shot protocol
  // The control loads the frame's first-shot flag only with a shot's mark, so
  // the flag at the channel changes only in the cycle after a mark. A shot
  // starts only after the partition's done pulse, which follows every
  // channel's, so a mark comes here only once the channel's record is
  // written. The settings and the samples are left free, and the gates'
  // settings are tied off, since nothing here depends on them.
  logic mark_q;
  logic first_q;
  logic open_q;

  always_ff @(posedge clk_i) begin
    mark_q  <= mark_i;
    first_q <= first_i;
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      open_q <= 1'b0;
    end else if (mark_i) begin
      open_q <= 1'b1;
    end else if (done) begin
      open_q <= 1'b0;
    end
  end

  assign protocol_o = !rst_ni || ((!mark_i || !open_q) && (first_i == first_q || mark_q));

  // The accumulator's rule, as its own assertion states it
  logic acc_first_q;

  always_ff @(posedge clk_i) begin
    acc_first_q <= u_chan.u_acc.first_i;
  end

  assign rule_held_o = !rst_ni || u_chan.u_acc.first_i == acc_first_q
                       || (!u_chan.u_acc.pend_q && !u_chan.u_acc.issue_q && !u_chan.u_acc.add_q);

  // Record state
  // These hold in every reachable state and carry the induction: the line
  // takes exactly one record of 1,024 samples per decision, the last pair
  // ends it, and a shot is open from its mark until that pair is written.
  logic       line_active;
  logic       line_out;
  logic       line_last;
  logic       acc_busy;
  logic       pend_last;
  logic       issue_last;
  logic       add_last;
  logic       seeking;
  logic [2:0] seek_stages;

  assign line_active = u_chan.u_line.count_q != '0 || u_chan.u_line.arrive_q != '0;
  assign line_out    = u_chan.u_line.valid_o;
  assign line_last   = line_out && u_chan.u_line.index_o == 10'd1023;
  assign acc_busy    = u_chan.u_acc.pend_q || u_chan.u_acc.issue_q || u_chan.u_acc.add_q
                       || u_chan.u_acc.done_o;
  assign pend_last   = u_chan.u_acc.pend_q && u_chan.u_acc.pend_word_q == 9'd511;
  assign issue_last  = u_chan.u_acc.issue_q && u_chan.u_acc.issue_word_q == 9'd511;
  assign add_last    = u_chan.u_acc.add_q && u_chan.u_acc.add_word_q == 9'd511;
  assign seek_stages = 3'(u_chan.u_iface.mark_wait_q) + 3'(u_chan.u_iface.mark4_q)
                       + 3'(u_chan.u_iface.mark5_q) + 3'(u_chan.u_iface.seek_q);
  assign seeking     = seek_stages != '0;

  assign line_count_o = !rst_ni || (line_active
                                    ? 11'(u_chan.u_line.count_q) + 11'(u_chan.u_line.arrive_q)
                                      + 11'(u_chan.u_line.index_q) == 11'd1024
                                    : u_chan.u_line.index_q == '0);

  assign one_record_o = !rst_ni || (seek_stages <= 3'd1
                                    && (!seeking || (!line_active && !line_out && !acc_busy))
                                    && (!line_last || !line_active)
                                    && (!pend_last || (!line_active && !line_out))
                                    && (!issue_last || (!line_active && !line_out && !u_chan.u_acc.pend_q))
                                    && (!(add_last || u_chan.u_acc.done_o)
                                        || (!line_active && !line_out && !u_chan.u_acc.pend_q
                                            && !u_chan.u_acc.issue_q)));

  assign idle_between_o = !rst_ni || open_q || (!seeking && !line_active && !line_out && !acc_busy);

  // Traces worth reaching
  assign flag_after_mark_o = u_chan.u_acc.first_i != acc_first_q && u_chan.u_iface.mark5_q;
  assign pair_written_o    = u_chan.u_acc.mem_en_q && u_chan.u_acc.mem_we_q;

endmodule
