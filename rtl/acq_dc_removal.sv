// DC removal by running-mean subtraction
module acq_dc_removal (
  input  logic               clk_i,
  input  logic               rst_ni,
  input  logic signed [11:0] sample_i,
  input  logic               valid_i,
  input  logic        [3:0]  shift_i,
  output logic signed [12:0] diff_o,
  output logic               valid_o
);

  // Running mean, 15 fraction bits
  logic signed [26:0] mean_q;
  logic signed [11:0] mean_int;
  logic signed [12:0] diff;
  logic signed [27:0] step;
  logic signed [27:0] mean_sum;

  assign mean_int = mean_q[26:15];
  assign diff     = 13'(sample_i) - 13'(mean_int);
  assign step     = 28'(diff) <<< (5'd15 - 5'(shift_i));
  assign mean_sum = 28'(mean_q) + step;

  // The sum stays inside 27 bits because the mean only moves towards the sample
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      mean_q <= '0;
    end else if (valid_i) begin
      mean_q <= mean_sum[26:0];
    end
  end

  // Edge 3 register
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      diff_o  <= '0;
      valid_o <= 1'b0;
    end else begin
      diff_o  <= diff;
      valid_o <= valid_i;
    end
  end

endmodule
