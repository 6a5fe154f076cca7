// Normalizer: n = floor((32 * s + N) / (2 * N)) for one 16-bit sum
//
// With N = 2^a * m and m odd, the division by 2^(a+1) is exact up to a
// constant, so n = floor(y / m) with y = s * 2^(4-a) + (m-1)/2, and the
// caller gives the shift 4-a and the divisor m. The sign is folded out by
// inversion (floor(y/m) = ~floor(~y/m) for negative y), and the quotient is
// found by restoring division in five stages, six register ranks in all.
// Shift 0 with m = 1 passes the sample through. Each rank has its own clock,
// which the caller gates, and the ranks have no enable of their own.
module acq_normalizer (
  input  logic [5:0]  rank_clk_i,
  input  logic        rst_ni,
  input  logic [15:0] sample_i,
  input  logic [2:0]  shift_i,
  input  logic [3:0]  divisor_i,
  output logic [15:0] result_o
);

  localparam int unsigned STAGES = 5;
  localparam int unsigned STEPS [STAGES] = '{4, 4, 4, 4, 3};

  // Dividend aligned to its top bit, quotient to its bottom bit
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

  function automatic int unsigned steps_before(int unsigned stage);
    steps_before = 0;
    for (int unsigned i = 0; i < stage; i++) begin
      steps_before += STEPS[i];
    end
  endfunction

  // Scaled and folded dividend
  logic signed [19:0] scaled;
  logic [18:0]        folded_q;
  logic               sign_q;
  logic [3:0]         divisor_q;

  assign scaled = ($signed({{4{sample_i[15]}}, sample_i}) <<< shift_i) + $signed({17'd0, divisor_i[3:1]});

  always_ff @(posedge rank_clk_i[0] or negedge rst_ni) begin
    if (!rst_ni) begin
      folded_q  <= 19'd0;
      sign_q    <= 1'b0;
      divisor_q <= 4'd1;
    end else begin
      folded_q  <= scaled[18:0] ^ {19{scaled[19]}};
      sign_q    <= scaled[19];
      divisor_q <= divisor_i;
    end
  end

  stage_t stage_out [STAGES+1];

  assign stage_out[0] = '{remainder: 4'd0, dividend: folded_q, quotient: 16'd0, sign: sign_q, divisor: divisor_q};

  // Division stages; each register holds only the dividend bits still to
  // come and the quotient bits that reach the 16-bit result
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int unsigned DONE = steps_before(stage + 1);
    localparam int unsigned LEFT = 19 - DONE;
    localparam int unsigned KEPT = (DONE - 3 > 16) ? 16 : DONE - 3;

    stage_t next;

    always_comb begin
      logic [4:0] step;
      next = stage_out[stage];
      for (int i = 0; i < STEPS[stage]; i++) begin
        step           = divide_step(next.remainder, next.dividend[18], next.divisor);
        next.remainder = step[3:0];
        next.dividend  = next.dividend << 1;
        next.quotient  = {next.quotient[14:0], step[4]};
      end
    end

    if (stage < STAGES - 1) begin : g_middle
      logic [3:0]      remainder_q;
      logic [LEFT-1:0] dividend_q;
      logic [KEPT-1:0] quotient_q;
      logic            stage_sign_q;
      logic [3:0]      stage_divisor_q;

      always_ff @(posedge rank_clk_i[stage+1] or negedge rst_ni) begin
        if (!rst_ni) begin
          remainder_q     <= 4'd0;
          dividend_q      <= '0;
          quotient_q      <= '0;
          stage_sign_q    <= 1'b0;
          stage_divisor_q <= 4'd1;
        end else begin
          remainder_q     <= next.remainder;
          dividend_q      <= next.dividend[18 -: LEFT];
          quotient_q      <= next.quotient[KEPT-1:0];
          stage_sign_q    <= next.sign;
          stage_divisor_q <= next.divisor;
        end
      end

      assign stage_out[stage+1] = '{remainder: remainder_q,
                                    dividend:  {dividend_q, {DONE{1'b0}}},
                                    quotient:  16'(quotient_q),
                                    sign:      stage_sign_q,
                                    divisor:   stage_divisor_q};
    end else begin : g_last
      logic [15:0] result_q;

      always_ff @(posedge rank_clk_i[stage+1] or negedge rst_ni) begin
        if (!rst_ni) begin
          result_q <= 16'd0;
        end else begin
          result_q <= next.quotient ^ {16{next.sign}};
        end
      end

      assign stage_out[stage+1] = '{remainder: 4'd0, dividend: 19'd0, quotient: result_q, sign: 1'b0, divisor: 4'd1};
    end
  end

  assign result_o = stage_out[STAGES].quotient;

endmodule
