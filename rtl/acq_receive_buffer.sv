// Receive buffer for one partition's readout words
//
// Words from the partition are registered at the boundary and written in
// pairs into an eight-beat buffer, the even word into the low half of an entry
// and the odd word into its high half. Ready to the partition is registered
// and drops while fewer than nine words of room are left. Up to seven words
// can still arrive after that decision (five from the partition, one at its
// pin and one in the boundary register), and one more is kept as margin.
module acq_receive_buffer (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        scan_en_i,

  // Partition readout
  input  logic        rd_valid_i,
  input  logic        rd_last_i,
  input  logic [1:0]  rd_chan_i,
  input  logic [31:0] rd_data_i,
  output logic        rd_ready_o,

  // Beats
  output logic        beat_valid_o,
  output logic [63:0] beat_data_o,
  output logic        beat_last_o,
  output logic [1:0]  beat_chan_o,
  input  logic        beat_pop_i
);

  localparam int unsigned DEPTH      = 8;
  localparam int unsigned ROOM_WORDS = 9;

  // Boundary registers
  logic        in_valid_q;
  logic        in_last_q;
  logic [1:0]  in_chan_q;
  logic [31:0] in_data_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      in_valid_q <= 1'b0;
      in_last_q  <= 1'b0;
      in_chan_q  <= 2'd0;
      in_data_q  <= 32'd0;
    end else begin
      in_valid_q <= rd_valid_i;
      in_last_q  <= rd_last_i;
      in_chan_q  <= rd_chan_i;
      in_data_q  <= rd_data_i;
    end
  end

  // Pointers and fill
  logic       odd_q;
  logic [2:0] write_ptr_q;
  logic [2:0] read_ptr_q;
  logic [3:0] count_q;
  logic       beat_written;
  logic       ready_q;

  assign beat_written = in_valid_q && odd_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      odd_q       <= 1'b0;
      write_ptr_q <= 3'd0;
      read_ptr_q  <= 3'd0;
      count_q     <= 4'd0;
      ready_q     <= 1'b0;
    end else begin
      if (in_valid_q) begin
        odd_q <= ~odd_q;
      end
      if (beat_written) begin
        write_ptr_q <= write_ptr_q + 3'd1;
      end
      if (beat_pop_i) begin
        read_ptr_q <= read_ptr_q + 3'd1;
      end
      count_q <= count_q + {3'd0, beat_written} - {3'd0, beat_pop_i};
      ready_q <= ({count_q, 1'b0} + {4'd0, odd_q}) <= 5'(2 * DEPTH - ROOM_WORDS);
    end
  end

  assign rd_ready_o   = ready_q;
  assign beat_valid_o = (count_q != 4'd0);

  // Beat entries, each half on its own gated clock
  logic [31:0] entry_low  [DEPTH];
  logic [31:0] entry_high [DEPTH];
  logic        entry_last [DEPTH];
  logic [1:0]  entry_chan [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        low_clk;
    logic        high_clk;
    logic [31:0] low_q;
    logic [31:0] high_q;
    logic        last_q;
    logic [1:0]  chan_q;

    clock_gate u_low_gate (
      .clk_i     (clk_i),
      .en_i      ((in_valid_q && !odd_q && (write_ptr_q == entry)) || !rst_ni),
      .test_en_i (scan_en_i),
      .clk_o     (low_clk)
    );

    clock_gate u_high_gate (
      .clk_i     (clk_i),
      .en_i      ((in_valid_q && odd_q && (write_ptr_q == entry)) || !rst_ni),
      .test_en_i (scan_en_i),
      .clk_o     (high_clk)
    );

    always_ff @(posedge low_clk or negedge rst_ni) begin
      if (!rst_ni) begin
        low_q <= 32'd0;
      end else begin
        low_q <= in_data_q;
      end
    end

    always_ff @(posedge high_clk or negedge rst_ni) begin
      if (!rst_ni) begin
        high_q <= 32'd0;
        last_q <= 1'b0;
        chan_q <= 2'd0;
      end else begin
        high_q <= in_data_q;
        last_q <= in_last_q;
        chan_q <= in_chan_q;
      end
    end

    assign entry_low[entry]  = low_q;
    assign entry_high[entry] = high_q;
    assign entry_last[entry] = last_q;
    assign entry_chan[entry] = chan_q;
  end

  assign beat_data_o = {entry_high[read_ptr_q], entry_low[read_ptr_q]};
  assign beat_last_o = entry_last[read_ptr_q];
  assign beat_chan_o = entry_chan[read_ptr_q];

  // Overflow and underflow
  assert property (@(posedge clk_i) disable iff (!rst_ni)
    in_valid_q |-> (count_q < 4'(DEPTH)) || beat_pop_i);
  assert property (@(posedge clk_i) disable iff (!rst_ni)
    beat_pop_i |-> beat_valid_o);

endmodule
