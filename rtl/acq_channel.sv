// One acquisition channel: front end, interface gate, pre-trigger line, gates and accumulator
module acq_channel #(
  parameter int PRETRIG_DEPTH = 32
) (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        scan_mode_i,
  input  logic        scan_en_i,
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
  input  logic [9:0]  ga_start_i,
  input  logic [9:0]  ga_width_i,
  input  logic [9:0]  gb_start_i,
  input  logic [9:0]  gb_width_i,
  input  logic        read_en_i,
  input  logic [8:0]  read_addr_i,
  output logic [31:0] rdata_o,
  output logic [23:0] result_a_o,
  output logic [21:0] result_b_o,
  output logic [15:0] iface_o,
  output logic        done_o,
  input  logic        mbist_active_i,
  input  logic        mbist_select_i,
  input  logic        mbist_valid_i,
  input  logic        mbist_write_i,
  input  logic [8:0]  mbist_address_i,
  input  logic        mbist_checker_i,
  input  logic        mbist_polarity_i,
  output logic        mbist_fail_o
);

  // Input register, edge 2
  logic signed [11:0] sample2_q;
  logic               valid2_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      sample2_q <= '0;
      valid2_q  <= 1'b0;
    end else begin
      sample2_q <= smp_data_i;
      valid2_q  <= smp_valid_i;
    end
  end

  // Local copy of the frame's first-shot flag, which the add stage and the
  // gates read many cycles after the mark, so the wire from the control is
  // kept off their paths.
  logic first_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      first_q <= 1'b0;
    end else begin
      first_q <= first_i;
    end
  end

  // Front end
  logic signed [12:0] diff3;
  logic               valid3;
  logic               valid4;
  logic signed [11:0] sample5;
  logic               valid5;

  acq_dc_removal u_dc (
    .clk_i    (clk_i),
    .rst_ni   (rst_ni),
    .sample_i (sample2_q),
    .valid_i  (valid2_q),
    .shift_i  (dc_shift_i),
    .diff_o   (diff3),
    .valid_o  (valid3)
  );

  acq_gain u_gain (
    .clk_i           (clk_i),
    .rst_ni          (rst_ni),
    .diff_i          (diff3),
    .valid_i         (valid3),
    .gain_i          (gain_i),
    .product_valid_o (valid4),
    .sample_o        (sample5),
    .valid_o         (valid5)
  );

  // Interface decision
  logic decide_next;
  logic decide;
  logic frame_miss;

  acq_iface_gate #(
    .PRETRIG_DEPTH (PRETRIG_DEPTH)
  ) u_iface (
    .clk_i         (clk_i),
    .rst_ni        (rst_ni),
    .scan_en_i     (scan_en_i),
    .mark_i        (mark_i),
    .first_i       (first_q),
    .valid3_i      (valid3),
    .valid4_i      (valid4),
    .valid5_i      (valid5),
    .sample5_i     (sample5),
    .track_i       (track_i),
    .thresh_i      (thresh_i),
    .win_start_i   (win_start_i),
    .win_width_i   (win_width_i),
    .rec_start_i   (rec_start_i),
    .decide_next_o (decide_next),
    .decide_o      (decide),
    .frame_miss_o  (frame_miss),
    .iface_o       (iface_o)
  );

  // Record samples from the line
  logic        [9:0]  take_index;
  logic signed [11:0] record_sample;
  logic        [9:0]  record_index;
  logic               record_valid;

  acq_pretrig_line #(
    .PRETRIG_DEPTH (PRETRIG_DEPTH)
  ) u_line (
    .clk_i        (clk_i),
    .rst_ni       (rst_ni),
    .scan_en_i    (scan_en_i),
    .sample_i     (sample5),
    .valid_i      (valid5),
    .start_i      (decide_next),
    .take_index_o (take_index),
    .sample_o     (record_sample),
    .index_o      (record_index),
    .valid_o      (record_valid)
  );

  // Gates A and B
  logic        gate_clear;
  logic [10:0] peak_a;
  logic [9:0]  flight_a;
  logic        empty_a;
  logic [10:0] peak_b;
  logic [9:0]  flight_b;
  logic        empty_b;

  assign gate_clear = decide && first_q;

  acq_meas_gate #(
    .PRETRIG_DEPTH (PRETRIG_DEPTH)
  ) u_gate_a (
    .clk_i        (clk_i),
    .rst_ni       (rst_ni),
    .scan_en_i    (scan_en_i),
    .start_i      (ga_start_i),
    .width_i      (ga_width_i),
    .clear_i      (gate_clear),
    .take_index_i (take_index),
    .sample_i     (record_sample),
    .index_i      (record_index),
    .valid_i      (record_valid),
    .peak_o       (peak_a),
    .flight_o     (flight_a),
    .empty_o      (empty_a)
  );

  acq_meas_gate #(
    .PRETRIG_DEPTH (PRETRIG_DEPTH)
  ) u_gate_b (
    .clk_i        (clk_i),
    .rst_ni       (rst_ni),
    .scan_en_i    (scan_en_i),
    .start_i      (gb_start_i),
    .width_i      (gb_width_i),
    .clear_i      (gate_clear),
    .take_index_i (take_index),
    .sample_i     (record_sample),
    .index_i      (record_index),
    .valid_i      (record_valid),
    .peak_o       (peak_b),
    .flight_o     (flight_b),
    .empty_o      (empty_b)
  );

  assign result_a_o = {!track_i, frame_miss, empty_a, flight_a, peak_a};
  assign result_b_o = {empty_b, flight_b, peak_b};

  // Accumulator, self-test stage and SRAM
  logic        mem_en;
  logic        mem_we;
  logic [8:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic [31:0] mem_rdata;
  logic        sram_en;
  logic        bist_select;
  logic        bist_en;
  logic        bist_we;
  logic        bist_re;
  logic [8:0]  bist_addr;
  logic [31:0] bist_wdata;
  logic        bist_fetch;

  acq_accumulator u_acc (
    .clk_i        (clk_i),
    .rst_ni       (rst_ni),
    .scan_en_i    (scan_en_i),
    .first_i      (first_q),
    .sample_i     (record_sample),
    .index_i      (record_index),
    .valid_i      (record_valid),
    .read_en_i    (read_en_i),
    .read_addr_i  (read_addr_i),
    .mem_en_o     (mem_en),
    .mem_we_o     (mem_we),
    .mem_addr_o   (mem_addr),
    .mem_wdata_o  (mem_wdata),
    .mem_rdata_i  (mem_rdata),
    .bist_fetch_i (bist_fetch),
    .rdata_o      (rdata_o),
    .done_o       (done_o)
  );

  acq_mbist_stage u_mbist_stage (
    .clk_i         (clk_i),
    .rst_ni        (rst_ni),
    .scan_mode_i   (scan_mode_i),
    .scan_en_i     (scan_en_i),
    .active_i      (mbist_active_i),
    .select_i      (mbist_select_i),
    .valid_i       (mbist_valid_i),
    .write_i       (mbist_write_i),
    .address_i     (mbist_address_i),
    .checker_i     (mbist_checker_i),
    .polarity_i    (mbist_polarity_i),
    .mem_en_i      (mem_en),
    .mem_en_o      (sram_en),
    .bist_select_o (bist_select),
    .bist_en_o     (bist_en),
    .bist_we_o     (bist_we),
    .bist_re_o     (bist_re),
    .bist_addr_o   (bist_addr),
    .bist_wdata_o  (bist_wdata),
    .bist_fetch_o  (bist_fetch),
    .rdata_i       (rdata_o),
    .fail_o        (mbist_fail_o)
  );

  sram_512x32 u_sram (
    .clk_i         (clk_i),
    .en_i          (sram_en),
    .we_i          (mem_we),
    .addr_i        (mem_addr),
    .wdata_i       (mem_wdata),
    .rdata_o       (mem_rdata),
    .bist_select_i (bist_select),
    .bist_en_i     (bist_en),
    .bist_we_i     (bist_we),
    .bist_re_i     (bist_re),
    .bist_addr_i   (bist_addr),
    .bist_wdata_i  (bist_wdata)
  );

endmodule
