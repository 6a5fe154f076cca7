// Interface miss flags over the shots of a frame, and the gate after a reset
`timescale 1ns/1ps

// State shared with the SRAM model
`include "../tb/sram_bench.sv"

module acq_top_extra_tb;

  // Register map
  localparam logic [9:0] STATUS       = 10'h002;
  localparam logic [9:0] CTRL         = 10'h010;
  localparam logic [9:0] SHOTS        = 10'h011;
  localparam logic [9:0] SEQ_STATUS   = 10'h012;
  localparam logic [9:0] FIRE_IGNORED = 10'h013;

  localparam int WIN_START_OFFSET = 3;
  localparam int WIN_WIDTH_OFFSET = 4;
  localparam int IFACE_OFFSET     = 10;

  // Shot layout, in positions after the fire
  localparam int WIN_START   = 64;
  localparam int WIN_WIDTH   = 128;
  localparam int WIN_LAST    = WIN_START + WIN_WIDTH - 1;
  localparam int EARLY_ECHO  = 30;
  localparam int LATE_ECHO   = 260;
  localparam int SHOT_LENGTH = 1300;
  localparam logic [11:0] ECHO = 12'sd1500;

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

  int errors = 0;
  int seed = 1;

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

  // Register port

  task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    rdata = '0;
    @(negedge reg_clk_i);
    reg_req_i = 1'b1;
    reg_we_i = write;
    reg_addr_i = address;
    reg_wdata_i = data;
    waited = 0;
    while (reg_ack_o !== 1'b1) begin
      @(negedge reg_clk_i);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("access to %03h not acknowledged", address));
        reg_req_i = 1'b0;
        return;
      end
    end
    rdata = reg_rdata_o;
    reg_req_i = 1'b0;
    while (reg_ack_o !== 1'b0) begin
      @(negedge reg_clk_i);
    end
  endtask

  task automatic reg_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    reg_access(1'b1, address, data, rdata);
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] rdata);
    reg_access(1'b0, address, 32'h0, rdata);
  endtask

  function automatic logic [9:0] channel_address(input int channel, input int offset);
    return 10'h100 + 10'(16 * channel + offset);
  endfunction

  // Both resets at their minimum length, then the PLL's lock
  task automatic bring_up();
    logic [31:0] status;
    adc_valid_i = 1'b0;
    fire_i = 1'b0;
    rst_ni = 1'b0;
    rst_reg_ni = 1'b0;
    reg_req_i = 1'b0;
    #(RST_REG_MIN_NS);
    rst_reg_ni = 1'b1;
    #(RST_MIN_NS - RST_REG_MIN_NS);
    rst_ni = 1'b1;
    for (int n = 0; n < 400; n++) begin
      reg_read(STATUS, status);
      if (status[1:0] == 2'b01) begin
        return;
      end
    end
    fail($sformatf("main reset not released (STATUS %08h)", status));
  endtask

  // Samples
  // Every channel sees a flat zero line with one echo. echo[c] is the
  // echo's position after the fire, or -1 for none.
  task automatic drive_samples(input int count, input bit fire, input int echo [16]);
    for (int j = 0; j < count; j++) begin
      @(negedge clk_adc_o);
      adc_valid_i = 1'b1;
      fire_i = fire && j == 0;
      for (int c = 0; c < 16; c++) begin
        adc_data_i[12*c +: 12] = echo[c] == j ? ECHO : 12'h000;
      end
    end
    @(negedge clk_adc_o);
    adc_valid_i = 1'b0;
    fire_i = 1'b0;
    adc_data_i = '0;
  endtask

  // Record stream: only the result beats are read
  logic [63:0] result [16];
  int          results_seen = 0;
  int          sample_beats [16];

  always @(negedge clk_adc_o) begin
    if (rec_valid_o === 1'b1) begin
      if (rec_last_o === 1'b1) begin
        result[rec_chan_o] = rec_data_o;
        results_seen++;
      end else begin
        sample_beats[rec_chan_o]++;
      end
    end
  end

  // One frame. Bit s of hits[c] says whether channel c's echo lies in the
  // window in shot s; a missed echo comes before the window in even shots and
  // after it in odd ones.
  task automatic run_frame(input int frame, input int shots, input logic [7:0] hits [16]);
    logic [31:0] rdata;
    int echo [16];
    bit missed;
    int waited;

    reg_write(SHOTS, 32'(shots - 1));
    reg_write(CTRL, 32'h1);
    results_seen = 0;
    foreach (sample_beats[c]) sample_beats[c] = 0;

    for (int s = 0; s < shots; s++) begin
      for (int c = 0; c < 16; c++) begin
        echo[c] = hits[c][s] ? WIN_START + 3 * c + 7 * s + seed % 16 : s % 2 == 0 ? EARLY_ECHO : LATE_ECHO;
      end
      drive_samples(SHOT_LENGTH, 1'b1, echo);

      // The shot ends once its records have their last samples
      waited = 0;
      do begin
        reg_read(SEQ_STATUS, rdata);
        waited++;
      end while (rdata[0] && waited < 100);
      if (rdata[0]) begin
        fail($sformatf("frame %0d shot %0d does not end", frame, s));
      end

      // IFACE gives the last shot's position and miss flag
      for (int c = 0; c < 16; c++) begin
        reg_read(channel_address(c, IFACE_OFFSET), rdata);
        if (rdata !== (hits[c][s] ? 32'(echo[c]) : 32'h8000 | 32'(WIN_LAST))) begin
          fail($sformatf("frame %0d shot %0d channel %0d: IFACE %08h, echo at %0d", frame, s, c, rdata,
                         echo[c]));
        end
      end
    end

    waited = 0;
    while (results_seen < 16 && waited < 20000) begin
      @(negedge clk_adc_o);
      waited++;
    end
    if (results_seen != 16) begin
      fail($sformatf("frame %0d: %0d result beats", frame, results_seen));
    end

    // Result header: bit 44 is set when any shot of the frame missed
    for (int c = 0; c < 16; c++) begin
      missed = (hits[c] | ~8'((1 << shots) - 1)) != 8'hFF;
      if (result[c][44] !== missed || result[c][45] !== 1'b0 || result[c][53:46] !== 8'(frame) ||
          result[c][63:54] !== 10'd256 || sample_beats[c] != 256) begin
        fail($sformatf("frame %0d channel %0d: result %016h after %0d beats, hits %b of %0d shots", frame, c,
                       result[c], sample_beats[c], hits[c], shots));
      end
    end
    reg_check_zero(FIRE_IGNORED);
  endtask

  task automatic reg_check_zero(input logic [9:0] address);
    logic [31:0] rdata;
    reg_read(address, rdata);
    if (rdata !== 32'h0) begin
      fail($sformatf("register %03h reads %08h, expected 0", address, rdata));
    end
  endtask

  // Watchdog
  initial begin
    #(2_000_000.0);
    fail("watchdog");
    $finish;
  end

  initial begin
    int none [16];
    logic [7:0] hits [16];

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
    foreach (sample_beats[c]) sample_beats[c] = 0;
    void'($value$plusargs("seed=%d", seed));

    // Test mode bypasses the reset synchronizers while the clocks are still
    // stopped, so the first reset edge reaches every flop from any start state
    scan_mode_i = 1'b1;
    #1.0;
    rst_ni = 1'b0;
    rst_reg_ni = 1'b0;
    #1.0;
    scan_mode_i = 1'b0;
    bring_up();

    // Samples without a fire leave every gate idle, so IFACE keeps its reset value
    foreach (none[c]) none[c] = c == 0 ? -1 : 100 + c;
    drive_samples(SHOT_LENGTH, 1'b0, none);
    for (int c = 0; c < 16; c++) begin
      reg_check_zero(channel_address(c, IFACE_OFFSET));
    end

    for (int c = 0; c < 16; c++) begin
      reg_write(channel_address(c, WIN_START_OFFSET), WIN_START);
      reg_write(channel_address(c, WIN_WIDTH_OFFSET), WIN_WIDTH);
    end

    // Two shots, each order of hit and miss
    foreach (hits[c]) hits[c] = 8'(c % 4);
    run_frame(0, 2, hits);

    // Three shots. Channels that missed in the last frame now hit in every
    // shot, so a flag left over from that frame shows.
    foreach (hits[c]) hits[c] = 8'(7 - c % 8);
    run_frame(1, 3, hits);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
