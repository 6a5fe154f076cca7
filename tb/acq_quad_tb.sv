// Port-level testbench of the partition acq_quad
`timescale 1ns/1ps

module acq_quad_tb;

  localparam realtime PERIOD_NS = 8.333;
  localparam int      P = 31;
  localparam int      RECORD_LENGTH = 1024;
  localparam int      PRE_ROLL = 40;

  // Setting offsets
  localparam logic [3:0] CH_CTRL   = 4'd0;
  localparam logic [3:0] GAIN      = 4'd1;
  localparam logic [3:0] REC_START = 4'd5;
  localparam logic [3:0] GA_START  = 4'd6;
  localparam logic [3:0] GA_WIDTH  = 4'd7;
  localparam logic [3:0] GB_WIDTH  = 4'd9;
  localparam logic [3:0] IFACE     = 4'd10;

  localparam logic [15:0] FIELD_MASK [0:15] = '{
    16'h00F1, 16'h0FFF, 16'h07FF, 16'h0FFF, 16'h0FFF, 16'h0FFF, 16'h03FF, 16'h03FF,
    16'h03FF, 16'h03FF, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000
  };

  // Gate A of every channel, in offsets from the interface
  localparam int GATE_START = 100;
  localparam int GATE_WIDTH = 50;

  logic        clk_i = 1'b0;
  logic        rst_ni = 1'b1;
  logic [47:0] smp_data_i = '0;
  logic        smp_valid_i = 1'b0;
  logic        shot_start_i = 1'b0;
  logic        shot_first_i = 1'b0;
  logic        shot_done_o;
  logic        cfg_en_i = 1'b0;
  logic        cfg_we_i = 1'b0;
  logic [5:0]  cfg_addr_i = '0;
  logic [15:0] cfg_wdata_i = '0;
  logic [15:0] cfg_rdata_o;
  logic        rd_start_i = 1'b0;
  logic        rd_ready_i = 1'b0;
  logic        rd_valid_o;
  logic        rd_last_o;
  logic [1:0]  rd_chan_o;
  logic [31:0] rd_data_o;
  logic [1:0]  scan_out_o;

  acq_quad dut (
    .smp_data_i   (smp_data_i),
    .smp_valid_i  (smp_valid_i),
    .clk_i        (clk_i),
    .rst_ni       (rst_ni),
    .scan_mode_i  (1'b0),
    .scan_en_i    (1'b0),
    .scan_in_i    (2'b00),
    .scan_out_o   (scan_out_o),
    .shot_start_i (shot_start_i),
    .shot_first_i (shot_first_i),
    .shot_done_o  (shot_done_o),
    .cfg_en_i     (cfg_en_i),
    .cfg_we_i     (cfg_we_i),
    .cfg_addr_i   (cfg_addr_i),
    .cfg_wdata_i  (cfg_wdata_i),
    .cfg_rdata_o  (cfg_rdata_o),
    .rd_start_i   (rd_start_i),
    .rd_ready_i   (rd_ready_i),
    .rd_valid_o   (rd_valid_o),
    .rd_last_o    (rd_last_o),
    .rd_chan_o    (rd_chan_o),
    .rd_data_o    (rd_data_o)
  );

  always #(PERIOD_NS / 2.0) clk_i = ~clk_i;

  int     errors = 0;
  longint cycle = 0;

  always @(posedge clk_i) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string reason);
    errors++;
    $display("BENCH FAIL %s (%0t, cycle %0d)", reason, $realtime, cycle);
    $error("%s", reason);
  endfunction

  // Setting port

  logic [15:0] registers [0:3][0:15];

  task automatic setting_write(input int channel, input logic [3:0] offset, input logic [15:0] value);
    @(negedge clk_i);
    cfg_en_i = 1'b1;
    cfg_we_i = 1'b1;
    cfg_addr_i = {2'(channel), offset};
    cfg_wdata_i = value;
    @(negedge clk_i);
    cfg_en_i = 1'b0;
    cfg_we_i = 1'b0;
    cfg_wdata_i = ~value;
    registers[channel][offset] = value & FIELD_MASK[offset];
  endtask

  // The read's data is due three cycles after the pins take it, and must then
  // hold through a write to another register and a few idle cycles
  task automatic setting_read(input int channel, input logic [3:0] offset, input logic [15:0] expected);
    int other;
    @(negedge clk_i);
    cfg_en_i = 1'b1;
    cfg_we_i = 1'b0;
    cfg_addr_i = {2'(channel), offset};
    @(negedge clk_i);
    cfg_en_i = 1'b0;
    cfg_addr_i = ~cfg_addr_i;
    repeat (2) @(negedge clk_i);
    if (cfg_rdata_o !== expected) begin
      fail($sformatf("setting %0d.%0d reads %04h, expected %04h", channel, offset, cfg_rdata_o, expected));
    end
    other = (channel + 1) % 4;
    setting_write(other, GAIN, registers[other][GAIN] ^ 16'h0001);
    repeat (3) begin
      @(negedge clk_i);
      if (cfg_rdata_o !== expected) begin
        fail($sformatf("cfg_rdata_o changed to %04h before the next read (setting %0d.%0d, %04h)", cfg_rdata_o,
                       channel, offset, expected));
      end
    end
  endtask

  function automatic logic [15:0] reset_value(input int offset);
    case (offset)
      0: return 16'h0081;
      1: return 16'h0100;
      2: return 16'h0200;
      4: return 16'h0400;
      default: return 16'h0000;
    endcase
  endfunction

  task automatic test_settings();
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 16; r++) begin
        registers[c][r] = reset_value(r);
      end
    end
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 16; r++) begin
        setting_read(c, 4'(r), registers[c][r]);
      end
    end
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 16; r++) begin
        setting_write(c, 4'(r), 16'(16'hA5C3 + 16'(c * 613 + r * 97)));
      end
    end
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 16; r++) begin
        setting_read(c, 4'(r), r == IFACE ? 16'h0000 : registers[c][r]);
      end
    end
  endtask

  // Shots
  // With DC_SHIFT 15 and samples of 0 to 7, the mean stays below one LSB for
  // the whole run, so every gained sample equals its input at a gain of 1.0.
  // Tracking is off and REC_START is 0, so record sample r is position r.

  int          record [0:1][0:3][0:RECORD_LENGTH-1];
  int          peak [0:3];
  int          flight [0:3];
  int          shot_done_count = 0;
  bit          shot_open = 1'b0;

  always @(negedge clk_i) begin
    if (shot_done_o === 1'b1) begin
      shot_done_count++;
      if (!shot_open) begin
        fail("shot_done_o outside a shot, or twice for one");
      end
      shot_open = 1'b0;
    end
  end

  function automatic logic [11:0] sample_value(input int shot, input int channel, input int position);
    int step;
    step = position + PRE_ROLL;
    return 12'((step * 5 + channel * 3 + shot * 11 + step / 8) % 8);
  endfunction

  task automatic run_shot(input int shot);
    int count;
    longint start;
    count = shot_done_count;
    for (int position = -PRE_ROLL; position < RECORD_LENGTH; position++) begin
      @(negedge clk_i);
      smp_valid_i = 1'b1;
      for (int c = 0; c < 4; c++) begin
        smp_data_i[12*c +: 12] = sample_value(shot, c, position);
        if (position >= 0) begin
          record[shot][c][position] = int'(sample_value(shot, c, position));
        end
      end
      shot_start_i = position == 1;
      shot_first_i = position == 1 && shot == 0;
      if (position == 1) begin
        shot_open = 1'b1;
      end
    end
    @(negedge clk_i);
    smp_valid_i = 1'b0;
    shot_start_i = 1'b0;
    shot_first_i = 1'b0;
    start = cycle;
    while (shot_done_count == count) begin
      @(negedge clk_i);
      if (cycle - start > 200) begin
        fail($sformatf("shot %0d not done", shot));
        return;
      end
    end
  endtask

  // The first shot sets each gate result, and a later one replaces it only
  // with a strictly larger peak
  task automatic merge_gate(input int shot);
    for (int c = 0; c < 4; c++) begin
      int best;
      int offset;
      best = -1;
      offset = 0;
      for (int r = GATE_START + P; r < GATE_START + P + GATE_WIDTH; r++) begin
        if (record[shot][c][r] > best) begin
          best = record[shot][c][r];
          offset = r - P;
        end
      end
      if (shot == 0 || best > peak[c]) begin
        peak[c] = best;
        flight[c] = offset;
      end
    end
  endtask

  // Readout
  // Ready follows a random pattern with long low stretches. At most five
  // words may appear from the cycle in which it falls, and none after that.

  logic [31:0] expected_words [0:4*514-1];
  bit          readout_on = 1'b0;
  int          words_seen = 0;
  int          words_since_fall = 0;
  int          ready_low = 0;

  always @(negedge clk_i) begin
    bit ready;
    if (rd_valid_o === 1'b1) begin
      if (words_seen >= 4 * 514) begin
        fail($sformatf("readout word %08h after the last one", rd_data_o));
      end else if (rd_data_o !== expected_words[words_seen] || rd_chan_o !== 2'(words_seen / 514) ||
                   rd_last_o !== (words_seen % 514 == 513)) begin
        fail($sformatf("readout word %0d of channel %0d: data %08h chan %0d last %b, expected %08h",
                       words_seen % 514, words_seen / 514, rd_data_o, rd_chan_o, rd_last_o,
                       expected_words[words_seen]));
      end
      words_seen++;
      if (ready_low > 0) begin
        words_since_fall++;
        if (words_since_fall > 5) begin
          fail($sformatf("readout word %0d is the sixth after rd_ready_i fell", words_seen - 1));
        end
      end
    end
    if (rd_valid_o !== 1'b0 && rd_valid_o !== 1'b1) begin
      fail("rd_valid_o unknown");
    end
    if (readout_on) begin
      ready = ready_low > 0 ? $urandom_range(0, 19) == 0 : $urandom_range(0, 9) != 0;
      if (!ready && ready_low == 0) begin
        words_since_fall = 0;
      end
      ready_low = ready ? 0 : ready_low + 1;
      rd_ready_i = ready;
    end
  end

  task automatic readout();
    longint start;
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 512; k++) begin
        expected_words[c*514 + k] = {16'(record[0][c][2*k+1] + record[1][c][2*k+1]),
                                     16'(record[0][c][2*k] + record[1][c][2*k])};
      end
      expected_words[c*514 + 512] = {8'd0, 1'b1, 1'b0, 1'b0, 10'(flight[c]), 11'(peak[c])};
      expected_words[c*514 + 513] = 32'h0020_0000;
    end
    @(negedge clk_i);
    rd_start_i = 1'b1;
    readout_on = 1'b1;
    @(negedge clk_i);
    rd_start_i = 1'b0;
    start = cycle;
    while (words_seen < 4 * 514) begin
      @(negedge clk_i);
      if (cycle - start > 40000) begin
        fail($sformatf("readout stopped after %0d words", words_seen));
        break;
      end
    end
    readout_on = 1'b0;
    repeat (20) @(negedge clk_i);
  endtask

  // Watchdog
  initial begin
    #(2_000_000.0);
    fail("watchdog: run did not finish in time");
    $finish;
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    #1.0;
    rst_ni = 1'b0;
    repeat (4) @(negedge clk_i);
    rst_ni = 1'b1;
    repeat (4) @(negedge clk_i);

    test_settings();

    for (int c = 0; c < 4; c++) begin
      setting_write(c, CH_CTRL, 16'h00F0);
      setting_write(c, GAIN, 16'h0100);
      setting_write(c, REC_START, 16'h0000);
      setting_write(c, GA_START, 16'(GATE_START));
      setting_write(c, GA_WIDTH, 16'(GATE_WIDTH));
      setting_write(c, GB_WIDTH, 16'h0000);
    end
    repeat (10) @(negedge clk_i);
    for (int shot = 0; shot < 2; shot++) begin
      run_shot(shot);
      merge_gate(shot);
    end
    for (int c = 0; c < 4; c++) begin
      setting_read(c, IFACE, 16'(P));
    end
    readout();
    if (shot_done_count != 2) begin
      fail($sformatf("%0d shot_done_o pulses for two shots", shot_done_count));
    end
    $display("%0d readout words checked, gate A peaks %0d %0d %0d %0d", words_seen, peak[0], peak[1], peak[2],
             peak[3]);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
