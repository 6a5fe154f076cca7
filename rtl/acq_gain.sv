// Digital gain with rounding and symmetric saturation
module acq_gain (
  input  logic               clk_i,
  input  logic               rst_ni,
  input  logic signed [12:0] diff_i,
  input  logic               valid_i,
  input  logic        [11:0] gain_i,
  output logic               product_valid_o,
  output logic signed [11:0] sample_o,
  output logic               valid_o
);

  // Product, edge 4
  logic signed [24:0] product_q;
  logic signed [24:0] product;

  assign product = 25'(diff_i) * 25'(signed'({1'b0, gain_i}));

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      product_q       <= '0;
      product_valid_o <= 1'b0;
    end else begin
      product_q       <= product;
      product_valid_o <= valid_i;
    end
  end

  // Round half up, then clamp to +-2047
  logic signed [24:0] rounded;
  logic signed [16:0] scaled;
  logic signed [11:0] limited;

  assign rounded = product_q + 25'sd128;
  assign scaled  = rounded[24:8];

  always_comb begin
    if (scaled > 17'sd2047) begin
      limited = 12'sd2047;
    end else if (scaled < -17'sd2047) begin
      limited = -12'sd2047;
    end else begin
      limited = scaled[11:0];
    end
  end

  // Gain result, edge 5
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      sample_o <= '0;
      valid_o  <= 1'b0;
    end else begin
      sample_o <= limited;
      valid_o  <= product_valid_o;
    end
  end

endmodule
