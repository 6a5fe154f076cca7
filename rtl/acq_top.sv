// Acquisition front end, top level
module acq_top (
  input  logic [191:0] adc_data_i,
  input  logic         adc_valid_i,
  output logic [63:0]  rec_data_o,
  output logic         rec_valid_o,
  output logic         rec_last_o,
  output logic [3:0]   rec_chan_o,
  input  logic         rec_ready_i,
  input  logic         fire_i,
  input  logic         rst_ni,
  input  logic         rst_reg_ni,
  input  logic         reg_clk_i,
  input  logic         reg_req_i,
  input  logic         reg_we_i,
  input  logic [9:0]   reg_addr_i,
  input  logic [31:0]  reg_wdata_i,
  output logic         reg_ack_o,
  output logic [31:0]  reg_rdata_o,
  input  logic         pll_ref_i,
  output logic         clk_adc_o,
  output logic         clk_pulser_o,
  input  logic         scan_mode_i,
  input  logic         scan_en_i,
  input  logic [8:0]   scan_in_i,
  output logic [8:0]   scan_out_o
);

  // PLL
  logic       clk;
  logic       rst_main_n;
  logic       main_ready;
  logic       pll_clk;
  logic       pll_lock;
  logic       pll_rst;
  logic       pll_rst_bit;
  logic [1:0] pll_divr;
  logic [6:0] pll_divf;
  logic [1:0] pll_divq;

  assign pll_rst = ~rst_ni | pll_rst_bit | scan_mode_i;

  acq_pll u_pll (
    .REF  (pll_ref_i),
    .RST  (pll_rst),
    .DIVR (pll_divr),
    .DIVF (pll_divf),
    .DIVQ (pll_divq),
    .CLK  (pll_clk),
    .LOCK (pll_lock)
  );

  // Clocks and main reset
  acq_clocks u_clocks (
    .pll_ref_i     (pll_ref_i),
    .pll_clk_i     (pll_clk),
    .pll_lock_i    (pll_lock),
    .pll_rst_bit_i (pll_rst_bit),
    .rst_ni        (rst_ni),
    .scan_mode_i   (scan_mode_i),
    .clk_o         (clk),
    .clk_adc_o     (clk_adc_o),
    .clk_pulser_o  (clk_pulser_o),
    .rst_main_no   (rst_main_n),
    .main_ready_o  (main_ready)
  );

  // West-edge input registers
  logic [191:0] smp_data;
  logic [3:0]   smp_valid;

  acq_sample_in u_sample_in (
    .clk_i       (clk),
    .rst_ni      (rst_main_n),
    .adc_data_i  (adc_data_i),
    .adc_valid_i (adc_valid_i),
    .smp_data_o  (smp_data),
    .smp_valid_o (smp_valid)
  );

  // Register port
  logic        acc_start;
  logic [9:0]  acc_addr;
  logic        acc_we;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;

  acq_regport u_regport (
    .reg_clk_i     (reg_clk_i),
    .rst_reg_ni    (rst_reg_ni),
    .rst_ni        (rst_ni),
    .scan_mode_i   (scan_mode_i),
    .scan_en_i     (scan_en_i),
    .reg_req_i     (reg_req_i),
    .reg_we_i      (reg_we_i),
    .reg_addr_i    (reg_addr_i),
    .reg_wdata_i   (reg_wdata_i),
    .reg_ack_o     (reg_ack_o),
    .reg_rdata_o   (reg_rdata_o),
    .pll_lock_i    (pll_lock),
    .pll_rst_bit_o (pll_rst_bit),
    .pll_divr_o    (pll_divr),
    .pll_divf_o    (pll_divf),
    .pll_divq_o    (pll_divq),
    .clk_i         (clk),
    .rst_main_ni   (rst_main_n),
    .acc_start_o   (acc_start),
    .acc_addr_o    (acc_addr),
    .acc_we_o      (acc_we),
    .acc_wdata_o   (acc_wdata),
    .acc_done_i    (acc_done),
    .acc_rdata_i   (acc_rdata)
  );

  // Register bank
  logic        arm;
  logic [3:0]  shots;
  logic        fire_ignored_clear;
  logic        shot_count_clear;
  logic        mbist_test;
  logic [15:0] seq_status;
  logic [15:0] fire_ignored;
  logic [15:0] shot_count;
  logic [3:0]  cfg_en;
  logic        cfg_we;
  logic [5:0]  cfg_addr;
  logic [15:0] cfg_wdata;
  logic [63:0] cfg_rdata;
  logic        stall;

  acq_regbank u_regbank (
    .clk_i                (clk),
    .rst_ni               (rst_main_n),
    .scan_en_i            (scan_en_i),
    .acc_start_i          (acc_start),
    .acc_addr_i           (acc_addr),
    .acc_we_i             (acc_we),
    .acc_wdata_i          (acc_wdata),
    .acc_done_o           (acc_done),
    .acc_rdata_o          (acc_rdata),
    .arm_o                (arm),
    .shots_o              (shots),
    .fire_ignored_clear_o (fire_ignored_clear),
    .shot_count_clear_o   (shot_count_clear),
    .mbist_test_o         (mbist_test),
    .seq_status_i         (seq_status),
    .fire_ignored_i       (fire_ignored),
    .shot_count_i         (shot_count),
    .stall_i              (stall),
    .cfg_en_o             (cfg_en),
    .cfg_we_o             (cfg_we),
    .cfg_addr_o           (cfg_addr),
    .cfg_wdata_o          (cfg_wdata),
    .cfg_rdata_i          (cfg_rdata)
  );

  // Shot sequencer
  logic       shot_start;
  logic       shot_first;
  logic       rd_start;
  logic [3:0] shot_done;
  logic [3:0] shots_latched;
  logic [7:0] frame_number;
  logic       frame_done;

  acq_shotseq u_shotseq (
    .clk_i                (clk),
    .rst_ni               (rst_main_n),
    .scan_en_i            (scan_en_i),
    .fire_i               (fire_i),
    .arm_i                (arm),
    .test_i               (mbist_test),
    .shots_i              (shots),
    .fire_ignored_clear_i (fire_ignored_clear),
    .shot_count_clear_i   (shot_count_clear),
    .shot_done_i          (shot_done),
    .frame_done_i         (frame_done),
    .shot_start_o         (shot_start),
    .shot_first_o         (shot_first),
    .rd_start_o           (rd_start),
    .shots_latched_o      (shots_latched),
    .frame_number_o       (frame_number),
    .seq_status_o         (seq_status),
    .fire_ignored_o       (fire_ignored),
    .shot_count_o         (shot_count)
  );

  // Readout
  logic [3:0]   rd_ready;
  logic [3:0]   rd_valid;
  logic [3:0]   rd_last;
  logic [7:0]   rd_chan;
  logic [127:0] rd_data;

  acq_readout u_readout (
    .clk_i          (clk),
    .rst_ni         (rst_main_n),
    .main_ready_i   (main_ready),
    .scan_en_i      (scan_en_i),
    .rd_valid_i     (rd_valid),
    .rd_last_i      (rd_last),
    .rd_chan_i      (rd_chan),
    .rd_data_i      (rd_data),
    .rd_ready_o     (rd_ready),
    .rd_start_i     (rd_start),
    .shots_i        (shots_latched),
    .frame_number_i (frame_number),
    .frame_done_o   (frame_done),
    .rec_data_o     (rec_data_o),
    .rec_valid_o    (rec_valid_o),
    .rec_last_o     (rec_last_o),
    .rec_chan_o     (rec_chan_o),
    .rec_ready_i    (rec_ready_i),
    .stall_o        (stall)
  );

  // Scan input registers
  // Each main chain enters its partition through a top flop, so that the
  // partition's chain input has the same driver in the RTL and the netlist,
  // and the scan input port ends at a register on the top's own tree.
  logic [7:0] scan_head_q;

  always_ff @(posedge clk or negedge rst_main_n) begin
    if (!rst_main_n) begin
      scan_head_q <= '0;
    end else begin
      scan_head_q <= scan_in_i[7:0];
    end
  end

  // Partitions; the rest of each chain is stitched in the layout flow
  acq_quad u_quad0 (
    .smp_data_i   (smp_data[47:0]),
    .smp_valid_i  (smp_valid[0]),
    .clk_i        (clk),
    .rst_ni       (rst_main_n),
    .scan_mode_i  (scan_mode_i),
    .scan_en_i    (scan_en_i),
    .scan_in_i    (scan_head_q[1:0]),
    .scan_out_o   (),
    .shot_start_i (shot_start),
    .shot_first_i (shot_first),
    .shot_done_o  (shot_done[0]),
    .cfg_en_i     (cfg_en[0]),
    .cfg_we_i     (cfg_we),
    .cfg_addr_i   (cfg_addr),
    .cfg_wdata_i  (cfg_wdata),
    .cfg_rdata_o  (cfg_rdata[15:0]),
    .rd_start_i   (rd_start),
    .rd_ready_i   (rd_ready[0]),
    .rd_valid_o   (rd_valid[0]),
    .rd_last_o    (rd_last[0]),
    .rd_chan_o    (rd_chan[1:0]),
    .rd_data_o    (rd_data[31:0])
  );

  acq_quad u_quad1 (
    .smp_data_i   (smp_data[95:48]),
    .smp_valid_i  (smp_valid[1]),
    .clk_i        (clk),
    .rst_ni       (rst_main_n),
    .scan_mode_i  (scan_mode_i),
    .scan_en_i    (scan_en_i),
    .scan_in_i    (scan_head_q[3:2]),
    .scan_out_o   (),
    .shot_start_i (shot_start),
    .shot_first_i (shot_first),
    .shot_done_o  (shot_done[1]),
    .cfg_en_i     (cfg_en[1]),
    .cfg_we_i     (cfg_we),
    .cfg_addr_i   (cfg_addr),
    .cfg_wdata_i  (cfg_wdata),
    .cfg_rdata_o  (cfg_rdata[31:16]),
    .rd_start_i   (rd_start),
    .rd_ready_i   (rd_ready[1]),
    .rd_valid_o   (rd_valid[1]),
    .rd_last_o    (rd_last[1]),
    .rd_chan_o    (rd_chan[3:2]),
    .rd_data_o    (rd_data[63:32])
  );

  acq_quad u_quad2 (
    .smp_data_i   (smp_data[143:96]),
    .smp_valid_i  (smp_valid[2]),
    .clk_i        (clk),
    .rst_ni       (rst_main_n),
    .scan_mode_i  (scan_mode_i),
    .scan_en_i    (scan_en_i),
    .scan_in_i    (scan_head_q[5:4]),
    .scan_out_o   (),
    .shot_start_i (shot_start),
    .shot_first_i (shot_first),
    .shot_done_o  (shot_done[2]),
    .cfg_en_i     (cfg_en[2]),
    .cfg_we_i     (cfg_we),
    .cfg_addr_i   (cfg_addr),
    .cfg_wdata_i  (cfg_wdata),
    .cfg_rdata_o  (cfg_rdata[47:32]),
    .rd_start_i   (rd_start),
    .rd_ready_i   (rd_ready[2]),
    .rd_valid_o   (rd_valid[2]),
    .rd_last_o    (rd_last[2]),
    .rd_chan_o    (rd_chan[5:4]),
    .rd_data_o    (rd_data[95:64])
  );

  acq_quad u_quad3 (
    .smp_data_i   (smp_data[191:144]),
    .smp_valid_i  (smp_valid[3]),
    .clk_i        (clk),
    .rst_ni       (rst_main_n),
    .scan_mode_i  (scan_mode_i),
    .scan_en_i    (scan_en_i),
    .scan_in_i    (scan_head_q[7:6]),
    .scan_out_o   (),
    .shot_start_i (shot_start),
    .shot_first_i (shot_first),
    .shot_done_o  (shot_done[3]),
    .cfg_en_i     (cfg_en[3]),
    .cfg_we_i     (cfg_we),
    .cfg_addr_i   (cfg_addr),
    .cfg_wdata_i  (cfg_wdata),
    .cfg_rdata_o  (cfg_rdata[63:48]),
    .rd_start_i   (rd_start),
    .rd_ready_i   (rd_ready[3]),
    .rd_valid_o   (rd_valid[3]),
    .rd_last_o    (rd_last[3]),
    .rd_chan_o    (rd_chan[7:6]),
    .rd_data_o    (rd_data[127:96])
  );

  assign scan_out_o = 9'd0;

endmodule
