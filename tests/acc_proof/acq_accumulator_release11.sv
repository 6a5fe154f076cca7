// Release 1.1's accumulator, kept as the reference of the equality proof
// Taken samples are paired into words, and each word is read in an even
// cycle, registered at the SRAM in the odd cycle after, summed or replaced in
// the next even cycle and written back in the odd cycle three cycles after its
// read. The SRAM inputs all come from one set of registers loaded with a read
// at the end of odd cycles and with a write at the end of even ones, so a read
// and a write never meet. Readout reads take the port in any cycle.
module acq_accumulator_release11 (
  input  logic               clk_i,
  input  logic               rst_ni,
  input  logic               first_i,
  input  logic signed [11:0] sample_i,
  input  logic        [9:0]  index_i,
  input  logic               valid_i,
  input  logic               read_en_i,
  input  logic        [8:0]  read_addr_i,
  output logic               mem_en_o,
  output logic               mem_we_o,
  output logic        [8:0]  mem_addr_o,
  output logic        [31:0] mem_wdata_o,
  input  logic        [31:0] mem_rdata_i,
  output logic        [31:0] rdata_o,
  output logic               done_o
);

  // Registers at the SRAM pins
  logic        mem_en_q;
  logic        mem_we_q;
  logic [8:0]  mem_addr_q;
  logic [31:0] mem_wdata_q;
  logic [31:0] rdata_q;

  assign mem_en_o    = mem_en_q;
  assign mem_we_o    = mem_we_q;
  assign mem_addr_o  = mem_addr_q;
  assign mem_wdata_o = mem_wdata_q;
  assign rdata_o     = rdata_q;

  // Slot phase, even when low
  logic odd_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      odd_q <= 1'b0;
    end else begin
      odd_q <= !odd_q;
    end
  end

  // Pair assembly
  logic signed [11:0] low_q;
  logic               pend_q;
  logic        [8:0]  pend_word_q;
  logic        [23:0] pend_pair_q;
  logic               pair_done;

  assign pair_done = valid_i && index_i[0];

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      low_q       <= '0;
      pend_q      <= 1'b0;
      pend_word_q <= '0;
      pend_pair_q <= '0;
    end else begin
      if (valid_i && !index_i[0]) begin
        low_q <= sample_i;
      end
      if (pair_done) begin
        pend_q      <= 1'b1;
        pend_word_q <= index_i[9:1];
        pend_pair_q <= {sample_i, low_q};
      end else if (odd_q) begin
        pend_q <= 1'b0;
      end
    end
  end

  // Read in flight and add stage, both advanced at the end of odd cycles
  logic        issue_q;
  logic [8:0]  issue_word_q;
  logic [23:0] issue_pair_q;
  logic        add_q;
  logic [8:0]  add_word_q;
  logic [23:0] add_pair_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      issue_q      <= 1'b0;
      issue_word_q <= '0;
      issue_pair_q <= '0;
      add_q        <= 1'b0;
      add_word_q   <= '0;
      add_pair_q   <= '0;
    end else if (odd_q) begin
      issue_q      <= pend_q;
      issue_word_q <= pend_word_q;
      issue_pair_q <= pend_pair_q;
      add_q        <= issue_q;
      add_word_q   <= issue_word_q;
      add_pair_q   <= issue_pair_q;
    end
  end

  // Read data register, straight from the SRAM outputs
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= mem_rdata_i;
    end
  end

  // Sum, or the pair alone on a frame's first shot
  logic [15:0] sum_low;
  logic [15:0] sum_high;

  always_comb begin
    if (first_i) begin
      sum_low  = 16'(signed'(add_pair_q[11:0]));
      sum_high = 16'(signed'(add_pair_q[23:12]));
    end else begin
      sum_low  = rdata_q[15:0] + 16'(signed'(add_pair_q[11:0]));
      sum_high = rdata_q[31:16] + 16'(signed'(add_pair_q[23:12]));
    end
  end

  // SRAM input registers
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      mem_en_q    <= 1'b0;
      mem_we_q    <= 1'b0;
      mem_addr_q  <= '0;
      mem_wdata_q <= '0;
    end else if (read_en_i) begin
      mem_en_q   <= 1'b1;
      mem_we_q   <= 1'b0;
      mem_addr_q <= read_addr_i;
    end else if (odd_q) begin
      mem_en_q   <= pend_q;
      mem_we_q   <= 1'b0;
      mem_addr_q <= pend_word_q;
    end else begin
      mem_en_q    <= add_q;
      mem_we_q    <= add_q;
      mem_addr_q  <= add_word_q;
      mem_wdata_q <= {sum_high, sum_low};
    end
  end

  // Record written
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      done_o <= 1'b0;
    end else begin
      done_o <= !odd_q && add_q && add_word_q == 9'd511;
    end
  end

  // Slot schedule
  read_in_even: assert property (@(posedge clk_i) disable iff (!rst_ni)
    mem_en_q && !mem_we_q && !$past(read_en_i) |-> !odd_q);
  write_in_odd: assert property (@(posedge clk_i) disable iff (!rst_ni)
    mem_en_q && mem_we_q |-> odd_q);
  pair_not_lost: assert property (@(posedge clk_i) disable iff (!rst_ni)
    pair_done |-> !pend_q || odd_q);
  no_read_during_shot: assert property (@(posedge clk_i) disable iff (!rst_ni)
    read_en_i |-> !pend_q && !issue_q && !add_q);

endmodule
