// Main-clock registers and the setting bus to the partitions
//
// An access from the register port starts with acc_start_i, with address,
// write flag and write data held until the next access. Top registers answer
// in the start cycle. A channel register is reached over the partition's
// setting bus, whose read data returns three cycles after cfg_en_o at the pin
// and is registered here before the access is done. The stall counter
// (from release 1.1) counts the record stream's stalls that the readout
// registers beside its output slice.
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

  // Address decode
  logic top_region;
  logic channel_region;
  logic top_write;

  assign top_region     = (acc_addr_i[9:8] == 2'b00);
  assign channel_region = (acc_addr_i[9:8] == 2'b01);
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

  // Setting bus
  logic [3:0]  cfg_en_q;
  logic [2:0]  read_pipe_q;
  logic        channel_done_q;
  logic [15:0] channel_rdata_q;
  logic [15:0] partition_rdata;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      cfg_en_q       <= 4'd0;
      read_pipe_q    <= 3'd0;
      channel_done_q <= 1'b0;
    end else begin
      cfg_en_q       <= 4'd0;
      if (acc_start_i && channel_region) begin
        cfg_en_q[acc_addr_i[7:6]] <= 1'b1;
      end
      read_pipe_q    <= {read_pipe_q[1:0], (cfg_en_q != 4'd0) && !acc_we_i};
      channel_done_q <= read_pipe_q[2] || ((cfg_en_q != 4'd0) && acc_we_i);
    end
  end

  assign partition_rdata = cfg_rdata_i[16*acc_addr_i[7:6] +: 16];

  logic channel_rdata_clk;

  clock_gate u_channel_rdata_gate (
    .clk_i     (clk_i),
    .en_i      (read_pipe_q[2]),
    .test_en_i (scan_en_i),
    .clk_o     (channel_rdata_clk)
  );

  always_ff @(posedge channel_rdata_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      channel_rdata_q <= 16'd0;
    end else begin
      channel_rdata_q <= partition_rdata;
    end
  end

  assign cfg_en_o    = cfg_en_q;
  assign cfg_we_o    = acc_we_i;
  assign cfg_addr_o  = acc_addr_i[5:0];
  assign cfg_wdata_o = acc_wdata_i[15:0];

  // Access completion
  assign acc_done_o  = (acc_start_i && !channel_region) || channel_done_q;
  assign acc_rdata_o = channel_done_q ? {16'd0, channel_rdata_q} :
                       top_region     ? top_rdata                :
                                        32'd0;

endmodule
