// Behavioral model of the PLL macro acq_pll, for simulation only
`timescale 1ns/1ps

module acq_pll (
  input  logic       REF,
  input  logic       RST,
  input  logic [1:0] DIVR,
  input  logic [6:0] DIVF,
  input  logic [1:0] DIVQ,
  output logic       CLK,
  output logic       LOCK
);

  localparam int LOCK_CYCLES = 100;

  // Reference period
  realtime ref_last;
  realtime ref_period;
  bit      ref_seen;

  initial begin
    ref_period = 0.0;
    ref_seen = 1'b0;
  end

  always @(posedge REF) begin
    if (ref_seen) begin
      ref_period = $realtime - ref_last;
    end
    ref_last = $realtime;
    ref_seen = 1'b1;
  end

  // Output clock
  logic    clk_run;
  realtime half_period;
  realtime run_start;
  int      half_count;

  initial begin
    clk_run = 1'b0;
  end

  always begin
    clk_run = 1'b0;
    wait (RST === 1'b0 && ref_period > 0.0);
    half_period = ref_period * (DIVR + 1) * (1 << DIVQ) / (2.0 * (DIVF + 1));
    run_start = $realtime;
    half_count = 0;
    // Edges are timed from the start of the run, so that rounding to the time precision does not add up
    while (RST === 1'b0) begin
      half_count++;
      #(run_start + half_count * half_period - $realtime);
      clk_run = ~clk_run;
    end
  end

  // Gate with RST so that the clock stops low at once, not at the end of a half period
  assign CLK = clk_run & ~RST;

  // Lock
  int unsigned ref_count;

  initial begin
    LOCK = 1'b0;
    ref_count = 0;
  end

  always @(posedge REF or posedge RST) begin
    if (RST) begin
      ref_count <= 0;
      LOCK <= 1'b0;
    end else if (ref_count < LOCK_CYCLES) begin
      ref_count <= ref_count + 1;
      LOCK <= (ref_count == LOCK_CYCLES - 1);
    end
  end

  // Divider settings may change only in reset. The PLL runs from its first reset, so
  // changes before that one, as the control registers settle at power-up, are allowed.
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge RST) begin
    reset_seen = 1'b1;
  end

  always @(DIVR or DIVF or DIVQ) begin
    if (reset_seen && RST === 1'b0) begin
      $error("acq_pll: divider changed outside reset (DIVR %0d, DIVF %0d, DIVQ %0d)", DIVR, DIVF, DIVQ);
    end
  end

endmodule
