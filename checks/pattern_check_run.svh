
// Pattern replay, included by the generated bench after its data and tasks

bit [CELLS-1:0]   loads [PATTERNS];
bit [CELLS-1:0]   expect_cells [PATTERNS];
bit [CELLS-1:0]   care_cells [PATTERNS];
bit [INPUTS-1:0]  input_values [PATTERNS];
bit [OUTPUTS-1:0] output_values [PATTERNS];
bit [OUTPUTS-1:0] output_care [PATTERNS];
bit [3:0]         kinds [PATTERNS];
bit [CHAINS-1:0]  chain_in [LONGEST];
bit [CHAINS-1:0]  chain_out [LONGEST];
bit [CHAINS-1:0]  chain_out_care [LONGEST];
bit [CELLS-1:0]   chain_cells [1];

int reported;

// Mismatching cells of one unload, the first few named
function automatic int compare_cells(input bit [CELLS-1:0] expected, input bit [CELLS-1:0] care,
                                     input string what, input bit quiet);
  int count;
  count = 0;
  for (int i = 0; i < CELLS; i++) begin
    if (care[i] && got[i] !== expected[i]) begin
      count++;
      if (!quiet && reported < 20) begin
        $display("FAIL  %s: %s holds %b, expected %b", what, cell_name(i), got[i], expected[i]);
        reported++;
      end
    end
  end
  return count;
endfunction

task automatic set_loads(input bit [CELLS-1:0] value);
  for (int i = 0; i < CELLS; i++) begin
    load_value[i] = value[i];
  end
endtask

function automatic int compare_outputs(input int p, input string what, input bit quiet);
  logic [OUTPUTS-1:0] wrong;
  int count;
  count = 0;
  for (int i = 0; i < OUTPUTS; i++) begin
    if (output_care[p][i] && outputs_now[i] !== output_values[p][i]) begin
      count++;
      if (!quiet && reported < 20) begin
        $display("FAIL  %s: output %0d is %b, expected %b", what, i, outputs_now[i], output_values[p][i]);
        reported++;
      end
    end
  end
  return count;
endfunction

// One pattern: parallel load, inputs and strobe, the pulse, parallel unload
task automatic run_pattern(input int p, input int fault, output int mismatches);
  string what;
  what = fault < 0 ? $sformatf("pattern %0d", p) : $sformatf("pattern %0d with fault %0d", p, fault);
  set_held(1'b1);
  set_loads(loads[p]);
  force_loads();
  #(PERIOD / 2);
  pulse_port(-1, 1'b1);
  #(PERIOD / 4);
  release_loads();
  set_held(1'b0);
  if (fault >= 0) begin
    inject(fault, 1'b1);
  end
  set_inputs(input_values[p]);
  #(PERIOD * 3 / 8);
  read_outputs();
  mismatches = compare_outputs(p, what, fault >= 0);
  #(PERIOD / 8);
  pulse_port(kinds[p], 1'b0);
  #(PERIOD / 4);
  read_cells();
  mismatches += compare_cells(expect_cells[p], care_cells[p], what, fault >= 0);
  if (fault >= 0) begin
    inject(fault, 1'b0);
  end
endtask

initial begin
  int failures;
  int mismatches;
  int wrong_patterns;
  int missed;
  failures = 0;
  reported = 0;
  $readmemh({DATA, "loads.hex"}, loads);
  $readmemh({DATA, "expect.hex"}, expect_cells);
  $readmemh({DATA, "care.hex"}, care_cells);
  $readmemh({DATA, "inputs.hex"}, input_values);
  $readmemh({DATA, "outputs.hex"}, output_values);
  $readmemh({DATA, "output_care.hex"}, output_care);
  $readmemh({DATA, "kinds.hex"}, kinds);
  $readmemh({DATA, "chain_in.hex"}, chain_in);
  $readmemh({DATA, "chain_out.hex"}, chain_out);
  $readmemh({DATA, "chain_out_care.hex"}, chain_out_care);
  $readmemh({DATA, "chain_cells.hex"}, chain_cells);

  set_held(1'b1);
  set_inputs('0);
  set_scan_in('0);
  #(PERIOD);

  if (CHAIN_TEST) begin
    // Chain test, shifted in serially
    for (int c = 0; c < LONGEST; c++) begin
      set_scan_in(chain_in[c]);
      #(PERIOD / 2);
      pulse_port(-1, 1'b1);
      #(PERIOD / 4);
    end
    read_cells();
    mismatches = compare_cells(chain_cells[0], '1, "chain test load", 1'b0);
    if (mismatches == 0) begin
      $display("PASS  chain test: every one of %0d cells holds its loaded value after %0d serial shifts", CELLS, LONGEST);
    end else begin
      $display("FAIL  chain test: %0d cells hold a wrong value after the serial load", mismatches);
      failures++;
    end

    // and shifted out serially
    mismatches = 0;
    for (int c = 0; c < LONGEST; c++) begin
      set_scan_in('0);
      #(PERIOD * 3 / 8);
      for (int k = 0; k < CHAINS; k++) begin
        if (chain_out_care[c][k] && scan_out()[k] !== chain_out[c][k]) begin
          mismatches++;
          if (reported < 20) begin
            $display("FAIL  chain test unload: chain %0d shift %0d reads %b, expected %b", k, c, scan_out()[k],
                     chain_out[c][k]);
            reported++;
          end
        end
      end
      #(PERIOD / 8);
      pulse_port(-1, 1'b1);
      #(PERIOD / 4);
    end
    if (mismatches == 0) begin
      $display("PASS  chain test: %0d chains unloaded serially over %0d shifts as expected", CHAINS, LONGEST);
    end else begin
      failures++;
    end
  end

  // Every pattern, loaded and unloaded in parallel
  wrong_patterns = 0;
  for (int p = 0; p < PATTERNS; p++) begin
    run_pattern(p, -1, mismatches);
    if (mismatches > 0) begin
      wrong_patterns++;
      $display("FAIL  pattern %0d: %0d mismatches", p, mismatches);
    end
    if (p % 250 == 249) begin
      $display("progress: %0d of %0d patterns replayed, %0d wrong", p + 1, PATTERNS, wrong_patterns);
    end
  end
  if (wrong_patterns == 0) begin
    $display("PASS  patterns: all %0d match every scan cell and output", PATTERNS);
  end else begin
    failures++;
  end

  // Fault sample
  missed = 0;
  for (int k = 0; k < FAULTS; k++) begin
    run_pattern(fault_pattern[k], k, mismatches);
    if (mismatches == 0) begin
      missed++;
      $display("FAIL  fault %0d, %s: pattern %0d passes with it", k, fault_name[k], fault_pattern[k]);
    end else begin
      $display("note  fault %0d, %s: pattern %0d fails at %0d points", k, fault_name[k], fault_pattern[k],
               mismatches);
    end
  end
  if (missed == 0) begin
    $display("PASS  faults: each of %0d sampled faults fails its pattern", FAULTS);
  end else begin
    failures++;
  end

  if (failures == 0) begin
    $display("RESULT PASS");
  end else begin
    $display("RESULT FAIL (%0d parts)", failures);
    $error("pattern check");
  end
  $finish;
end
