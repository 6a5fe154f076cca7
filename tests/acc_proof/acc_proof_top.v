// Clock and input timing around the miter
module acc_proof_top (
  input               rst_in,
  input               first_in,
  input signed [11:0] sample_in,
  input        [9:0]  index_in,
  input               valid_in,
  input               read_en_in,
  input        [8:0]  read_addr_in,
  input        [31:0] shared_data_in,
  input        [31:0] other_data_in
);

  reg clk;

  always @($global_clock) begin
    clk <= !clk;
  end

  // Inputs change on the falling edge, as in the testbench
  reg               rst_n;
  reg               first;
  reg signed [11:0] sample;
  reg        [9:0]  index;
  reg               valid;
  reg               read_en;
  reg        [8:0]  read_addr;

  always @(negedge clk) begin
    rst_n     <= rst_in;
    first     <= first_in;
    sample    <= sample_in;
    index     <= index_in;
    valid     <= valid_in;
    read_en   <= read_en_in;
    read_addr <= read_addr_in;
  end

  wire first_rule_ok;
  wire writes_equal_ok;
  wire reads_covered_ok;
  wire readout_equal_ok;
  wire done_equal_ok;
  wire skipped_word_replaced_ok;
  wire skipped_write;
  wire summed_after_skipped;
  wire readout_compared;

  acc_miter u_miter (
    .clk_i                   (clk),
    .rst_ni                  (rst_n),
    .first_i                 (first),
    .sample_i                (sample),
    .index_i                 (index),
    .valid_i                 (valid),
    .read_en_i               (read_en),
    .read_addr_i             (read_addr),
    .shared_data_i           (shared_data_in),
    .other_data_i            (other_data_in),
    .first_rule_o            (first_rule_ok),
    .writes_equal_o          (writes_equal_ok),
    .reads_covered_o         (reads_covered_ok),
    .readout_equal_o         (readout_equal_ok),
    .done_equal_o            (done_equal_ok),
    .skipped_word_replaced_o (skipped_word_replaced_ok),
    .skipped_write_o         (skipped_write),
    .summed_after_skipped_o  (summed_after_skipped),
    .readout_compared_o      (readout_compared)
  );

  // Both start in reset
  initial assume (!rst_n);

  // The rule is judged in the low phase, on the inputs that the next rising
  // edge takes, because after that edge the state has already moved.
  always @* begin
    if (!clk) begin
      first_rule: assume (first_rule_ok);
    end
    writes_equal: assert (writes_equal_ok);
    reads_covered: assert (reads_covered_ok);
    readout_equal: assert (readout_equal_ok);
    done_equal: assert (done_equal_ok);
    skipped_word_replaced: assert (skipped_word_replaced_ok);
  end

  // Reached in the cover run, so that the proof is seen to hold on real traces
  always @* begin
    skipped_word_written: cover (rst_n && skipped_write);
    later_shot_summed: cover (rst_n && summed_after_skipped);
    readout_word_compared: cover (rst_n && readout_compared);
  end

endmodule
