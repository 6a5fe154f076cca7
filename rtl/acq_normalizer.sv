// Normalizer: n = floor((32 * s + N) / (2 * N)) for one 16-bit sum
//
// With N = 2^a * m and m odd, the division by 2^(a+1) is exact up to a
// constant, so n = floor(y / m) with y = s * 2^(4-a) + (m-1)/2. The caller
// gives the shift 4-a and the divisor m. The sign is folded out with an
// inversion (floor(y/m) = ~floor(~y/m) for negative y), and the unsigned
// quotient is found by restoring division over four pipeline stages.
// Latency is five enabled cycles; m = 1 with shift 0 passes the sample through.
module acq_normalizer (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        enable_i,
  input  logic [15:0] sample_i,
  input  logic [2:0]  shift_i,
  input  logic [3:0]  divisor_i,
  output logic [15:0] result_o
);

  // One restoring step: quotient bit and new remainder
  function automatic logic [4:0] divide_step(input logic [3:0] remainder,
                                             input logic       dividend_bit,
                                             input logic [3:0] divisor);
    logic [4:0] trial;
    trial = {remainder, dividend_bit};
    if (trial >= {1'b0, divisor}) begin
      divide_step = {1'b1, 4'(trial - {1'b0, divisor})};
    end else begin
      divide_step = {1'b0, trial[3:0]};
    end
  endfunction

  // Scaled and folded dividend
  logic signed [19:0] scaled;
  logic        [18:0] folded;

  assign scaled = ($signed({{4{sample_i[15]}}, sample_i}) <<< shift_i) + $signed({17'd0, divisor_i[3:1]});
  assign folded = scaled[18:0] ^ {19{scaled[19]}};

  logic [18:0] dividend1_q;
  logic        sign1_q;
  logic [3:0]  divisor1_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      dividend1_q <= '0;
      sign1_q     <= 1'b0;
      divisor1_q  <= 4'd1;
    end else if (enable_i) begin
      dividend1_q <= folded;
      sign1_q     <= scaled[19];
      divisor1_q  <= divisor_i;
    end
  end

  // Dividend bits 18 to 14; bits 18 to 16 of the quotient are not needed
  logic [3:0]  remainder2;
  logic [1:0]  quotient2;

  always_comb begin
    logic [4:0] step;
    remainder2 = 4'd0;
    quotient2  = 2'd0;
    for (int i = 18; i >= 14; i--) begin
      step       = divide_step(remainder2, dividend1_q[i], divisor1_q);
      remainder2 = step[3:0];
      if (i <= 15) begin
        quotient2[i-14] = step[4];
      end
    end
  end

  logic [3:0]  remainder2_q;
  logic [13:0] dividend2_q;
  logic [1:0]  quotient2_q;
  logic        sign2_q;
  logic [3:0]  divisor2_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      remainder2_q <= '0;
      dividend2_q  <= '0;
      quotient2_q  <= '0;
      sign2_q      <= 1'b0;
      divisor2_q   <= 4'd1;
    end else if (enable_i) begin
      remainder2_q <= remainder2;
      dividend2_q  <= dividend1_q[13:0];
      quotient2_q  <= quotient2;
      sign2_q      <= sign1_q;
      divisor2_q   <= divisor1_q;
    end
  end

  // Dividend bits 13 to 9
  logic [3:0] remainder3;
  logic [6:0] quotient3;

  always_comb begin
    logic [4:0] step;
    remainder3 = remainder2_q;
    quotient3  = {quotient2_q, 5'd0};
    for (int i = 13; i >= 9; i--) begin
      step             = divide_step(remainder3, dividend2_q[i], divisor2_q);
      remainder3       = step[3:0];
      quotient3[i - 9] = step[4];
    end
  end

  logic [3:0] remainder3_q;
  logic [8:0] dividend3_q;
  logic [6:0] quotient3_q;
  logic       sign3_q;
  logic [3:0] divisor3_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      remainder3_q <= '0;
      dividend3_q  <= '0;
      quotient3_q  <= '0;
      sign3_q      <= 1'b0;
      divisor3_q   <= 4'd1;
    end else if (enable_i) begin
      remainder3_q <= remainder3;
      dividend3_q  <= dividend2_q[8:0];
      quotient3_q  <= quotient3;
      sign3_q      <= sign2_q;
      divisor3_q   <= divisor2_q;
    end
  end

  // Dividend bits 8 to 4
  logic [3:0]  remainder4;
  logic [11:0] quotient4;

  always_comb begin
    logic [4:0] step;
    remainder4 = remainder3_q;
    quotient4  = {quotient3_q, 5'd0};
    for (int i = 8; i >= 4; i--) begin
      step             = divide_step(remainder4, dividend3_q[i], divisor3_q);
      remainder4       = step[3:0];
      quotient4[i - 4] = step[4];
    end
  end

  logic [3:0]  remainder4_q;
  logic [3:0]  dividend4_q;
  logic [11:0] quotient4_q;
  logic        sign4_q;
  logic [3:0]  divisor4_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      remainder4_q <= '0;
      dividend4_q  <= '0;
      quotient4_q  <= '0;
      sign4_q      <= 1'b0;
      divisor4_q   <= 4'd1;
    end else if (enable_i) begin
      remainder4_q <= remainder4;
      dividend4_q  <= dividend3_q[3:0];
      quotient4_q  <= quotient4;
      sign4_q      <= sign3_q;
      divisor4_q   <= divisor3_q;
    end
  end

  // Dividend bits 3 to 0, then the sign
  logic [3:0]  remainder5;
  logic [15:0] quotient5;

  always_comb begin
    logic [4:0] step;
    remainder5 = remainder4_q;
    quotient5  = {quotient4_q, 4'd0};
    for (int i = 3; i >= 0; i--) begin
      step         = divide_step(remainder5, dividend4_q[i], divisor4_q);
      remainder5   = step[3:0];
      quotient5[i] = step[4];
    end
  end

  logic [15:0] result_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      result_q <= '0;
    end else if (enable_i) begin
      result_q <= quotient5 ^ {16{sign4_q}};
    end
  end

  assign result_o = result_q;

endmodule
