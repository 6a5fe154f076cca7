// Four-channel acquisition partition
module acq_quad #(
  parameter int PRETRIG_DEPTH = 32
) (
  input  logic [47:0] smp_data_i,
  input  logic        smp_valid_i,
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        scan_mode_i,
  input  logic        scan_en_i,
  input  logic [1:0]  scan_in_i,
  output logic [1:0]  scan_out_o,
  input  logic        shot_start_i,
  input  logic        shot_first_i,
  output logic        shot_done_o,
  input  logic        cfg_en_i,
  input  logic        cfg_we_i,
  input  logic [5:0]  cfg_addr_i,
  input  logic [15:0] cfg_wdata_i,
  output logic [15:0] cfg_rdata_o,
  input  logic        rd_start_i,
  input  logic        rd_ready_i,
  output logic        rd_valid_o,
  output logic        rd_last_o,
  output logic [1:0]  rd_chan_o,
  output logic [31:0] rd_data_o
);

  // Chains are stitched in the layout flow
  assign scan_out_o = '0;

  logic             rst_n;
  logic             mark;
  logic             first;
  logic [3:0]       track;
  logic [3:0][3:0]  dc_shift;
  logic [3:0][11:0] gain;
  logic [3:0][10:0] thresh;
  logic [3:0][11:0] win_start;
  logic [3:0][11:0] win_width;
  logic [3:0][11:0] rec_start;
  logic [3:0][9:0]  ga_start;
  logic [3:0][9:0]  ga_width;
  logic [3:0][9:0]  gb_start;
  logic [3:0][9:0]  gb_width;
  logic [3:0][15:0] iface;
  logic [3:0]       done;
  logic [3:0]       read_en;
  logic [8:0]       read_addr;
  logic [3:0][31:0] rdata;
  logic [3:0][23:0] result_a;
  logic [3:0][21:0] result_b;
  logic             mbist_start;
  logic             mbist_running;
  logic             mbist_done;
  logic [3:0]       mbist_fail;
  logic             mbist_active;
  logic             mbist_select;
  logic             mbist_valid;
  logic             mbist_write;
  logic [8:0]       mbist_address;
  logic             mbist_checker;
  logic             mbist_polarity;

  acq_quad_ctrl u_ctrl (
    .clk_i           (clk_i),
    .rst_ni          (rst_ni),
    .scan_mode_i     (scan_mode_i),
    .scan_en_i       (scan_en_i),
    .rst_no          (rst_n),
    .shot_start_i    (shot_start_i),
    .shot_first_i    (shot_first_i),
    .shot_done_o     (shot_done_o),
    .cfg_en_i        (cfg_en_i),
    .cfg_we_i        (cfg_we_i),
    .cfg_addr_i      (cfg_addr_i),
    .cfg_wdata_i     (cfg_wdata_i),
    .cfg_rdata_o     (cfg_rdata_o),
    .rd_start_i      (rd_start_i),
    .rd_ready_i      (rd_ready_i),
    .rd_valid_o      (rd_valid_o),
    .rd_last_o       (rd_last_o),
    .rd_chan_o       (rd_chan_o),
    .rd_data_o       (rd_data_o),
    .mark_o          (mark),
    .first_o         (first),
    .track_o         (track),
    .dc_shift_o      (dc_shift),
    .gain_o          (gain),
    .thresh_o        (thresh),
    .win_start_o     (win_start),
    .win_width_o     (win_width),
    .rec_start_o     (rec_start),
    .ga_start_o      (ga_start),
    .ga_width_o      (ga_width),
    .gb_start_o      (gb_start),
    .gb_width_o      (gb_width),
    .iface_i         (iface),
    .done_i          (done),
    .read_en_o       (read_en),
    .read_addr_o     (read_addr),
    .rdata_i         (rdata),
    .result_a_i      (result_a),
    .result_b_i      (result_b),
    .mbist_start_o   (mbist_start),
    .mbist_running_i (mbist_running),
    .mbist_done_i    (mbist_done),
    .mbist_fail_i    (mbist_fail)
  );

  // Memory self-test controller, placed with the control logic
  acq_mbist u_mbist (
    .clk_i      (clk_i),
    .rst_ni     (rst_n),
    .scan_en_i  (scan_en_i),
    .start_i    (mbist_start),
    .running_o  (mbist_running),
    .done_o     (mbist_done),
    .active_o   (mbist_active),
    .select_o   (mbist_select),
    .valid_o    (mbist_valid),
    .write_o    (mbist_write),
    .address_o  (mbist_address),
    .checker_o  (mbist_checker),
    .polarity_o (mbist_polarity)
  );

  acq_channel #(
    .PRETRIG_DEPTH (PRETRIG_DEPTH)
  ) u_ch0 (
    .clk_i            (clk_i),
    .rst_ni           (rst_n),
    .scan_mode_i      (scan_mode_i),
    .scan_en_i        (scan_en_i),
    .smp_data_i       (smp_data_i[11:0]),
    .smp_valid_i      (smp_valid_i),
    .mark_i           (mark),
    .first_i          (first),
    .track_i          (track[0]),
    .dc_shift_i       (dc_shift[0]),
    .gain_i           (gain[0]),
    .thresh_i         (thresh[0]),
    .win_start_i      (win_start[0]),
    .win_width_i      (win_width[0]),
    .rec_start_i      (rec_start[0]),
    .ga_start_i       (ga_start[0]),
    .ga_width_i       (ga_width[0]),
    .gb_start_i       (gb_start[0]),
    .gb_width_i       (gb_width[0]),
    .read_en_i        (read_en[0]),
    .read_addr_i      (read_addr),
    .rdata_o          (rdata[0]),
    .result_a_o       (result_a[0]),
    .result_b_o       (result_b[0]),
    .iface_o          (iface[0]),
    .done_o           (done[0]),
    .mbist_active_i   (mbist_active),
    .mbist_select_i   (mbist_select),
    .mbist_valid_i    (mbist_valid),
    .mbist_write_i    (mbist_write),
    .mbist_address_i  (mbist_address),
    .mbist_checker_i  (mbist_checker),
    .mbist_polarity_i (mbist_polarity),
    .mbist_fail_o     (mbist_fail[0])
  );

  acq_channel #(
    .PRETRIG_DEPTH (PRETRIG_DEPTH)
  ) u_ch1 (
    .clk_i            (clk_i),
    .rst_ni           (rst_n),
    .scan_mode_i      (scan_mode_i),
    .scan_en_i        (scan_en_i),
    .smp_data_i       (smp_data_i[23:12]),
    .smp_valid_i      (smp_valid_i),
    .mark_i           (mark),
    .first_i          (first),
    .track_i          (track[1]),
    .dc_shift_i       (dc_shift[1]),
    .gain_i           (gain[1]),
    .thresh_i         (thresh[1]),
    .win_start_i      (win_start[1]),
    .win_width_i      (win_width[1]),
    .rec_start_i      (rec_start[1]),
    .ga_start_i       (ga_start[1]),
    .ga_width_i       (ga_width[1]),
    .gb_start_i       (gb_start[1]),
    .gb_width_i       (gb_width[1]),
    .read_en_i        (read_en[1]),
    .read_addr_i      (read_addr),
    .rdata_o          (rdata[1]),
    .result_a_o       (result_a[1]),
    .result_b_o       (result_b[1]),
    .iface_o          (iface[1]),
    .done_o           (done[1]),
    .mbist_active_i   (mbist_active),
    .mbist_select_i   (mbist_select),
    .mbist_valid_i    (mbist_valid),
    .mbist_write_i    (mbist_write),
    .mbist_address_i  (mbist_address),
    .mbist_checker_i  (mbist_checker),
    .mbist_polarity_i (mbist_polarity),
    .mbist_fail_o     (mbist_fail[1])
  );

  acq_channel #(
    .PRETRIG_DEPTH (PRETRIG_DEPTH)
  ) u_ch2 (
    .clk_i            (clk_i),
    .rst_ni           (rst_n),
    .scan_mode_i      (scan_mode_i),
    .scan_en_i        (scan_en_i),
    .smp_data_i       (smp_data_i[35:24]),
    .smp_valid_i      (smp_valid_i),
    .mark_i           (mark),
    .first_i          (first),
    .track_i          (track[2]),
    .dc_shift_i       (dc_shift[2]),
    .gain_i           (gain[2]),
    .thresh_i         (thresh[2]),
    .win_start_i      (win_start[2]),
    .win_width_i      (win_width[2]),
    .rec_start_i      (rec_start[2]),
    .ga_start_i       (ga_start[2]),
    .ga_width_i       (ga_width[2]),
    .gb_start_i       (gb_start[2]),
    .gb_width_i       (gb_width[2]),
    .read_en_i        (read_en[2]),
    .read_addr_i      (read_addr),
    .rdata_o          (rdata[2]),
    .result_a_o       (result_a[2]),
    .result_b_o       (result_b[2]),
    .iface_o          (iface[2]),
    .done_o           (done[2]),
    .mbist_active_i   (mbist_active),
    .mbist_select_i   (mbist_select),
    .mbist_valid_i    (mbist_valid),
    .mbist_write_i    (mbist_write),
    .mbist_address_i  (mbist_address),
    .mbist_checker_i  (mbist_checker),
    .mbist_polarity_i (mbist_polarity),
    .mbist_fail_o     (mbist_fail[2])
  );

  acq_channel #(
    .PRETRIG_DEPTH (PRETRIG_DEPTH)
  ) u_ch3 (
    .clk_i            (clk_i),
    .rst_ni           (rst_n),
    .scan_mode_i      (scan_mode_i),
    .scan_en_i        (scan_en_i),
    .smp_data_i       (smp_data_i[47:36]),
    .smp_valid_i      (smp_valid_i),
    .mark_i           (mark),
    .first_i          (first),
    .track_i          (track[3]),
    .dc_shift_i       (dc_shift[3]),
    .gain_i           (gain[3]),
    .thresh_i         (thresh[3]),
    .win_start_i      (win_start[3]),
    .win_width_i      (win_width[3]),
    .rec_start_i      (rec_start[3]),
    .ga_start_i       (ga_start[3]),
    .ga_width_i       (ga_width[3]),
    .gb_start_i       (gb_start[3]),
    .gb_width_i       (gb_width[3]),
    .read_en_i        (read_en[3]),
    .read_addr_i      (read_addr),
    .rdata_o          (rdata[3]),
    .result_a_o       (result_a[3]),
    .result_b_o       (result_b[3]),
    .iface_o          (iface[3]),
    .done_o           (done[3]),
    .mbist_active_i   (mbist_active),
    .mbist_select_i   (mbist_select),
    .mbist_valid_i    (mbist_valid),
    .mbist_write_i    (mbist_write),
    .mbist_address_i  (mbist_address),
    .mbist_checker_i  (mbist_checker),
    .mbist_polarity_i (mbist_polarity),
    .mbist_fail_o     (mbist_fail[3])
  );

endmodule
