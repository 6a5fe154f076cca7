// Port-level testbench of the partition acq_quad
`timescale 1ns/1ps

// State shared with the SRAM model
`include "sram_bench.sv"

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
  logic        scan_mode_i = 1'b0;

  acq_quad dut (
    .smp_data_i   (smp_data_i),
    .smp_valid_i  (smp_valid_i),
    .clk_i        (clk_i),
    .rst_ni       (rst_ni),
    .scan_mode_i  (scan_mode_i),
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

  // Memory self-test through the partition word

  // March C- on two backgrounds: five reads and five writes of each word per
  // background, one operation in every cycle
  localparam longint MBIST_READS  = 5120;
  localparam longint MBIST_WRITES = 5120;
  localparam int     MBIST_SPAN   = 10239;
  // Counted from the second strobe cycle of the start, the last read that
  // finds the test running has its second strobe cycle 10,244 cycles later.
  // The checks allow two cycles either side for the sampling of the word.
  localparam longint MBIST_LAST_RUNNING = 10244;
  localparam longint MBIST_MARGIN       = 2;

  longint strobe_cycle = 0;
  longint reads_before [0:3];
  longint writes_before [0:3];
  longint function_before [0:3];

  // cfg_en_i high in two cycles in a row. The first cycle is a channel read,
  // as the top sends it, and the second the partition word, whatever the
  // address.
  task automatic partition_word(input bit write, input logic [15:0] data, output logic [15:0] rdata);
    @(negedge clk_i);
    cfg_en_i = 1'b1;
    cfg_we_i = 1'b0;
    cfg_addr_i = 6'($urandom);
    @(negedge clk_i);
    cfg_we_i = write;
    cfg_wdata_i = data;
    cfg_addr_i = 6'($urandom);
    @(negedge clk_i);
    strobe_cycle = cycle;
    cfg_en_i = 1'b0;
    cfg_we_i = 1'b0;
    cfg_wdata_i = ~data;
    repeat (2) @(negedge clk_i);
    rdata = cfg_rdata_o;
  endtask

  function automatic logic [15:0] word_result(input logic [3:0] fails);
    return {10'd0, fails, 2'b10};
  endfunction

  function automatic void activity_mark();
    for (int c = 0; c < 4; c++) begin
      reads_before[c] = sram_bench::bist_reads[c];
      writes_before[c] = sram_bench::bist_writes[c];
      function_before[c] = sram_bench::function_ops[c];
    end
    sram_bench::restart_times();
  endfunction

  function automatic void check_activity(input string step, input longint reads, input longint writes);
    for (int c = 0; c < 4; c++) begin
      if (sram_bench::bist_reads[c] - reads_before[c] != reads ||
          sram_bench::bist_writes[c] - writes_before[c] != writes) begin
        fail($sformatf("%s: SRAM of channel %0d made %0d BIST reads and %0d writes, expected %0d and %0d", step, c,
                       sram_bench::bist_reads[c] - reads_before[c], sram_bench::bist_writes[c] - writes_before[c],
                       reads, writes));
      end
      if (sram_bench::function_ops[c] != function_before[c]) begin
        fail($sformatf("%s: SRAM of channel %0d made %0d functional operations", step, c,
                       sram_bench::function_ops[c] - function_before[c]));
      end
    end
  endfunction

  function automatic void check_pins_idle(input string step);
    for (int c = 0; c < 4; c++) begin
      if (!sram_bench::bist_pins_idle[c]) begin
        fail($sformatf("%s: BIST pins of channel %0d's SRAM not idle", step, c));
      end
    end
  endfunction

  function automatic void check_span(input string step);
    for (int c = 0; c < 4; c++) begin
      if (sram_bench::first_bist_time[c] != sram_bench::first_bist_time[0] ||
          sram_bench::last_bist_edge[c] - sram_bench::first_bist_edge[c] != MBIST_SPAN) begin
        fail($sformatf("%s: SRAM of channel %0d tested from %0.3f ns for %0d cycles, not from %0.3f ns for %0d", step,
                       c, sram_bench::first_bist_time[c], sram_bench::last_bist_edge[c] - sram_bench::first_bist_edge[c],
                       sram_bench::first_bist_time[0], MBIST_SPAN));
      end
    end
  endfunction

  task automatic quad_mbist_start(input string step, output longint start);
    logic [15:0] word;
    activity_mark();
    partition_word(1'b1, 16'hFFF1, word);
    start = strobe_cycle;
    partition_word(1'b0, 16'h0, word);
    if (word[1:0] !== 2'b01) begin
      fail($sformatf("%s: partition word reads %04h just after the start, not running", step, word));
    end
  endtask

  // Polls the word until the test ends, holding running and done to their
  // cycles
  task automatic quad_mbist_finish(input string step, input longint start, input logic [3:0] fails);
    logic [15:0] word;
    for (int n = 0; n < 4000; n++) begin
      partition_word(1'b0, 16'h0, word);
      if (word[0] && strobe_cycle - start > MBIST_LAST_RUNNING + MBIST_MARGIN) begin
        fail($sformatf("%s: running %0d cycles after the start (word %04h)", step, strobe_cycle - start, word));
        break;
      end
      if (!word[0] && strobe_cycle - start < MBIST_LAST_RUNNING - MBIST_MARGIN) begin
        fail($sformatf("%s: ended %0d cycles after the start (word %04h)", step, strobe_cycle - start, word));
        break;
      end
      if (word[0] && word[1]) begin
        fail($sformatf("%s: word %04h is running and done", step, word));
      end
      if (!word[0]) begin
        break;
      end
    end
    if (word !== word_result(fails)) begin
      fail($sformatf("%s: partition word reads %04h at the end, expected %04h", step, word, word_result(fails)));
    end
    check_activity(step, MBIST_READS, MBIST_WRITES);
    check_span(step);
    check_pins_idle(step);
    $display("partition self-test %s: word %04h", step, word);
  endtask

  task automatic quad_mbist_run(input string step, input logic [3:0] fails);
    longint start;
    quad_mbist_start(step, start);
    quad_mbist_finish(step, start, fails);
  endtask

  task automatic wait_bist_operations(input longint count);
    longint target;
    target = sram_bench::bist_operations(0) + count;
    while (sram_bench::bist_operations(0) < target) begin
      @(negedge clk_i);
    end
  endtask

  // Main resets that the bench asserts in mid-test, each of which drops
  // A_BIST_EN on all four SRAMs
  int mid_test_resets = 0;

  task automatic test_mbist();
    logic [15:0] word;
    longint start;

    for (int c = 0; c < 4; c++) begin
      if (sram_bench::macros[c] != 1) begin
        fail($sformatf("channel %0d has %0d SRAM models", c, sram_bench::macros[c]));
      end
    end
    partition_word(1'b0, 16'h0, word);
    if (word !== 16'h0) begin
      fail($sformatf("partition word reads %04h before any test", word));
    end
    check_pins_idle("before any test");

    quad_mbist_run("good SRAMs", 4'b0000);

    // A write without bit 0 starts nothing
    activity_mark();
    partition_word(1'b1, 16'hFFFE, word);
    repeat (100) @(negedge clk_i);
    partition_word(1'b0, 16'h0, word);
    if (word !== word_result(4'b0000)) begin
      fail($sformatf("partition word reads %04h after a write of FFFE", word));
    end
    check_activity("write of FFFE", 0, 0);

    // One fault of each kind, each in another channel. A second start and a
    // setting access in mid-test change nothing.
    sram_bench::plant(sram_bench::FAULT_STUCK, 0, 'h1C3, 0, 1'b0);
    quad_mbist_start("stuck cell in channel 0", start);
    wait_bist_operations(4000);
    partition_word(1'b0, 16'h0, word);
    if (word !== 16'h0005) begin
      fail($sformatf("partition word reads %04h in mid-test with a stuck cell in channel 0", word));
    end
    partition_word(1'b1, 16'h0001, word);
    setting_write(2, GAIN, 16'h0155);
    setting_read(2, GAIN, 16'h0155);
    setting_write(2, GAIN, 16'h0100);
    quad_mbist_finish("stuck cell in channel 0", start, 4'b0001);

    sram_bench::plant(sram_bench::FAULT_TRANSITION, 1, 'h000, 16, 1'b0);
    quad_mbist_run("transition fault in channel 1", 4'b0010);
    sram_bench::plant(sram_bench::FAULT_ALIAS, 2, 'h1FE, 0, 1'b0, 'h0FE);
    quad_mbist_run("aliased words in channel 2", 4'b0100);
    sram_bench::plant(sram_bench::FAULT_COUPLING, 3, 'h0F0, 31, 1'b1, 'h0F0, 30);
    quad_mbist_run("coupled cells in channel 3", 4'b1000);
    if (sram_bench::fault_actions == 0) begin
      fail("coupled cells planted but never acted");
    end
    sram_bench::clear_fault();

    // The main reset in mid-test stops it at once and clears the word
    quad_mbist_start("reset in mid-test", start);
    wait_bist_operations(5000);
    @(negedge clk_i);
    rst_ni = 1'b0;
    mid_test_resets++;
    #1.0;
    check_pins_idle("at the main reset");
    repeat (4) @(negedge clk_i);
    rst_ni = 1'b1;
    repeat (4) @(negedge clk_i);
    activity_mark();
    partition_word(1'b0, 16'h0, word);
    if (word !== 16'h0) begin
      fail($sformatf("partition word reads %04h after a main reset in mid-test", word));
    end
    repeat (2000) @(negedge clk_i);
    check_activity("after a main reset in mid-test", 0, 0);
    check_pins_idle("after a main reset in mid-test");

    // Scan mode with scan enable low, as in capture, holds both memory
    // enables low: neither a shot nor a test operates an SRAM
    shot_settings();
    activity_mark();
    @(negedge clk_i);
    scan_mode_i = 1'b1;
    run_shot(0);
    partition_word(1'b1, 16'h0001, word);
    repeat (2000) @(negedge clk_i);
    check_activity("shot and test in scan mode", 0, 0);
    rst_ni = 1'b0;
    repeat (4) @(negedge clk_i);
    scan_mode_i = 1'b0;
    rst_ni = 1'b1;
    repeat (4) @(negedge clk_i);
  endtask

  // A main reset of 200 ns at a random point of a test, with clk_i running
  // through it
  localparam realtime RESET_NS = 200.0;

  task automatic test_mbist_reset();
    logic [15:0] word;
    longint start;
    int operations;
    operations = $urandom_range(1, 9000);
    quad_mbist_start("reset at a random point", start);
    wait_bist_operations(operations);
    @(negedge clk_i);
    #(real'($urandom_range(0, 3000)) / 1000.0);
    $display("main reset %0d BIST operations into a test", sram_bench::bist_operations(0) - reads_before[0] -
             writes_before[0]);
    rst_ni = 1'b0;
    mid_test_resets++;
    #1.0;
    check_pins_idle("at the main reset at a random point");
    #(RESET_NS - 1.0);
    rst_ni = 1'b1;
    repeat (4) @(negedge clk_i);
    activity_mark();
    partition_word(1'b0, 16'h0, word);
    if (word !== 16'h0) begin
      fail($sformatf("partition word reads %04h after a main reset at a random point of a test", word));
    end
    repeat (100) @(negedge clk_i);
    check_activity("after a main reset at a random point of a test", 0, 0);
    check_pins_idle("after a main reset at a random point of a test");
  endtask

  // Main resets at the edges of a test's sequence, in the cycles of the
  // specification's Sequence table counted from the start's second strobe
  // cycle (cycle 2). Each reset comes either in the time step of the rising
  // edge that opens the cycle, driven at once on that edge, or 100 ps before
  // the edge that closes it, and is held for 4 cycles. A_BIST_EN is 1 from
  // cycle 6 to 10,247 and the operations run from cycle 7 to 10,246, so a
  // reset in cycles 8 to 10,247 drops A_BIST_EN after an operation.
  localparam longint RESET_CYCLES [6] = '{6, 7, 8, 10246, 10247, 10248};

  function automatic bit drops_after_operation(input longint at_cycle);
    return at_cycle >= 8 && at_cycle <= 10247;
  endfunction

  task automatic reset_in_cycle(input longint at_cycle, input bit at_edge);
    logic [15:0] word;
    longint start;
    int drops_before;
    string step;
    step = $sformatf("main reset in cycle %0d of a test, %s", at_cycle,
                     at_edge ? "on the edge that opens it" : "100 ps before the edge that closes it");
    activity_mark();
    partition_word(1'b1, 16'h0001, word);
    start = strobe_cycle;
    drops_before = sram_bench::reset_drops;
    // At a falling edge in cycle c the counter holds the rising edge that
    // opened it, start + c - 3
    if (at_edge) begin
      while (cycle < start + at_cycle - 4) begin
        @(negedge clk_i);
      end
      @(posedge clk_i);
    end else begin
      while (cycle < start + at_cycle - 3) begin
        @(negedge clk_i);
      end
      #(PERIOD_NS / 2.0 - 0.1);
    end
    rst_ni = 1'b0;
    if (drops_after_operation(at_cycle)) begin
      mid_test_resets++;
    end
    #0.05;
    check_pins_idle({"at the ", step});
    repeat (4) @(negedge clk_i);
    rst_ni = 1'b1;
    repeat (4) @(negedge clk_i);
    if (sram_bench::reset_drops - drops_before != (drops_after_operation(at_cycle) ? 4 : 0)) begin
      fail($sformatf("%s: %0d falls of A_BIST_EN counted as a reset after an operation, expected %0d", step,
                     sram_bench::reset_drops - drops_before, drops_after_operation(at_cycle) ? 4 : 0));
    end
    activity_mark();
    partition_word(1'b0, 16'h0, word);
    if (word !== 16'h0) begin
      fail($sformatf("partition word reads %04h after the %s", word, step));
    end
    repeat (20) @(negedge clk_i);
    check_activity({"after the ", step}, 0, 0);
    check_pins_idle({"after the ", step});
    $display("%s: word %04h", step, word);
  endtask

  task automatic test_mbist_reset_cycles();
    for (int i = 0; i < $size(RESET_CYCLES); i++) begin
      reset_in_cycle(RESET_CYCLES[i], 1'b1);
      reset_in_cycle(RESET_CYCLES[i], 1'b0);
    end
    // One more on the edge of a random cycle with operations, then a whole
    // test on the memories that the resets left
    reset_in_cycle($urandom_range(9, 10246), 1'b1);
    quad_mbist_run("after the resets in a test's cycles", 4'b0000);
  endtask

  task automatic shot_settings();
    for (int c = 0; c < 4; c++) begin
      setting_write(c, CH_CTRL, 16'h00F0);
      setting_write(c, GAIN, 16'h0100);
      setting_write(c, REC_START, 16'h0000);
      setting_write(c, GA_START, 16'(GATE_START));
      setting_write(c, GA_WIDTH, 16'(GATE_WIDTH));
      setting_write(c, GB_WIDTH, 16'h0000);
    end
    repeat (10) @(negedge clk_i);
  endtask

  // Two shots and their readout on fresh settings
  task automatic run_frame();
    int done_before;
    done_before = shot_done_count;
    words_seen = 0;
    shot_settings();
    for (int shot = 0; shot < 2; shot++) begin
      run_shot(shot);
      merge_gate(shot);
    end
    for (int c = 0; c < 4; c++) begin
      setting_read(c, IFACE, 16'(P));
    end
    readout();
    if (shot_done_count - done_before != 2) begin
      fail($sformatf("%0d shot_done_o pulses for two shots", shot_done_count - done_before));
    end
    $display("%0d readout words checked, gate A peaks %0d %0d %0d %0d", words_seen, peak[0], peak[1], peak[2],
             peak[3]);
  endtask

  // Watchdog
  initial begin
    #(4_000_000.0);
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
    run_frame();
    test_mbist();
    test_mbist_reset();
    test_mbist_reset_cycles();

    // A frame after the self-test and its reset, on the memories it left
    test_settings();
    run_frame();
    if (sram_bench::rule_errors != 0) begin
      fail($sformatf("%0d breaches of the A_BIST_EN rule, the first: %s", sram_bench::rule_errors,
                     sram_bench::first_rule_error));
    end
    if (sram_bench::reset_drops != 4 * mid_test_resets) begin
      fail($sformatf("A_BIST_EN dropped by a reset %0d times, for %0d main resets in mid-test on 4 SRAMs",
                     sram_bench::reset_drops, mid_test_resets));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
