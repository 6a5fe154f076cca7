// Revision register, read by name
`timescale 1ns/1ps

// State shared with the SRAM model
`include "../tb/sram_bench.sv"

module revision_tb;

  // Register map
  localparam logic [9:0] REVISION = 10'h003;
  localparam logic [7:0] BASE_REVISION  = 8'h01;
  localparam logic [7:0] METAL_REVISION = 8'h00;
  localparam logic [31:0] REVISION_VALUE = {16'd0, BASE_REVISION, METAL_REVISION};

  localparam realtime RST_MIN_NS     = 200.0;
  localparam realtime RST_REG_MIN_NS = 160.0;

  // Design ports
  logic [191:0] adc_data_i;
  logic         adc_valid_i;
  logic [63:0]  rec_data_o;
  logic         rec_valid_o;
  logic         rec_last_o;
  logic [3:0]   rec_chan_o;
  logic         rec_ready_i;
  logic         fire_i;
  logic         rst_ni = 1'b1;
  logic         rst_reg_ni = 1'b1;
  logic         reg_clk_i;
  logic         reg_req_i;
  logic         reg_we_i;
  logic [9:0]   reg_addr_i;
  logic [31:0]  reg_wdata_i;
  logic         reg_ack_o;
  logic [31:0]  reg_rdata_o;
  logic         pll_ref_i;
  logic         clk_adc_o;
  logic         clk_pulser_o;
  logic         scan_mode_i;
  logic         scan_en_i;
  logic [8:0]   scan_in_i;
  logic [8:0]   scan_out_o;

  acq_top dut (
    .adc_data_i   (adc_data_i),
    .adc_valid_i  (adc_valid_i),
    .rec_data_o   (rec_data_o),
    .rec_valid_o  (rec_valid_o),
    .rec_last_o   (rec_last_o),
    .rec_chan_o   (rec_chan_o),
    .rec_ready_i  (rec_ready_i),
    .fire_i       (fire_i),
    .rst_ni       (rst_ni),
    .rst_reg_ni   (rst_reg_ni),
    .reg_clk_i    (reg_clk_i),
    .reg_req_i    (reg_req_i),
    .reg_we_i     (reg_we_i),
    .reg_addr_i   (reg_addr_i),
    .reg_wdata_i  (reg_wdata_i),
    .reg_ack_o    (reg_ack_o),
    .reg_rdata_o  (reg_rdata_o),
    .pll_ref_i    (pll_ref_i),
    .clk_adc_o    (clk_adc_o),
    .clk_pulser_o (clk_pulser_o),
    .scan_mode_i  (scan_mode_i),
    .scan_en_i    (scan_en_i),
    .scan_in_i    (scan_in_i),
    .scan_out_o   (scan_out_o)
  );

  `include "reg_port.svh"

  int errors = 0;

  function automatic void fail(input string reason);
    errors++;
    $display("BENCH FAIL %s (%0t)", reason, $realtime);
    $error("%s", reason);
  endfunction

  // Clocks
  realtime ref_half = 25.0;

  initial begin
    real period;
    pll_ref_i = 1'b0;
    if ($value$plusargs("period_ns=%f", period)) begin
      ref_half = period / 2.0;
    end
    forever begin
      #(ref_half);
      pll_ref_i = ~pll_ref_i;
    end
  end

  initial begin
    reg_clk_i = 1'b0;
    #7.3;
    forever begin
      #20.0;
      reg_clk_i = ~reg_clk_i;
    end
  end

  task automatic check_read(input logic [9:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    reg_read(address, rdata);
    if (rdata[7:0] !== expected[7:0]) begin
      fail($sformatf("%s: %03h reads %02h in [7:0], expected %02h", what, address, rdata[7:0], expected[7:0]));
    end
    if (rdata[15:8] !== expected[15:8]) begin
      fail($sformatf("%s: %03h reads %02h in [15:8], expected %02h", what, address, rdata[15:8], expected[15:8]));
    end
    if (rdata[31:16] !== expected[31:16]) begin
      fail($sformatf("%s: %03h reads %04h in [31:16], expected %04h", what, address, rdata[31:16],
                     expected[31:16]));
    end
  endtask

  // Watchdog
  initial begin
    #(500_000.0);
    fail("watchdog");
    $finish;
  end

  initial begin
    adc_data_i = '0;
    adc_valid_i = 1'b0;
    fire_i = 1'b0;
    rec_ready_i = 1'b1;
    reg_req_i = 1'b0;
    reg_we_i = 1'b0;
    reg_addr_i = '0;
    reg_wdata_i = '0;
    scan_en_i = 1'b0;
    scan_in_i = '0;

    // Test mode bypasses the reset synchronizers while the clocks are still
    // stopped, so the first reset edge reaches every flop from any start state
    scan_mode_i = 1'b1;
    #1.0;
    rst_ni = 1'b0;
    rst_reg_ni = 1'b0;
    #1.0;
    scan_mode_i = 1'b0;

    // Both resets at their minimum length
    #(RST_REG_MIN_NS);
    rst_reg_ni = 1'b1;
    #(RST_MIN_NS - RST_REG_MIN_NS);
    rst_ni = 1'b1;

    // REVISION answers on reg_clk, before the main reset ends
    check_read(REVISION, REVISION_VALUE, "after reset");
    wait_main_ready();
    check_read(REVISION, REVISION_VALUE, "with the main clock running");

    // Read only
    reg_write(REVISION, 32'hFFFF_FFFF);
    check_read(REVISION, REVISION_VALUE, "after a write of all ones");

    // The rest of the local block stays unlisted
    check_read(10'h004, 32'h0, "unlisted");
    check_read(10'h00F, 32'h0, "unlisted");
    check_read(REVISION, REVISION_VALUE, "after the unlisted reads");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
