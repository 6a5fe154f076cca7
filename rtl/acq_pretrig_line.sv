// Pre-trigger line with a moving read tap.
// Valid gained samples are written in turn into a ring of rows at a write
// pointer, and each row is clocked only in the cycle that writes it. A
// decision sets the tap on the oldest sample, and from there a record sample
// is taken in every cycle in which one is in the line. The tap counts back
// from the newest sample, holds still while samples arrive and steps towards
// the newest in cycles without one, so the line drains as soon as valid
// samples stop.
module acq_pretrig_line #(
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

  // The ring has a power of two rows, so that both pointers wrap by
  // overflow. At a depth between two powers of two, the oldest rows of the
  // ring are written but never read.
  localparam int ROWS = 2**TAP_BITS;

  // Write pointer
  logic [TAP_BITS-1:0] write_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      write_q <= '0;
    end else if (valid_i) begin
      write_q <= write_q + 1'b1;
    end
  end

  // Rows
  logic signed [11:0] row_data [ROWS];

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic               row_clk;
    logic signed [11:0] row_q;

    // Open during reset, so that the row also clears on a clock edge when a
    // simulation starts with the reset already low and sees no reset edge
    clock_gate u_gate (
      .clk_i     (clk_i),
      .en_i      ((valid_i && write_q == TAP_BITS'(r)) || !rst_ni),
      .test_en_i (scan_en_i),
      .clk_o     (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_ni) begin
      if (!rst_ni) begin
        row_q <= '0;
      end else begin
        row_q <= sample_i;
      end
    end

    assign row_data[r] = row_q;
  end

  // Tap state
  // count_q counts the record samples in the line that are still to be taken,
  // and tap_q points at the oldest of them, counted back from the newest
  // sample. With none left, the tap waits on the newest for the next record
  // sample.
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
  // The newest sample sits in the row behind the write pointer, so the tap
  // reads row write_q - 1 - tap_q, which is write_q + ~tap_q. A start leaves
  // the tap on the row that the next valid sample overwrites, and the edge
  // that writes it still reads the old sample.
  logic [TAP_BITS-1:0] read_row;

  assign read_row = write_q + ~tap_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      sample_o <= '0;
      index_o  <= '0;
      valid_o  <= 1'b0;
    end else begin
      sample_o <= row_data[read_row];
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
