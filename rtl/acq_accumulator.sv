// Shot accumulator on the channel's SRAM.
// Taken samples are paired into words, and each word is read in an even
// cycle, registered at the SRAM in the odd cycle after, summed or replaced in
// the next even cycle and written back three cycles after its read. The SRAM
// inputs come from one set of registers, loaded with a read at the end of odd
// cycles and with a write at the end of even ones, while readout reads take
// the port in any cycle. Each stage is clocked only in the cycles that load
// it, and a frame's first shot skips the reads, since it replaces the words.
module acq_accumulator (
  input  logic               clk_i,
  input  logic               rst_ni,
  input  logic               scan_en_i,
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
  input  logic               bist_fetch_i,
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

  // Stage clocks
  // Each gate opens on its registers' load condition, so they need no hold
  // mux. The gates are also open during reset, so that the registers clear
  // when a simulation starts with the reset already low.
  logic low_clk;
  logic pair_clk;
  logic stage_clk;
  logic write_clk;
  logic rdata_clk;
  logic pair_done;
  logic read_q;

  assign pair_done = valid_i && index_i[0];

  clock_gate u_low_gate (
    .clk_i     (clk_i),
    .en_i      ((valid_i && !index_i[0]) || !rst_ni),
    .test_en_i (scan_en_i),
    .clk_o     (low_clk)
  );

  clock_gate u_pair_gate (
    .clk_i     (clk_i),
    .en_i      (pair_done || !rst_ni),
    .test_en_i (scan_en_i),
    .clk_o     (pair_clk)
  );

  clock_gate u_stage_gate (
    .clk_i     (clk_i),
    .en_i      (odd_q || !rst_ni),
    .test_en_i (scan_en_i),
    .clk_o     (stage_clk)
  );

  clock_gate u_write_gate (
    .clk_i     (clk_i),
    .en_i      ((!odd_q && !read_en_i) || !rst_ni),
    .test_en_i (scan_en_i),
    .clk_o     (write_clk)
  );

  // The SRAM output changes only after a read, so the read data register is
  // clocked only in the cycle after one. A self-test read counts too, since
  // the self-test compares the word from this register.
  clock_gate u_rdata_gate (
    .clk_i     (clk_i),
    .en_i      (read_q || bist_fetch_i || !rst_ni),
    .test_en_i (scan_en_i),
    .clk_o     (rdata_clk)
  );

  // Pair assembly
  logic signed [11:0] low_q;
  logic               pend_q;
  logic        [8:0]  pend_word_q;
  logic        [23:0] pend_pair_q;

  always_ff @(posedge low_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      low_q <= '0;
    end else begin
      low_q <= sample_i;
    end
  end

  always_ff @(posedge pair_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      pend_word_q <= '0;
      pend_pair_q <= '0;
    end else begin
      pend_word_q <= index_i[9:1];
      pend_pair_q <= {sample_i, low_q};
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      pend_q <= 1'b0;
    end else if (pair_done) begin
      pend_q <= 1'b1;
    end else if (odd_q) begin
      pend_q <= 1'b0;
    end
  end

  // Read in flight and add stage, both advanced at the end of odd cycles
  logic        issue_q;
  logic [8:0]  issue_word_q;
  logic [23:0] issue_pair_q;
  logic        add_q;
  logic [8:0]  add_word_q;
  logic [23:0] add_pair_q;

  always_ff @(posedge stage_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      issue_q      <= 1'b0;
      issue_word_q <= '0;
      issue_pair_q <= '0;
      add_q        <= 1'b0;
      add_word_q   <= '0;
      add_pair_q   <= '0;
    end else begin
      issue_q      <= pend_q;
      issue_word_q <= pend_word_q;
      issue_pair_q <= pend_pair_q;
      add_q        <= issue_q;
      add_word_q   <= issue_word_q;
      add_pair_q   <= issue_pair_q;
    end
  end

  // SRAM read in the last cycle
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      read_q <= 1'b0;
    end else begin
      read_q <= mem_en_q && !mem_we_q;
    end
  end

  // Read data register, straight from the SRAM outputs
  always_ff @(posedge rdata_clk or negedge rst_ni) begin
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
  // On a frame's first shot the read slot leaves the SRAM idle, because the
  // add stage replaces the word. The flag must then hold until the add.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      mem_en_q   <= 1'b0;
      mem_we_q   <= 1'b0;
      mem_addr_q <= '0;
    end else if (read_en_i) begin
      mem_en_q   <= 1'b1;
      mem_we_q   <= 1'b0;
      mem_addr_q <= read_addr_i;
    end else if (odd_q) begin
      mem_en_q   <= pend_q && !first_i;
      mem_we_q   <= 1'b0;
      mem_addr_q <= pend_word_q;
    end else begin
      mem_en_q   <= add_q;
      mem_we_q   <= add_q;
      mem_addr_q <= add_word_q;
    end
  end

  always_ff @(posedge write_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      mem_wdata_q <= '0;
    end else begin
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

  // First-shot flag steady while words are in flight
  first_between_records: assert property (@(posedge clk_i) disable iff (!rst_ni)
    first_i != $past(first_i) |-> !pend_q && !issue_q && !add_q);

endmodule
