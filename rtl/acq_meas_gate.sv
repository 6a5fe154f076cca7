// Measurement gate for the peak magnitude and time of flight over a span of the record.
// The span is compared against the take counter a cycle ahead and registered,
// and the taken sample is tested in the next cycle. The first shot of a frame
// clears the result at its decision. Every shot then replaces it only with a
// strictly larger magnitude, which merges the frame's shots on the fly.
module acq_meas_gate #(
  parameter int PRETRIG_DEPTH = 32
) (
  input  logic               clk_i,
  input  logic               rst_ni,
  input  logic               scan_en_i,
  input  logic        [9:0]  start_i,
  input  logic        [9:0]  width_i,
  input  logic               clear_i,
  input  logic        [9:0]  take_index_i,
  input  logic signed [11:0] sample_i,
  input  logic        [9:0]  index_i,
  input  logic               valid_i,
  output logic        [10:0] peak_o,
  output logic        [9:0]  flight_o,
  output logic               empty_o
);

  localparam int P = PRETRIG_DEPTH - 1;

  // Span in record indices
  logic [11:0] first_q;
  logic [11:0] last_q;
  logic [11:0] first_index;

  assign first_index = 12'(start_i) + 12'(P);

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      first_q <= '0;
      last_q  <= '0;
      empty_o <= 1'b1;
    end else begin
      first_q <= first_index;
      last_q  <= first_index + 12'(width_i) - 12'd1;
      empty_o <= width_i == '0 || first_index > 12'd1023;
    end
  end

  logic inside_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      inside_q <= 1'b0;
    end else begin
      inside_q <= 12'(take_index_i) >= first_q && 12'(take_index_i) <= last_q;
    end
  end

  // Peak and time of flight
  logic [10:0] magnitude;
  logic [9:0]  offset;
  logic        larger;

  assign magnitude = sample_i[11] ? 11'(-sample_i) : sample_i[10:0];
  assign offset    = index_i - 10'(P);
  assign larger    = valid_i && inside_q && magnitude > peak_o;

  // The result is clocked only at the clear and on a larger peak. The gate
  // is also open during reset, so that the result clears when a simulation
  // starts with the reset already low.
  logic result_clk;

  clock_gate u_result_gate (
    .clk_i     (clk_i),
    .en_i      (clear_i || larger || !rst_ni),
    .test_en_i (scan_en_i),
    .clk_o     (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      peak_o   <= '0;
      flight_o <= '0;
    end else if (clear_i) begin
      peak_o   <= '0;
      flight_o <= empty_o ? 10'd0 : start_i;
    end else begin
      peak_o   <= magnitude;
      flight_o <= offset;
    end
  end

endmodule
