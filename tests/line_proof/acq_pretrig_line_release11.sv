// Release 1.1's pre-trigger line, kept as the reference of the equality proof
// The line shifts in every valid gained sample. A decision sets the tap on the
// oldest entry, which then holds the record's first sample, and from there a
// record sample is taken in every cycle in which one is in the line. The tap
// holds still while samples shift in and steps towards the input in cycles
// without one, so the line drains as soon as valid samples stop.
module acq_pretrig_line_release11 #(
  parameter int PRETRIG_DEPTH = 32
) (
  input  logic               clk_i,
  input  logic               rst_ni,
  input  logic               scan_en_i,
  input  logic signed [11:0] sample_i,
  input  logic               valid_i,
  input  logic               start_i,
  output logic        [9:0]  take_index_o,
  output logic signed [11:0] sample_o,
  output logic        [9:0]  index_o,
  output logic               valid_o
);

  localparam int P = PRETRIG_DEPTH - 1;
  localparam int TAP_BITS = $clog2(PRETRIG_DEPTH);
  localparam int COUNT_BITS = $clog2(PRETRIG_DEPTH + 1);
  localparam logic [TAP_BITS-1:0] TAP_OLDEST = TAP_BITS'(P);
  localparam logic [COUNT_BITS-1:0] COUNT_FULL = COUNT_BITS'(PRETRIG_DEPTH);
  localparam logic [9:0] ARRIVE_AFTER_START = 10'(1024 - PRETRIG_DEPTH);

  // Shift register, clocked only on valid samples
  logic line_clk;

  // Open during reset, so that these flops also clear on a clock edge when
  // a simulation starts with the reset already low and sees no reset edge
  clock_gate u_line_gate (
    .clk_i     (clk_i),
    .en_i      (valid_i || !rst_ni),
    .test_en_i (scan_en_i),
    .clk_o     (line_clk)
  );

  logic signed [11:0] line_q [PRETRIG_DEPTH];

  always_ff @(posedge line_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      for (int i = 0; i < PRETRIG_DEPTH; i++) begin
        line_q[i] <= '0;
      end
    end else begin
      line_q[0] <= sample_i;
      for (int i = 1; i < PRETRIG_DEPTH; i++) begin
        line_q[i] <= line_q[i-1];
      end
    end
  end

  // Tap state
  // count_q counts the record samples in the line that are still to be taken,
  // and tap_q points at the oldest of them. With none left, the tap waits on
  // the input entry for the next record sample.
  logic [TAP_BITS-1:0]   tap_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [9:0]            arrive_q;
  logic [9:0]            index_q;
  logic                  take;
  logic                  arrive;

  assign take   = count_q != '0;
  assign arrive = valid_i && arrive_q != '0;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      tap_q    <= '0;
      count_q  <= '0;
      arrive_q <= '0;
      index_q  <= '0;
    end else if (start_i) begin
      tap_q    <= TAP_OLDEST;
      count_q  <= COUNT_FULL;
      arrive_q <= ARRIVE_AFTER_START;
      index_q  <= '0;
    end else begin
      if (!take) begin
        tap_q <= '0;
      end else if (!valid_i && tap_q != '0) begin
        tap_q <= tap_q - 1'b1;
      end
      if (arrive && !take) begin
        count_q <= count_q + 1'b1;
      end else if (take && !arrive) begin
        count_q <= count_q - 1'b1;
      end
      if (arrive) begin
        arrive_q <= arrive_q - 10'd1;
      end
      if (take) begin
        index_q <= index_q + 10'd1;
      end
    end
  end

  assign take_index_o = index_q;

  // Taken sample
  // Entries past the oldest are never selected, and repeat it so that the
  // mux has a defined value for every tap code.
  logic signed [11:0] tap_entry [2**TAP_BITS];

  always_comb begin
    for (int i = 0; i < 2**TAP_BITS; i++) begin
      tap_entry[i] = line_q[i < PRETRIG_DEPTH ? i : P];
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      sample_o <= '0;
      index_o  <= '0;
      valid_o  <= 1'b0;
    end else begin
      sample_o <= tap_entry[tap_q];
      index_o  <= index_q;
      valid_o  <= take;
    end
  end

  // Tap bounds
  tap_in_line: assert property (@(posedge clk_i) disable iff (!rst_ni)
    take |-> tap_q <= TAP_OLDEST);
  count_in_line: assert property (@(posedge clk_i) disable iff (!rst_ni)
    count_q <= COUNT_FULL);
  start_when_idle: assert property (@(posedge clk_i) disable iff (!rst_ni)
    start_i |-> count_q == '0 && arrive_q == '0);

endmodule
