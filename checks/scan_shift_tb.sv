// Scan shift through every chain of a scan-inserted netlist
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 2;
`endif

  // Shift pattern
  // Sixteen alternating bits show that every flop holds and passes both
  // values, and the single one after them fixes the chain's length to the
  // cycle.
  localparam int ALTERNATING = 16;
  localparam int ONE_AT = ALTERNATING + 8;
  localparam int PATTERN = ONE_AT + 16;
  localparam realtime HALF_PERIOD = 20.0;

  function automatic logic pattern_bit(input int n);
    if (n < 0 || n >= PATTERN) begin
      return 1'b0;
    end
    if (n < ALTERNATING) begin
      return n % 2 == 0;
    end
    return n == ONE_AT;
  endfunction

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  // Chains 0 to 7 shift on the main clock, which comes from pll_ref_i
  // through the bypass mux, and chain 8 on reg_clk_i. Both run in phase at
  // the specification's 25 MHz.
  acq_top dut (
    .adc_data_i   ('0),
    .adc_valid_i  (1'b0),
    .rec_data_o   (),
    .rec_valid_o  (),
    .rec_last_o   (),
    .rec_chan_o   (),
    .rec_ready_i  (1'b0),
    .fire_i       (1'b0),
    .rst_ni       (1'b1),
    .rst_reg_ni   (1'b1),
    .reg_clk_i    (clock),
    .reg_req_i    (1'b0),
    .reg_we_i     (1'b0),
    .reg_addr_i   ('0),
    .reg_wdata_i  ('0),
    .reg_ack_o    (),
    .reg_rdata_o  (),
    .pll_ref_i    (clock),
    .clk_adc_o    (),
    .clk_pulser_o (),
    .scan_mode_i  (1'b1),
    .scan_en_i    (1'b1),
    .scan_in_i    (scan_in),
    .scan_out_o   (scan_out)
  );
`else
  acq_quad dut (
    .smp_data_i   ('0),
    .smp_valid_i  (1'b0),
    .clk_i        (clock),
    .rst_ni       (1'b1),
    .scan_mode_i  (1'b1),
    .scan_en_i    (1'b1),
    .scan_in_i    (scan_in),
    .scan_out_o   (scan_out),
    .shot_start_i (1'b0),
    .shot_first_i (1'b0),
    .shot_done_o  (),
    .cfg_en_i     (1'b0),
    .cfg_we_i     (1'b0),
    .cfg_addr_i   ('0),
    .cfg_wdata_i  ('0),
    .cfg_rdata_o  (),
    .rd_start_i   (1'b0),
    .rd_ready_i   (1'b0),
    .rd_valid_o   (),
    .rd_last_o    (),
    .rd_chan_o    (),
    .rd_data_o    ()
  );
`endif

  always #(HALF_PERIOD) clock = ~clock;

  // Expected lengths from the chain lists
  int expected [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), expected[k])) begin
        $display("FAIL  chain %0d: no +length%0d given", k, k);
        $fatal(1, "chain lengths missing");
      end
      longest = expected[k] > longest ? expected[k] : longest;
    end
  end

  // Shift and record
  // Inputs change on the falling edge. The output sampled there, after
  // rising edge n, holds the bit that entered at edge n - length + 1.
  logic seen [CHAINS][$];

  initial begin
    int cycles;
    #1;
    cycles = longest + PATTERN + 8;
    for (int n = 0; n < cycles; n++) begin
      @(negedge clock);
      if (n > 0) begin
        for (int k = 0; k < CHAINS; k++) begin
          seen[k].push_back(scan_out[k]);
        end
      end
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern_bit(n);
      end
    end
    @(negedge clock);
    for (int k = 0; k < CHAINS; k++) begin
      seen[k].push_back(scan_out[k]);
    end
    judge();
    $finish;
  end

  // Length from where the single one leaves, then every pattern bit at that length
  task automatic judge();
    int failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int length = -1;
      int wrong = 0;
      int first_wrong = -1;
      for (int n = ONE_AT; n < seen[k].size(); n++) begin
        bit quiet = 1'b1;
        for (int m = n - 8; m < n; m++) begin
          quiet &= seen[k][m] === 1'b0;
        end
        if (quiet && seen[k][n] === 1'b1) begin
          length = n - ONE_AT + 1;
          break;
        end
      end
      if (length > 0) begin
        for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
          int n = bit_index + length - 1;
          if (n >= seen[k].size() || seen[k][n] !== pattern_bit(bit_index)) begin
            wrong++;
            first_wrong = first_wrong < 0 ? bit_index : first_wrong;
          end
        end
      end
      if (length == expected[k] && wrong == 0) begin
        $display("PASS  chain %0d: %0d flops, %0d pattern bits out in order, %0d unknown outputs before them",
                 k, length, PATTERN, unknown_before(k, length));
      end else begin
        failures++;
        if (length < 0) begin
          $display("FAIL  chain %0d: the single one never left (expected %0d flops, last output %b)",
                   k, expected[k], seen[k][seen[k].size() - 1]);
        end else if (wrong > 0) begin
          $display("FAIL  chain %0d: %0d flops (expected %0d), %0d of %0d pattern bits wrong, first at bit %0d",
                   k, length, expected[k], wrong, PATTERN, first_wrong);
        end else begin
          $display("FAIL  chain %0d: %0d flops (expected %0d)", k, length, expected[k]);
        end
      end
    end
    if (failures == 0) begin
      $display("RESULT PASS (%0d chains)", CHAINS);
    end else begin
      $display("RESULT FAIL (%0d of %0d chains)", failures, CHAINS);
      $error("scan chains");
    end
  endtask

  // The chain starts from X, so its first outputs are unknown
  function automatic int unknown_before(input int k, input int length);
    int count = 0;
    for (int n = 0; n < length - 1 && n < seen[k].size(); n++) begin
      count += $isunknown(seen[k][n]);
    end
    return count;
  endfunction

endmodule
