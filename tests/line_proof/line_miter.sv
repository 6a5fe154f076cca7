// Ring line beside release 1.1's shift line, with the checks of the proof
module line_miter #(
  parameter int PRETRIG_DEPTH = 32
) (
  input  logic               clk_i,
  input  logic               rst_ni,
  input  logic signed [11:0] sample_i,
  input  logic               valid_i,
  input  logic               start_i,
  output logic               reset_first_o,
  output logic               outputs_equal_o,
  output logic               taps_equal_o,
  output logic               rows_equal_o
);

  localparam int TAP_BITS = $clog2(PRETRIG_DEPTH);

  // Both lines in functional mode
  logic        [9:0]  ring_take_index;
  logic signed [11:0] ring_sample;
  logic        [9:0]  ring_index;
  logic               ring_valid;
  logic        [9:0]  shift_take_index;
  logic signed [11:0] shift_sample;
  logic        [9:0]  shift_index;
  logic               shift_valid;

  acq_pretrig_line #(
    .PRETRIG_DEPTH (PRETRIG_DEPTH)
  ) u_ring (
    .clk_i        (clk_i),
    .rst_ni       (rst_ni),
    .scan_en_i    (1'b0),
    .sample_i     (sample_i),
    .valid_i      (valid_i),
    .start_i      (start_i),
    .take_index_o (ring_take_index),
    .sample_o     (ring_sample),
    .index_o      (ring_index),
    .valid_o      (ring_valid)
  );

  acq_pretrig_line_release11 #(
    .PRETRIG_DEPTH (PRETRIG_DEPTH)
  ) u_shift (
    .clk_i        (clk_i),
    .rst_ni       (rst_ni),
    .scan_en_i    (1'b0),
    .sample_i     (sample_i),
    .valid_i      (valid_i),
    .start_i      (start_i),
    .take_index_o (shift_take_index),
    .sample_o     (shift_sample),
    .index_o      (shift_index),
    .valid_o      (shift_valid)
  );

  // Reset before the first clock edge
  logic clocked_q = 1'b0;

  always_ff @(posedge clk_i) begin
    clocked_q <= 1'b1;
  end

  assign reset_first_o = clocked_q || !rst_ni;

  // Outputs
  assign outputs_equal_o = ring_take_index == shift_take_index
                        && ring_sample == shift_sample
                        && ring_index == shift_index
                        && ring_valid == shift_valid;

  // Tap state, alike in both lines and never past the oldest entry
  assign taps_equal_o = u_ring.tap_q == u_shift.tap_q
                     && u_ring.tap_q <= TAP_BITS'(PRETRIG_DEPTH - 1)
                     && u_ring.count_q == u_shift.count_q
                     && u_ring.arrive_q == u_shift.arrive_q
                     && u_ring.index_q == u_shift.index_q;

  // Entry i of the shift line is the sample written i + 1 samples ago
  logic [PRETRIG_DEPTH-1:0] row_equal;

  for (genvar i = 0; i < PRETRIG_DEPTH; i++) begin : g_entry
    assign row_equal[i] = u_shift.line_q[i] == u_ring.row_data[u_ring.write_q - TAP_BITS'(i + 1)];
  end

  assign rows_equal_o = &row_equal;

endmodule
