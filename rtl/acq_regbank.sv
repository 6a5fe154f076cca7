// Main-clock registers and the setting bus to the partitions
//
// An access from the register port starts with acc_start_i, with address,
// write flag and write data held until the next access. Top registers answer
// in the start cycle. A channel register is reached over the partition's
// setting bus, whose read data returns three cycles after cfg_en_o at the pin
// and is registered here before the access is done. The stall counter
// (from release 1.1) counts the record stream's stalls that the readout
// registers beside its output slice. The memory self-test word (from release
// 3.0) goes to all four partitions as two setting strobes in a row, and a
// test flag holds fires off for as long as the partitions' test runs.
module acq_regbank (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        scan_en_i,

  // Register port
  input  logic        acc_start_i,
  input  logic [9:0]  acc_addr_i,
  input  logic        acc_we_i,
  input  logic [31:0] acc_wdata_i,
  output logic        acc_done_o,
  output logic [31:0] acc_rdata_o,

  // Shot sequencer
  output logic        arm_o,
  output logic [3:0]  shots_o,
  output logic        fire_ignored_clear_o,
  output logic        shot_count_clear_o,
  output logic        mbist_test_o,
  input  logic [15:0] seq_status_i,
  input  logic [15:0] fire_ignored_i,
  input  logic [15:0] shot_count_i,

  // Readout: a registered stall of the record stream
  input  logic        stall_i,

  // Partition setting bus
  output logic [3:0]  cfg_en_o,
  output logic        cfg_we_o,
  output logic [5:0]  cfg_addr_o,
  output logic [15:0] cfg_wdata_o,
  input  logic [63:0] cfg_rdata_i
);

  localparam logic [7:0] ADDR_CTRL         = 8'h10;
  localparam logic [7:0] ADDR_SHOTS        = 8'h11;
  localparam logic [7:0] ADDR_SEQ_STATUS   = 8'h12;
  localparam logic [7:0] ADDR_FIRE_IGNORED = 8'h13;
  localparam logic [7:0] ADDR_SHOT_COUNT   = 8'h14;
  localparam logic [7:0] ADDR_STALL_COUNT  = 8'h15;
  localparam logic [7:0] ADDR_MBIST        = 8'h16;

  // Address decode
  logic top_region;
  logic channel_region;
  logic mbist_region;
  logic top_write;

  assign top_region     = (acc_addr_i[9:8] == 2'b00);
  assign channel_region = (acc_addr_i[9:8] == 2'b01);
  assign mbist_region   = top_region && (acc_addr_i[7:0] == ADDR_MBIST);
  assign top_write      = acc_start_i && top_region && acc_we_i;

  // Top registers
  logic       arm_q;
  logic [3:0] shots_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      arm_q   <= 1'b0;
      shots_q <= 4'd0;
    end else if (top_write) begin
      if (acc_addr_i[7:0] == ADDR_CTRL) begin
        arm_q <= acc_wdata_i[0];
      end
      if (acc_addr_i[7:0] == ADDR_SHOTS) begin
        shots_q <= acc_wdata_i[3:0];
      end
    end
  end

  assign arm_o                = arm_q;
  assign shots_o              = shots_q;
  assign fire_ignored_clear_o = top_write && (acc_addr_i[7:0] == ADDR_FIRE_IGNORED);
  assign shot_count_clear_o   = top_write && (acc_addr_i[7:0] == ADDR_SHOT_COUNT);

  // Stall counter
  // The stall bit comes from the readout's register beside the output slice
  // and is registered again here, so the long way north is a flop-to-flop
  // path with the whole period. The count lags the port by two cycles. A
  // write clears it, also in a cycle that would count; it saturates at
  // 0xFFFF.
  logic        stall_q;
  logic [15:0] stall_count_q;
  logic        stall_count_clear;

  assign stall_count_clear = top_write && (acc_addr_i[7:0] == ADDR_STALL_COUNT);

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      stall_q       <= 1'b0;
      stall_count_q <= 16'd0;
    end else begin
      stall_q <= stall_i;
      if (stall_count_clear) begin
        stall_count_q <= 16'd0;
      end else if (stall_q && (stall_count_q != 16'hFFFF)) begin
        stall_count_q <= stall_count_q + 16'd1;
      end
    end
  end

  logic [31:0] top_rdata;

  always_comb begin
    case (acc_addr_i[7:0])
      ADDR_CTRL:         top_rdata = {31'd0, arm_q};
      ADDR_SHOTS:        top_rdata = {28'd0, shots_q};
      ADDR_SEQ_STATUS:   top_rdata = {16'd0, seq_status_i};
      ADDR_FIRE_IGNORED: top_rdata = {16'd0, fire_ignored_i};
      ADDR_SHOT_COUNT:   top_rdata = {16'd0, shot_count_i};
      ADDR_STALL_COUNT:  top_rdata = {16'd0, stall_count_q};
      default:           top_rdata = 32'd0;
    endcase
  end

  // Memory self-test start and test flag
  // A start is taken only with ARM clear, no frame in progress and no test
  // running. The flag then holds for exactly the cycles in which the
  // partitions' test runs, counted from the cycle after the start.
  localparam logic [13:0] TEST_LAST = 14'd10247;

  logic        mbist_start;
  logic        mbist_start_q;
  logic        test_q;
  logic [13:0] test_count_q;
  logic        test_clk;

  assign mbist_start = acc_start_i && mbist_region && acc_we_i && acc_wdata_i[0]
                       && !arm_q && !seq_status_i[2] && !test_q;

  clock_gate u_mbist_test_gate (
    .clk_i     (clk_i),
    .en_i      (mbist_start || test_q || !rst_ni),
    .test_en_i (scan_en_i),
    .clk_o     (test_clk)
  );

  always_ff @(posedge test_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      test_q       <= 1'b0;
      test_count_q <= 14'd0;
    end else if (mbist_start) begin
      test_q       <= 1'b1;
      test_count_q <= 14'd0;
    end else begin
      test_q       <= test_count_q != TEST_LAST;
      test_count_q <= test_count_q + 14'd1;
    end
  end

  assign mbist_test_o = test_q;

  // Setting bus
  // An access to the self-test word takes two strobes to all four
  // partitions. The first is a read of a channel word, whose data is
  // dropped, and the second carries the start or reads the status.
  logic [3:0]  cfg_en_q;
  logic        part_first_q;
  logic        part_second_q;
  logic [2:0]  read_pipe_q;
  logic        channel_done_q;
  logic [31:0] channel_rdata_q;
  logic [15:0] partition_rdata;
  logic [31:0] mbist_rdata;
  logic [31:0] bus_rdata;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      cfg_en_q       <= 4'd0;
      part_first_q   <= 1'b0;
      part_second_q  <= 1'b0;
      mbist_start_q  <= 1'b0;
      read_pipe_q    <= 3'd0;
      channel_done_q <= 1'b0;
    end else begin
      cfg_en_q       <= 4'd0;
      if (acc_start_i && channel_region) begin
        cfg_en_q[acc_addr_i[7:6]] <= 1'b1;
      end
      if ((acc_start_i && mbist_region) || part_first_q) begin
        cfg_en_q <= 4'hF;
      end
      part_first_q   <= acc_start_i && mbist_region;
      part_second_q  <= part_first_q;
      mbist_start_q  <= mbist_start || (mbist_start_q && !part_second_q);
      read_pipe_q    <= {read_pipe_q[1:0], (cfg_en_q != 4'd0) && !part_first_q && !acc_we_i};
      channel_done_q <= read_pipe_q[2] || ((cfg_en_q != 4'd0) && !part_first_q && acc_we_i);
    end
  end

  assign partition_rdata = cfg_rdata_i[16*acc_addr_i[7:6] +: 16];

  // Self-test status of the four partitions, channel c in bit 16 + c
  logic [15:0] mbist_fail;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      mbist_fail[4*p +: 4] = cfg_rdata_i[16*p + 2 +: 4];
    end
  end

  assign mbist_rdata = {mbist_fail,
                        13'd0,
                        mbist_fail != 16'd0,
                        cfg_rdata_i[1] && cfg_rdata_i[17] && cfg_rdata_i[33] && cfg_rdata_i[49],
                        cfg_rdata_i[0] || cfg_rdata_i[16] || cfg_rdata_i[32] || cfg_rdata_i[48]};

  assign bus_rdata = mbist_region ? mbist_rdata : {16'd0, partition_rdata};

  logic channel_rdata_clk;

  clock_gate u_channel_rdata_gate (
    .clk_i     (clk_i),
    .en_i      (read_pipe_q[2] || !rst_ni),
    .test_en_i (scan_en_i),
    .clk_o     (channel_rdata_clk)
  );

  always_ff @(posedge channel_rdata_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      channel_rdata_q <= 32'd0;
    end else begin
      channel_rdata_q <= bus_rdata;
    end
  end

  assign cfg_en_o    = cfg_en_q;
  assign cfg_we_o    = part_first_q  ? 1'b0          :
                       part_second_q ? mbist_start_q :
                                       acc_we_i;
  assign cfg_addr_o  = acc_addr_i[5:0];
  assign cfg_wdata_o = acc_wdata_i[15:0];

  // Access completion
  assign acc_done_o  = (acc_start_i && !channel_region && !mbist_region) || channel_done_q;
  assign acc_rdata_o = channel_done_q ? channel_rdata_q :
                       top_region     ? top_rdata                :
                                        32'd0;

endmodule
