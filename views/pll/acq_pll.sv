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
  // The output is phase-aligned to the reference. A group of
  // (DIVR + 1) * 2^DIVQ reference periods holds exactly DIVF + 1 output
  // periods, and each group starts with a rising edge of both clocks.
  logic clk_run;
  int   group_length;
  int   group_count;
  event group_start;

  initial begin
    clk_run = 1'b0;
    group_count = 0;
  end

  always @(posedge REF or posedge RST) begin
    if (RST) begin
      group_count = 0;
    end else if (ref_period > 0.0) begin
      group_length = (int'(DIVR) + 1) << DIVQ;
      if (group_count == 0) begin
        -> group_start;
      end
      group_count = (group_count + 1) % group_length;
    end
  end

  // Edges are timed from the group's start, so that rounding to the time
  // precision does not add up. The last edge of a group falls half an output
  // period before the next group starts.
  realtime group_time;
  realtime half_period;
  int      half_count;

  always begin
    @(group_start);
    group_time = $realtime;
    half_period = ref_period * real'(group_length) / (2.0 * real'(int'(DIVF) + 1));
    clk_run = 1'b1;
    for (half_count = 1; half_count < 2 * (int'(DIVF) + 1) && RST === 1'b0; half_count++) begin
      #(group_time + half_count * half_period - $realtime);
      clk_run = half_count % 2 == 0;
    end
    if (RST !== 1'b0) begin
      clk_run = 1'b0;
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
