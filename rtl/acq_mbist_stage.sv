// Memory self-test stage beside one SRAM.
// The stage registers the controller's command into the flops that drive the
// BIST pins, expands the data from two bits, and holds the functional enable
// low while the test owns the macro. A read word reaches the channel's read
// data register a cycle after the read and is compared a cycle later, into a
// fail flag that holds until the next start.
module acq_mbist_stage (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        scan_mode_i,
  input  logic        scan_en_i,

  // Command from the controller
  input  logic        active_i,
  input  logic        select_i,
  input  logic        valid_i,
  input  logic        write_i,
  input  logic [8:0]  address_i,
  input  logic        checker_i,
  input  logic        polarity_i,

  // Functional enable from the accumulator, and to the macro
  input  logic        mem_en_i,
  output logic        mem_en_o,

  // BIST pins
  output logic        bist_select_o,
  output logic        bist_en_o,
  output logic        bist_we_o,
  output logic        bist_re_o,
  output logic [8:0]  bist_addr_o,
  output logic [31:0] bist_wdata_o,

  // Read data register of the accumulator
  output logic        bist_fetch_o,
  input  logic [31:0] rdata_i,

  output logic        fail_o
);

  logic guard_q;

  // Clock while the command is active, and one cycle more to take the idle
  // command and compare the last read
  logic stage_clk;

  clock_gate u_mbist_gate (
    .clk_i     (clk_i),
    .en_i      (active_i || guard_q || !rst_ni),
    .test_en_i (scan_en_i),
    .clk_o     (stage_clk)
  );

  // BIST pin registers
  logic       select_q;
  logic       enable_q;
  logic       write_q;
  logic       read_q;
  logic [8:0] address_q;
  logic       even_q;
  logic       odd_q;

  always_ff @(posedge stage_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      guard_q   <= 1'b0;
      select_q  <= 1'b0;
      enable_q  <= 1'b0;
      write_q   <= 1'b0;
      read_q    <= 1'b0;
      address_q <= '0;
      even_q    <= 1'b0;
      odd_q     <= 1'b0;
    end else begin
      guard_q   <= active_i;
      select_q  <= select_i;
      enable_q  <= valid_i;
      write_q   <= valid_i && write_i;
      read_q    <= valid_i && !write_i;
      address_q <= address_i;
      even_q    <= polarity_i ^ (checker_i && address_i[0]);
      odd_q     <= polarity_i ^ (checker_i && !address_i[0]);
    end
  end

  // Both memory enables stay low in scan mode, so that shift and capture
  // never operate the macro
  assign mem_en_o      = mem_en_i && !guard_q && !scan_mode_i;
  assign bist_select_o = select_q;
  assign bist_en_o     = enable_q && !scan_mode_i;
  assign bist_we_o     = write_q;
  assign bist_re_o     = read_q;
  assign bist_addr_o   = address_q;
  assign bist_wdata_o  = {16{odd_q, even_q}};

  // Expected word, two cycles behind the read
  logic fetch_q;
  logic check_q;
  logic fetch_even_q;
  logic fetch_odd_q;
  logic check_even_q;
  logic check_odd_q;

  always_ff @(posedge stage_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      fetch_q      <= 1'b0;
      check_q      <= 1'b0;
      fetch_even_q <= 1'b0;
      fetch_odd_q  <= 1'b0;
      check_even_q <= 1'b0;
      check_odd_q  <= 1'b0;
    end else begin
      fetch_q      <= read_q;
      check_q      <= fetch_q;
      fetch_even_q <= even_q;
      fetch_odd_q  <= odd_q;
      check_even_q <= fetch_even_q;
      check_odd_q  <= fetch_odd_q;
    end
  end

  assign bist_fetch_o = fetch_q;

  // Compare and fail flag, cleared in the first cycle of a test
  logic mismatch;
  logic fail_q;

  assign mismatch = (rdata_i != {16{check_odd_q, check_even_q}});

  always_ff @(posedge stage_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      fail_q <= 1'b0;
    end else if (active_i && !guard_q) begin
      fail_q <= 1'b0;
    end else if (check_q && mismatch) begin
      fail_q <= 1'b1;
    end
  end

  assign fail_o = fail_q;

  // No operation and no functional access next to a change of A_BIST_EN
  select_rule: assert property (@(posedge clk_i) disable iff (!rst_ni || scan_mode_i)
    select_q != $past(select_q) |-> !enable_q && !$past(enable_q) && !mem_en_o && !$past(mem_en_o));

endmodule
