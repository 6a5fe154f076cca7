// Normalizer: n = floor((32 * s + N) / (2 * N)) for one 16-bit sum
//
// With N = 2^a * m and m odd, the division by 2^(a+1) is exact up to a
// constant, so n = floor(y / m) with y = s * 2^(4-a) + (m-1)/2. The caller
// gives the shift 4-a and the divisor m. The sign is folded out with an
// inversion (floor(y/m) = ~floor(~y/m) for negative y), and the unsigned
// quotient is found by restoring division, at most four steps a stage.
// Latency is six enabled cycles; m = 1 with shift 0 passes the sample through.
module acq_normalizer (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        enable_i,
  input  logic [15:0] sample_i,
  input  logic [2:0]  shift_i,
  input  logic [3:0]  divisor_i,
  output logic [15:0] result_o
);

  localparam int unsigned STAGES = 5;
  localparam int unsigned STEPS [STAGES] = '{4, 4, 4, 4, 3};

  // The dividend shifts out at its top, the quotient shifts in at its bottom
  typedef struct packed {
    logic [3:0]  remainder;
    logic [18:0] dividend;
    logic [15:0] quotient;
    logic        sign;
    logic [3:0]  divisor;
  } stage_t;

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
  stage_t             first;

  assign scaled = ($signed({{4{sample_i[15]}}, sample_i}) <<< shift_i) + $signed({17'd0, divisor_i[3:1]});

  always_comb begin
    first.remainder = 4'd0;
    first.dividend  = scaled[18:0] ^ {19{scaled[19]}};
    first.quotient  = 16'd0;
    first.sign      = scaled[19];
    first.divisor   = divisor_i;
  end

  stage_t stage_out [STAGES+1];

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      stage_out[0] <= '0;
    end else if (enable_i) begin
      stage_out[0] <= first;
    end
  end

  // Division stages
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    stage_t next;
    stage_t stage_q;

    always_comb begin
      logic [4:0] step;
      next = stage_out[stage-1];
      for (int i = 0; i < STEPS[stage-1]; i++) begin
        step           = divide_step(next.remainder, next.dividend[18], next.divisor);
        next.remainder = step[3:0];
        next.dividend  = next.dividend << 1;
        next.quotient  = {next.quotient[14:0], step[4]};
      end
      if (stage == STAGES) begin
        next.quotient = next.quotient ^ {16{next.sign}};
      end
    end

    always_ff @(posedge clk_i or negedge rst_ni) begin
      if (!rst_ni) begin
        stage_q <= '0;
      end else if (enable_i) begin
        stage_q <= next;
      end
    end

    assign stage_out[stage] = stage_q;
  end

  assign result_o = stage_out[STAGES].quotient;

endmodule
