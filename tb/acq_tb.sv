// Self-checking testbench of acq_top
`timescale 1ns/1ps

// State shared with the SRAM model
`include "sram_bench.sv"

module acq_tb;

  // Register map
  localparam logic [9:0] ID           = 10'h000;
  localparam logic [9:0] PLL_CTRL     = 10'h001;
  localparam logic [9:0] STATUS       = 10'h002;
  localparam logic [9:0] REVISION     = 10'h003;
  localparam logic [9:0] CTRL         = 10'h010;
  localparam logic [9:0] SHOTS        = 10'h011;
  localparam logic [9:0] SEQ_STATUS   = 10'h012;
  localparam logic [9:0] FIRE_IGNORED = 10'h013;
  localparam logic [9:0] SHOT_COUNT   = 10'h014;
  localparam logic [9:0] STALL_COUNT  = 10'h015;
  localparam logic [9:0] MBIST        = 10'h016;
  localparam logic [9:0] TOP_UNLISTED = 10'h017;

  localparam logic [31:0] ID_VALUE       = 32'h4143_5131;
  localparam logic [31:0] PLL_CTRL_RESET = 32'h0000_0028;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0100;

  localparam int GAIN_OFFSET  = 1;
  localparam int IFACE_OFFSET = 10;

  localparam logic [15:0] CHANNEL_RESET [0:15] = '{
    16'h0081, 16'h0100, 16'h0200, 16'h0000, 16'h0400, 16'h0000, 16'h0000, 16'h0000,
    16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000
  };
  localparam logic [15:0] CHANNEL_MASK [0:15] = '{
    16'h00F1, 16'h0FFF, 16'h07FF, 16'h0FFF, 16'h0FFF, 16'h0FFF, 16'h03FF, 16'h03FF,
    16'h03FF, 16'h03FF, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000
  };

  // Record stream
  localparam int BEATS_PER_RECORD = 257;
  localparam int BEATS_PER_FRAME  = 16 * BEATS_PER_RECORD;
  localparam int MAX_FRAMES       = 12;
  localparam int PROGRAM_WORDS    = 8192;

  // Case program
  localparam logic [7:0] OP_END       = 8'h00;
  localparam logic [7:0] OP_WRITE     = 8'h01;
  localparam logic [7:0] OP_READ      = 8'h02;
  localparam logic [7:0] OP_SEGMENT   = 8'h03;
  localparam logic [7:0] OP_WAIT_IDLE = 8'h04;
  localparam logic [7:0] OP_FRAME     = 8'h05;

  localparam logic [3:0] EVENT_SAMPLE  = 4'd1;
  localparam logic [3:0] EVENT_INVALID = 4'd2;
  localparam logic [3:0] EVENT_VALID   = 4'd3;
  localparam logic [3:0] EVENT_FIRE    = 4'd4;
  localparam logic [3:0] EVENT_MARK    = 4'd5;

  // Minimum reset lengths
  localparam realtime RST_MIN_NS     = 200.0;
  localparam realtime RST_REG_MIN_NS = 160.0;

  // Register clock, 25 MHz
  localparam realtime REG_PERIOD_NS = 40.0;

  // Design ports
  logic [191:0] adc_data_i;
  logic         adc_valid_i;
  logic [63:0]  rec_data_o;
  logic         rec_valid_o;
  logic         rec_last_o;
  logic [3:0]   rec_chan_o;
  logic         rec_ready_i;
  logic         fire_i;
  // Start high so that the first reset has an edge, whatever the start state,
  // except in the runs that power up with both resets already low
  logic         rst_ni = !power_up_in_reset();
  logic         rst_reg_ni = !power_up_in_reset();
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

  // Bench state
  string   test_name = "";
  int      errors = 0;
  longint  cycle = 0;
  realtime ref_half = 25.0;

  logic [63:0] program_words [0:PROGRAM_WORDS-1];
  logic [63:0] expected [0:MAX_FRAMES*BEATS_PER_FRAME-1];

  bit      monitor_on = 1'b0;
  bit      stall_mode = 1'b0;
  int      stall_left = 0;
  bit      ready_off = 1'b0;
  longint  stall_seen = 0;
  int      frames_expected = 0;
  int      frames_done = 0;
  int      frame_beats = 0;
  int      beats_checked = 0;
  int      channel_beats [0:15];
  bit      held = 1'b0;
  logic [63:0] held_data = '0;
  logic    held_last = 1'b0;
  logic [3:0] held_chan = '0;
  longint  mark_cycle = -1;
  longint  last_beat_cycle = 0;
  longint  frame_cycles = -1;

  bit      expect_quiet = 1'b0;
  int      port_cuts = 0;
  realtime last_ack_time = 0.0;
  longint  last_ack_cycle = 0;
  bit      port_busy = 1'b0;

  function automatic bit power_up_in_reset();
    return $test$plusargs("test=reset_min") || $test$plusargs("test=power_up");
  endfunction

  // Failure report
  function automatic void fail(input string reason);
    errors++;
    $display("BENCH FAIL %s (test %s, %0t, main cycle %0d)", reason, test_name, $realtime, cycle);
    $error("%s", reason);
  endfunction

  // Clocks
  // +period_ns is the reference's period, or with +period_of=clk the main
  // clock's, which the reset dividers make six times faster
  initial begin
    real period;
    string clock;
    pll_ref_i = 1'b0;
    if ($value$plusargs("period_ns=%f", period)) begin
      ref_half = period / 2.0;
      if ($value$plusargs("period_of=%s", clock) && clock == "clk") begin
        ref_half = period * 6.0 / 2.0;
      end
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
      #(REG_PERIOD_NS / 2.0);
      reg_clk_i = ~reg_clk_i;
    end
  end

  always @(negedge clk_adc_o) begin
    cycle <= cycle + 1;
  end

  // PLL phase
  // Once locked, the main clock rises with every rising edge of the
  // reference. That holds for the dividers that the bench runs, which all
  // have DIVR and DIVQ at 0.
  localparam realtime PHASE_WINDOW_NS = 0.1;

  bit      phase_check = 1'b0;
  realtime clk_rise = -1000.0;

  always @(posedge clk_adc_o) begin
    clk_rise = $realtime;
  end

  always @(negedge rst_ni) begin
    phase_check = 1'b0;
  end

  always @(posedge pll_ref_i) begin
    realtime ref_rise;
    ref_rise = $realtime;
    #(PHASE_WINDOW_NS);
    if (phase_check && (clk_rise < ref_rise - PHASE_WINDOW_NS || clk_rise > ref_rise + PHASE_WINDOW_NS)) begin
      fail($sformatf("clk_adc_o last rose at %0.3f ns, not with pll_ref_i at %0.3f ns", clk_rise, ref_rise));
    end
  end

  // Register port

  task automatic port_acquire();
    while (port_busy) begin
      @(negedge reg_clk_i);
    end
    port_busy = 1'b1;
  endtask

  task automatic port_release();
    port_busy = 1'b0;
  endtask

  // One four-phase access. It stops without an acknowledge when rst_reg_ni
  // cuts it or when limit register clock cycles pass.
  task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit acked, input int limit);
    int waited;
    int cuts;
    acked = 1'b0;
    rdata = '0;
    cuts = port_cuts;
    @(negedge reg_clk_i);
    if (port_cuts != cuts || rst_reg_ni !== 1'b1) begin
      return;
    end
    if (write && address == PLL_CTRL) begin
      phase_check = 1'b0;
    end
    reg_req_i = 1'b1;
    reg_we_i = write;
    reg_addr_i = address;
    reg_wdata_i = data;
    waited = 0;
    while (!acked && waited < limit && port_cuts == cuts) begin
      @(negedge reg_clk_i);
      waited++;
      if (port_cuts == cuts && reg_ack_o === 1'b1) begin
        acked = 1'b1;
        rdata = reg_rdata_o;
        last_ack_time = $realtime;
        last_ack_cycle = cycle;
      end
    end
    // The controller may keep the request up for a few cycles after the
    // acknowledge, and read data must hold for as long as the acknowledge does
    if (acked) begin
      repeat ($urandom_range(0, 2)) begin
        @(negedge reg_clk_i);
        if (port_cuts != cuts) begin
          break;
        end
        check_read_hold(write, address, rdata);
      end
    end
    if (port_cuts == cuts) begin
      reg_req_i = 1'b0;
    end
    if (acked) begin
      waited = 0;
      while (reg_ack_o !== 1'b0 && port_cuts == cuts) begin
        @(negedge reg_clk_i);
        check_read_hold(write, address, rdata);
        waited++;
        if (waited > 64) begin
          fail($sformatf("reg_ack_o stays high after the request fell (address %03h)", address));
          break;
        end
      end
    end
  endtask

  function automatic void check_read_hold(input bit write, input logic [9:0] address, input logic [31:0] rdata);
    if (!write && reg_ack_o === 1'b1 && reg_rdata_o !== rdata) begin
      fail($sformatf("reg_rdata_o of %03h changed from %08h to %08h while reg_ack_o was high", address, rdata,
                     reg_rdata_o));
    end
  endfunction

  task automatic reg_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit acked;
    port_acquire();
    reg_access(1'b1, address, data, rdata, acked, 2000);
    port_release();
    if (!acked) begin
      fail($sformatf("write to %03h not acknowledged", address));
    end
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] rdata);
    bit acked;
    port_acquire();
    reg_access(1'b0, address, 32'h0, rdata, acked, 2000);
    port_release();
    if (!acked) begin
      fail($sformatf("read of %03h not acknowledged", address));
    end
  endtask

  task automatic reg_check(input logic [9:0] address, input logic [31:0] expect_value,
                           input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] rdata;
    reg_read(address, rdata);
    if ((rdata & mask) !== (expect_value & mask)) begin
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, rdata, expect_value, mask));
    end
  endtask

  function automatic logic [9:0] channel_address(input int channel, input int offset);
    return 10'h100 + 10'(16 * channel + offset);
  endfunction

  // Resets

  // rst_reg_ni is the controller's own reset too, so the request drops with it
  task automatic pulse_port_reset(input realtime length);
    rst_reg_ni = 1'b0;
    reg_req_i = 1'b0;
    port_cuts++;
    #(length);
    rst_reg_ni = 1'b1;
  endtask

  task automatic wait_main_ready(input int polls = 400);
    logic [31:0] status;
    for (int n = 0; n < polls; n++) begin
      reg_read(STATUS, status);
      if (status[1:0] == 2'b01) begin
        phase_check = 1'b1;
        return;
      end
    end
    fail($sformatf("main reset not released (STATUS %08h)", status));
  endtask

  // Both resets at their minimum length
  task automatic bring_up();
    monitor_on = 1'b0;
    expect_quiet = 1'b1;
    adc_valid_i = 1'b0;
    fire_i = 1'b0;
    rst_ni = 1'b0;
    pulse_port_reset(RST_REG_MIN_NS);
    #(RST_MIN_NS - RST_REG_MIN_NS);
    rst_ni = 1'b1;
    expect_quiet = 1'b0;
    wait_main_ready();
    reg_check(ID, ID_VALUE);
    reg_check(PLL_CTRL, PLL_CTRL_RESET);
  endtask

  // The record stream is held quiet during a main reset, and the
  // acknowledge once rst_reg_ni has passed its synchronizer
  int port_reset_edges = 0;

  always @(negedge reg_clk_i) begin
    if (expect_quiet && rec_valid_o !== 1'b0) begin
      fail("rec_valid_o not low during the main reset");
    end
    if (port_reset_edges >= 3 && reg_ack_o !== 1'b0) begin
      fail("reg_ack_o not low during the register port reset");
    end
  end

  always @(posedge reg_clk_i or posedge rst_reg_ni) begin
    if (rst_reg_ni) begin
      port_reset_edges <= 0;
    end else begin
      port_reset_edges <= port_reset_edges + 1;
    end
  end

  // Record stream monitor

  function automatic bit next_ready();
    if (ready_off) begin
      return 1'b0;
    end
    if (!stall_mode) begin
      return 1'b1;
    end
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if ($urandom_range(0, 299) == 0) begin
      stall_left = $urandom_range(20, 700);
      return 1'b0;
    end
    return $urandom_range(0, 3) != 0;
  endfunction

  task automatic take_beat();
    int channel;
    int beat;
    int index;
    channel = int'(rec_chan_o);
    if (frames_done >= frames_expected) begin
      fail($sformatf("unexpected beat %016h on channel %0d", rec_data_o, channel));
      return;
    end
    beat = channel_beats[channel];
    if (beat >= BEATS_PER_RECORD) begin
      fail($sformatf("channel %0d sends more than %0d beats in frame %0d", channel, BEATS_PER_RECORD, frames_done));
      return;
    end
    index = (frames_done * 16 + channel) * BEATS_PER_RECORD + beat;
    if (rec_data_o !== expected[index] || rec_last_o !== (beat == BEATS_PER_RECORD - 1)) begin
      fail($sformatf("frame %0d channel %0d beat %0d: data %016h last %b, expected %016h last %b",
                     frames_done, channel, beat, rec_data_o, rec_last_o, expected[index],
                     beat == BEATS_PER_RECORD - 1));
    end
    channel_beats[channel] = beat + 1;
    beats_checked++;
    frame_beats++;
    if (frame_beats == BEATS_PER_FRAME) begin
      last_beat_cycle = cycle;
      frames_done++;
      frame_beats = 0;
      foreach (channel_beats[c]) channel_beats[c] = 0;
    end
  endtask

  always @(negedge clk_adc_o) begin
    bit ready;
    if (monitor_on) begin
      if (held && (rec_valid_o !== 1'b1 || rec_data_o !== held_data || rec_last_o !== held_last ||
                   rec_chan_o !== held_chan)) begin
        fail("record beat changed or withdrawn before it was accepted");
      end
      if (rec_valid_o !== 1'b0 && rec_valid_o !== 1'b1) begin
        fail("rec_valid_o unknown");
      end
      ready = next_ready();
      rec_ready_i = ready;
      if (rec_valid_o === 1'b1 && ready) begin
        take_beat();
      end
      if (rec_valid_o === 1'b1 && !ready) begin
        stall_seen++;
      end
      held = rec_valid_o === 1'b1 && !ready;
      held_data = rec_data_o;
      held_last = rec_last_o;
      held_chan = rec_chan_o;
    end else begin
      held = 1'b0;
      rec_ready_i = 1'b1;
    end
  end

  task automatic monitor_start(input int frames);
    frames_expected = frames;
    frames_done = 0;
    frame_beats = 0;
    foreach (channel_beats[c]) channel_beats[c] = 0;
    held = 1'b0;
    mark_cycle = -1;
    monitor_on = 1'b1;
  endtask

  // Case player

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int segment_words(input int pc);
    return 6 + int'(program_words[pc + 1][63:48]);
  endfunction

  function automatic int count_frames();
    int pc;
    int frames;
    pc = 0;
    frames = 0;
    while (pc < PROGRAM_WORDS && program_words[pc][63:56] != OP_END) begin
      case (program_words[pc][63:56])
        OP_READ: pc += 2;
        OP_SEGMENT: pc += segment_words(pc);
        OP_FRAME: begin
          frames++;
          pc++;
        end
        default: pc++;
      endcase
    end
    return frames;
  endfunction

  task automatic play_segment(input int pc);
    logic [63:0] head;
    logic [63:0] shifts;
    logic [191:0] offsets;
    logic [191:0] data;
    logic [31:0] state;
    logic [7:0] gap_rate;
    int length;
    int event_index;
    int event_end;
    int frame;
    int noise;
    int value;
    bit valid;
    bit fire;

    head = program_words[pc];
    length = int'(head[51:32]);
    state = head[31:0];
    gap_rate = program_words[pc + 1][7:0];
    shifts = program_words[pc + 2];
    offsets = {program_words[pc + 5], program_words[pc + 4], program_words[pc + 3]};
    event_index = pc + 6;
    event_end = pc + segment_words(pc);

    if (head[55:52] == 4'd1) begin
      frame = frames_done;
      while (frame_beats < int'(program_words[pc + 1][47:32]) && frames_done == frame) begin
        @(negedge clk_adc_o);
      end
    end

    for (int j = 0; j < length; j++) begin
      @(negedge clk_adc_o);
      state = xorshift(state);
      valid = state[7:0] >= gap_rate;
      for (int c = 0; c < 16; c++) begin
        state = xorshift(state);
        noise = int'($signed(state[11:0])) >>> shifts[4*c +: 4];
        value = int'($signed(offsets[12*c +: 12])) + noise;
        value = value > 2047 ? 2047 : value < -2048 ? -2048 : value;
        data[12*c +: 12] = value[11:0];
      end
      fire = 1'b0;
      while (event_index < event_end && int'(program_words[event_index][51:32]) == j) begin
        case (program_words[event_index][31:28])
          EVENT_SAMPLE: data[12*int'(program_words[event_index][19:16]) +: 12] = program_words[event_index][11:0];
          EVENT_INVALID: valid = 1'b0;
          EVENT_VALID: valid = 1'b1;
          EVENT_FIRE: fire = 1'b1;
          EVENT_MARK: mark_cycle = cycle;
          default: fail("unknown segment event");
        endcase
        event_index++;
      end
      adc_data_i = data;
      adc_valid_i = valid;
      fire_i = fire;
    end
    @(negedge clk_adc_o);
    adc_valid_i = 1'b0;
    fire_i = 1'b0;
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk_adc_o);
  endtask

  task automatic wait_sequencer(input logic [31:0] mask);
    logic [31:0] status;
    logic [31:0] iface;
    for (int n = 0; n < 500; n++) begin
      reg_read(SEQ_STATUS, status);
      if ((status & mask) == 0) begin
        return;
      end
    end
    // Interface positions tell which channel holds the shot open
    for (int c = 0; c < 16; c++) begin
      reg_read(channel_address(c, IFACE_OFFSET), iface);
      $display("channel %0d IFACE %04h", c, iface[15:0]);
    end
    fail($sformatf("sequencer still busy (SEQ_STATUS %08h, mask %08h)", status, mask));
  endtask

  task automatic wait_frame(input int frame);
    longint start;
    start = cycle;
    while (frames_done <= frame) begin
      @(negedge clk_adc_o);
      if (cycle - start > 60000) begin
        fail($sformatf("frame %0d incomplete: %0d of %0d beats", frame, frame_beats, BEATS_PER_FRAME));
        return;
      end
    end
    if (mark_cycle >= 0) begin
      frame_cycles = last_beat_cycle - mark_cycle;
      $display("FIGURE frame_cycles %0d", frame_cycles);
      if (frame_cycles > 8192) begin
        fail($sformatf("frame took %0d cycles, more than 8192", frame_cycles));
      end
      mark_cycle = -1;
    end
  endtask

  // Plays a case from tests/cases/ up to its end or its frame limit. The
  // design must have just left a main reset.
  task automatic play_case(input string name, input int frame_limit = MAX_FRAMES);
    int frames_in_case;
    int pc;
    bit written;
    logic [63:0] word;
    logic [31:0] rdata;

    foreach (program_words[i]) program_words[i] = '0;
    foreach (expected[i]) expected[i] = '0;
    $readmemh({"tests/cases/", name, ".prog.hex"}, program_words);
    $readmemh({"tests/cases/", name, ".beats.hex"}, expected);
    frames_in_case = count_frames();
    monitor_start(frames_in_case < frame_limit ? frames_in_case : frame_limit);
    if (frames_expected == 0) begin
      fail({"case ", name, " has no frame"});
      return;
    end

    pc = 0;
    written = 1'b0;
    while (1) begin
      word = program_words[pc];
      case (word[63:56])
        OP_WRITE: begin
          reg_write(word[41:32], word[31:0]);
          written = 1'b1;
          pc++;
        end
        OP_READ: begin
          reg_check(word[41:32], word[31:0], program_words[pc + 1][31:0]);
          pc += 2;
        end
        OP_SEGMENT: begin
          // Settings reach the working copies well within 64 cycles
          if (written) begin
            idle_cycles(64);
          end
          written = 1'b0;
          play_segment(pc);
          pc += segment_words(pc);
        end
        OP_WAIT_IDLE: begin
          wait_sequencer(word[31:0]);
          pc++;
        end
        OP_FRAME: begin
          wait_frame(int'(word[15:0]));
          pc++;
          // A shortened case stops at its last wanted frame
          if (frames_done == frame_limit) begin
            break;
          end
        end
        OP_END: break;
        default: begin
          fail($sformatf("unknown case word %016h at %0d", word, pc));
          break;
        end
      endcase
    end
    idle_cycles(20);
    monitor_on = 1'b0;
    $display("case %s: %0d of %0d frames, %0d beats checked in all", name, frames_done, frames_expected,
             beats_checked);
  endtask

  // Register tests

  task automatic test_registers();
    // Register clock domain
    reg_check(ID, ID_VALUE);
    reg_check(STATUS, 32'h1);
    reg_write(ID, 32'hFFFF_FFFF);
    reg_check(ID, ID_VALUE);
    for (int a = 3; a < 16; a++) begin
      reg_write(10'(a), 32'hFFFF_FFFF);
      reg_check(10'(a), 10'(a) == REVISION ? REVISION_VALUE : 32'h0);
    end
    reg_check(PLL_CTRL, PLL_CTRL_RESET);

    // PLL_CTRL: dividers change only while RST is already set
    reg_write(PLL_CTRL, 32'hFFFF_FFFE);
    reg_check(PLL_CTRL, PLL_CTRL_RESET);
    reg_write(PLL_CTRL, 32'h0000_0C39);
    reg_check(PLL_CTRL, 32'h0000_0029);
    reg_check(STATUS, 32'h2);
    reg_write(PLL_CTRL, 32'hFFFF_FFFF);
    reg_check(PLL_CTRL, 32'h0000_0FFF);
    reg_write(PLL_CTRL, 32'h0000_0C39);
    reg_check(PLL_CTRL, 32'h0000_0C39);
    reg_write(PLL_CTRL, 32'h0000_0029);
    reg_check(PLL_CTRL, 32'h0000_0029);
    reg_write(PLL_CTRL, 32'h0000_0C38);
    reg_check(PLL_CTRL, PLL_CTRL_RESET);
    wait_main_ready();

    // Top registers
    reg_check(CTRL, 32'h0);
    reg_check(SHOTS, 32'h0);
    reg_check(SEQ_STATUS, 32'h0);
    reg_check(FIRE_IGNORED, 32'h0);
    reg_check(SHOT_COUNT, 32'h0);
    reg_write(CTRL, 32'hFFFF_FFFE);
    reg_check(CTRL, 32'h0);
    reg_write(SHOTS, 32'hFFFF_FFFF);
    reg_check(SHOTS, 32'hF);
    reg_write(SHOTS, 32'h5);
    reg_check(SHOTS, 32'h5);
    reg_write(SEQ_STATUS, 32'hFFFF_FFFF);
    reg_check(SEQ_STATUS, 32'h0);
    for (int a = 'h015; a < 'h100; a += 'h1D) begin
      reg_write(10'(a), 32'hFFFF_FFFF);
      reg_check(10'(a), 32'h0);
    end
    reg_write(10'h0FF, 32'hFFFF_FFFF);
    reg_check(10'h0FF, 32'h0);
    reg_check(SHOTS, 32'h5);
    reg_check(CTRL, 32'h0);
    reg_write(SHOTS, 32'h0);

    // Channel registers: reset values, field masks, decoding
    for (int c = 0; c < 16; c++) begin
      for (int r = 0; r < 16; r++) begin
        reg_check(channel_address(c, r), 32'(CHANNEL_RESET[r]));
      end
    end
    for (int c = 0; c < 16; c += 5) begin
      for (int r = 0; r < 16; r++) begin
        reg_write(channel_address(c, r), 32'hFFFF_FFFF);
        reg_check(channel_address(c, r), 32'(CHANNEL_MASK[r]));
      end
    end
    for (int c = 0; c < 16; c++) begin
      for (int r = 0; r < 10; r++) begin
        reg_write(channel_address(c, r), 32'h5A00_0000 | 32'(c * 37 + r * 101));
      end
    end
    // Every offset of every channel, so that no register answers for another.
    // IFACE is still 0, because no shot has run since the reset.
    for (int c = 0; c < 16; c++) begin
      for (int r = 0; r < 16; r++) begin
        reg_check(channel_address(c, r), r < 10 ? 32'(c * 37 + r * 101) & 32'(CHANNEL_MASK[r]) : 32'h0);
      end
    end

    // Above the channels nothing answers but zero, and nothing aliases
    for (int a = 'h200; a < 'h400; a += 'h3B) begin
      reg_write(10'(a), 32'hFFFF_FFFF);
      reg_check(10'(a), 32'h0);
    end
    reg_write(10'h3FF, 32'hFFFF_FFFF);
    reg_check(10'h3FF, 32'h0);
    for (int r = 0; r < 10; r++) begin
      reg_check(channel_address(0, r), 32'(r * 101) & 32'(CHANNEL_MASK[r]));
      reg_check(channel_address(15, r), 32'(15 * 37 + r * 101) & 32'(CHANNEL_MASK[r]));
    end
    reg_check(CTRL, 32'h0);
    reg_check(ID, ID_VALUE);
    reg_check(PLL_CTRL, PLL_CTRL_RESET);
    reg_check(STATUS, 32'h1);
    withdrawal_sweep("120 MHz", 1'b1, 4);
    back_to_back();
  endtask

  // Withdrawn accesses

  // Raises a request for edges register clock edges and lowers it before
  // the next edge. acked tells that the acknowledge came while the request
  // was still up, so that the access ended as usual. The port takes a
  // request only once the acknowledge lines of the last access are low,
  // which takes a few edges after reg_ack_o fell, so the request waits
  // settle edges to be taken at its first edge.
  task automatic withdrawn_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                                  input int edges, input int settle, output bit acked);
    acked = 1'b0;
    repeat (settle + 1) @(negedge reg_clk_i);
    reg_req_i = 1'b1;
    reg_we_i = write;
    reg_addr_i = address;
    reg_wdata_i = data;
    for (int n = 0; n < edges && !acked; n++) begin
      @(negedge reg_clk_i);
      acked = reg_ack_o === 1'b1;
    end
    reg_req_i = 1'b0;
    if (acked) begin
      while (reg_ack_o !== 1'b0) begin
        @(negedge reg_clk_i);
      end
      return;
    end

    // The next request rises at the falling edge after this one
    @(posedge reg_clk_i);
    #1.0;
    if (reg_ack_o !== 1'b0) begin
      fail($sformatf("access to %03h withdrawn after %0d edges is acknowledged", address, edges));
    end
  endtask

  // The request that follows a withdrawn one at once. A watchdog ends it,
  // and a port reset then clears the port for the next case.
  localparam int FOLLOW_LIMIT = 300;

  task automatic follow_access(input string step, input bit write, input logic [9:0] address,
                               input logic [31:0] data, output logic [31:0] rdata);
    bit acked;
    reg_access(write, address, data, rdata, acked, FOLLOW_LIMIT);
    if (!acked) begin
      fail($sformatf("%s: %s of %03h not acknowledged within %0d edges", step, write ? "write" : "read",
                     address, FOLLOW_LIMIT));
      pulse_port_reset(RST_REG_MIN_NS);
    end
  endtask

  // Every register value that the sweep uses is distinct, so that an
  // acknowledge carrying another register's data is seen
  localparam logic [9:0] WITHDRAW_MAIN   = 10'h132;
  localparam logic [9:0] WITHDRAW_READ   = 10'h101;
  localparam logic [9:0] WITHDRAW_LOCAL  = 10'h00F;
  localparam logic [9:0] FOLLOW_MAIN     = 10'h192;
  localparam logic [9:0] FOLLOW_LOCAL    = 10'h00E;
  localparam logic [31:0] THRESH_MASK    = 32'h0000_07FF;

  // With every_follow_up clear, a main-clock access withdrawn after a given
  // number of edges is followed by one of the four kinds of access in turn,
  // which keeps the run at the slow main clock short
  task automatic withdrawal_sweep(input string clock, input bit every_follow_up, input int settle);
    logic [31:0] rdata;
    logic [31:0] withdraw_value;
    logic [31:0] follow_value;
    logic [31:0] written;
    logic [9:0]  address;
    logic [9:0]  follow_address;
    logic [1:0]  follow;
    string step;
    bit acked;
    int count;

    reg_write(WITHDRAW_READ, 32'h0A5);
    reg_write(WITHDRAW_MAIN, 32'h155);
    reg_write(FOLLOW_MAIN, 32'h400);
    withdraw_value = 32'h155;
    follow_value = 32'h400;
    count = 0;

    for (int local_side = 0; local_side < 2; local_side++) begin
      for (int write = 0; write < 2; write++) begin
        for (int turn = 0; turn < (every_follow_up || local_side ? 4 : 1); turn++) begin
          acked = 1'b0;
          for (int edges = 1; !acked; edges++) begin
            follow = every_follow_up || local_side ? 2'(turn) : 2'(edges + 2 + write);
            step = $sformatf("%s, %s %s withdrawn after %0d edges, then %s %s", clock,
                             local_side ? "register-clock" : "main-clock", write ? "write" : "read", edges,
                             follow[1] ? "register-clock" : "main-clock", follow[0] ? "write" : "read");
            if (edges > 100) begin
              fail({step, ": never acknowledged while held"});
              break;
            end
            address = local_side ? (write ? WITHDRAW_LOCAL : REVISION) : (write ? WITHDRAW_MAIN : WITHDRAW_READ);
            written = withdraw_value ^ THRESH_MASK;
            withdrawn_access(write, address, written, edges, settle, acked);
            if (acked) begin
              if (write && !local_side) begin
                reg_check(WITHDRAW_MAIN, written);
                withdraw_value = written;
              end
              break;
            end

            // Follow at once
            follow_address = follow[1] ? (follow[0] ? FOLLOW_LOCAL : ID) : FOLLOW_MAIN;
            if (follow[0] && !follow[1]) begin
              follow_value = 32'h400 | ((follow_value + 32'h1) & 32'hFF);
            end
            follow_access(step, follow[0], follow_address, follow_value, rdata);
            if (!follow[0] && rdata !== (follow[1] ? ID_VALUE : follow_value)) begin
              fail($sformatf("%s: %03h reads %08h, expected %08h", step, follow_address, rdata,
                             follow[1] ? ID_VALUE : follow_value));
            end
            count++;

            // Both registers after it
            if (follow[0] && !follow[1]) begin
              reg_read(FOLLOW_MAIN, rdata);
              if (rdata !== follow_value) begin
                fail($sformatf("%s: %03h reads %08h, expected %08h", step, FOLLOW_MAIN, rdata, follow_value));
              end
            end
            if (write && !local_side) begin
              reg_read(WITHDRAW_MAIN, rdata);
              if (rdata !== withdraw_value && rdata !== written) begin
                fail($sformatf("%s: %03h reads %08h, neither %08h nor %08h", step, WITHDRAW_MAIN, rdata,
                               withdraw_value, written));
              end
              withdraw_value = rdata;
            end
            if (write && local_side) begin
              reg_check(WITHDRAW_LOCAL, 32'h0);
            end
          end
        end
      end
    end
    $display("withdrawal sweep at %s: %0d cases", clock, count);
  endtask

  // Access bounds at the ports

  // Bounds of Acquisition front end: interface, section Register port. Edges
  // count from the first reg_clk_i edge that samples the request (edge 1),
  // so a bound of N edges and M main cycles allows N - 1 reg_clk_i periods
  // and M main-clock periods from that edge to the one that raises reg_ack_o.
  localparam int LOCAL_ACK_EDGES     = 2;
  localparam int MAIN_ACK_EDGES      = 5;
  localparam int MAIN_ACK_CYCLES     = 12;
  localparam int FOLLOW_EXTRA_EDGES  = 2;
  localparam int FOLLOW_EXTRA_CYCLES = 4;
  localparam int TIMED_LIMIT         = 40;
  localparam int IDLE_EDGES          = 8;

  localparam logic [9:0] TIMED_THRESH_LOW  = 10'h122;
  localparam logic [9:0] TIMED_THRESH_HIGH = 10'h1F2;
  localparam logic [9:0] TIMED_GAIN        = 10'h101;
  localparam logic [31:0] GAIN_MASK        = 32'h0000_0FFF;

  bit      timed_after_main = 1'b0;
  int      timed_count = 0;
  realtime timed_worst_ns [string];
  realtime timed_allowed_ns [string];

  // One access, raised at once. The request drops at the falling edge at
  // which its acknowledge is first seen high. reg_ack_o is a reg_clk_i
  // register, so it counts as raised by the rising edge before that.
  task automatic timed_access(input string step, input bit idle, input bit write, input logic [9:0] address,
                              input logic [31:0] data, input logic [31:0] expect_value);
    realtime first_edge;
    realtime ack_edge;
    realtime measured;
    realtime allowed;
    string kind;
    bit main_side;
    bit acked;
    int edges;
    int allowed_edges;
    int allowed_cycles;

    main_side = address[9:4] != 6'd0;
    allowed_edges = main_side ? MAIN_ACK_EDGES : LOCAL_ACK_EDGES;
    allowed_cycles = main_side ? MAIN_ACK_CYCLES : 0;
    if (idle) begin
      kind = "idle port";
    end else if (timed_after_main) begin
      allowed_edges += FOLLOW_EXTRA_EDGES;
      allowed_cycles += FOLLOW_EXTRA_CYCLES;
      kind = "after a main-clock access";
    end else begin
      kind = "after a register-clock access";
    end
    kind = {main_side ? "main-clock " : "register-clock ", write ? "write, " : "read, ", kind};
    allowed = (allowed_edges - 1) * REG_PERIOD_NS + allowed_cycles * (2.0 * ref_half / 6.0);

    reg_req_i = 1'b1;
    reg_we_i = write;
    reg_addr_i = address;
    reg_wdata_i = data;
    @(posedge reg_clk_i);
    first_edge = $realtime;
    ack_edge = first_edge;
    acked = 1'b0;
    edges = 1;
    while (!acked && edges <= TIMED_LIMIT) begin
      @(negedge reg_clk_i);
      if (reg_ack_o === 1'b1) begin
        acked = 1'b1;
      end else begin
        @(posedge reg_clk_i);
        ack_edge = $realtime;
        edges++;
      end
    end
    if (!acked) begin
      fail($sformatf("%s: %s of %03h not acknowledged within %0d edges", step, write ? "write" : "read", address,
                     TIMED_LIMIT));
      pulse_port_reset(RST_REG_MIN_NS);
      timed_after_main = 1'b0;
      return;
    end

    measured = ack_edge - first_edge;
    if (measured > allowed + 0.01) begin
      fail({$sformatf("%s: %s of %03h acknowledged at edge %0d, %0.1f ns after the first,", step, kind, address,
                      edges, measured),
            $sformatf(" allowed %0.1f ns (%0d edges and %0d main cycles)", allowed, allowed_edges, allowed_cycles)});
    end
    if (!write && reg_rdata_o !== expect_value) begin
      fail($sformatf("%s: %03h reads %08h, expected %08h", step, address, reg_rdata_o, expect_value));
    end
    if (!timed_worst_ns.exists(kind) || measured > timed_worst_ns[kind]) begin
      timed_worst_ns[kind] = measured;
    end
    timed_allowed_ns[kind] = allowed;
    timed_count++;

    reg_req_i = 1'b0;
    edges = 0;
    while (reg_ack_o !== 1'b0) begin
      @(negedge reg_clk_i);
      edges++;
      if (edges > TIMED_LIMIT) begin
        fail($sformatf("%s: reg_ack_o stays high after the request to %03h fell", step, address));
        break;
      end
    end
    timed_after_main = main_side;
  endtask

  // Leaves the port idle, then waits for a falling edge of reg_clk_i in the
  // given fifth of the main-clock period. Five reg_clk_i periods make 24 main
  // cycles, so the falling edges meet the main clock at five phases, one in
  // each fifth.
  task automatic idle_port(input int phase);
    realtime main_period;
    realtime offset;
    main_period = 2.0 * ref_half / 6.0;
    repeat (IDLE_EDGES) @(negedge reg_clk_i);
    for (int n = 0; n < 10; n++) begin
      offset = $realtime - clk_rise;
      if (offset >= main_period * (phase % 5) / 5.0 && offset < main_period * (phase % 5 + 1) / 5.0) begin
        return;
      end
      @(negedge reg_clk_i);
    end
    fail($sformatf("reg_clk_i never falls in fifth %0d of the main-clock period", phase % 5));
  endtask

  // Series of accesses back to back, each raised in the reg_clk_i cycle in
  // which the acknowledge before it falls, and a few to an idle port. Every
  // round starts at another phase of reg_clk_i to the main clock.
  task automatic back_to_back();
    logic [31:0] thresh_low;
    logic [31:0] thresh_high;
    logic [31:0] gain;
    realtime start;
    string step;

    port_acquire();
    start = $realtime;
    for (int round = 0; round < 5; round++) begin
      step = $sformatf("back-to-back round %0d", round);
      thresh_low = 32'h3C5 ^ 32'(round * 17);
      thresh_high = 32'h5A3 ^ 32'(round * 29);
      gain = 32'h9A6 ^ 32'(round * 43);

      // Back to back from an idle port
      idle_port(round);
      timed_access(step, 1'b1, 1'b0, ID, 32'h0, ID_VALUE);
      timed_access(step, 1'b0, 1'b1, TIMED_THRESH_LOW, thresh_low, 32'h0);
      timed_access(step, 1'b0, 1'b1, TIMED_GAIN, gain, 32'h0);
      timed_access(step, 1'b0, 1'b0, REVISION, 32'h0, REVISION_VALUE);
      timed_access(step, 1'b0, 1'b0, ID, 32'h0, ID_VALUE);
      timed_access(step, 1'b0, 1'b0, TIMED_THRESH_LOW, 32'h0, thresh_low);
      timed_access(step, 1'b0, 1'b0, SEQ_STATUS, 32'h0, 32'h0);
      timed_access(step, 1'b0, 1'b0, ID, 32'h0, ID_VALUE);
      timed_access(step, 1'b0, 1'b1, TIMED_THRESH_HIGH, thresh_high, 32'h0);
      timed_access(step, 1'b0, 1'b0, TIMED_GAIN, 32'h0, gain);
      timed_access(step, 1'b0, 1'b0, TIMED_THRESH_HIGH, 32'h0, thresh_high);
      timed_access(step, 1'b0, 1'b0, REVISION, 32'h0, REVISION_VALUE);
      timed_access(step, 1'b0, 1'b0, REVISION, 32'h0, REVISION_VALUE);
      timed_access(step, 1'b0, 1'b1, SEQ_STATUS, 32'hFFFF_FFFF, 32'h0);
      timed_access(step, 1'b0, 1'b1, TIMED_THRESH_LOW, ~thresh_low & THRESH_MASK, 32'h0);
      timed_access(step, 1'b0, 1'b0, ID, 32'h0, ID_VALUE);

      // Idle port
      idle_port(round + 1);
      timed_access(step, 1'b1, 1'b0, TIMED_THRESH_LOW, 32'h0, ~thresh_low & THRESH_MASK);
      timed_access(step, 1'b0, 1'b0, SEQ_STATUS, 32'h0, 32'h0);
      idle_port(round + 2);
      timed_access(step, 1'b1, 1'b1, TIMED_GAIN, ~gain & GAIN_MASK, 32'h0);
      idle_port(round + 3);
      timed_access(step, 1'b1, 1'b0, REVISION, 32'h0, REVISION_VALUE);
      timed_access(step, 1'b0, 1'b0, TIMED_GAIN, 32'h0, ~gain & GAIN_MASK);
    end
    port_release();

    $display("back-to-back accesses: %0d in %0.1f us", timed_count, ($realtime - start) / 1000.0);
    foreach (timed_worst_ns[kind]) begin
      $display("  %s: worst %0.1f ns, allowed %0.1f ns", kind, timed_worst_ns[kind], timed_allowed_ns[kind]);
    end
  endtask

  // Resets in mid-traffic

  // Clears what a killed case player may leave behind
  task automatic stop_traffic();
    port_busy = 1'b0;
    monitor_on = 1'b0;
    adc_valid_i = 1'b0;
    fire_i = 1'b0;
  endtask

  task automatic wait_beats(input int count);
    while (frame_beats < count && frames_done == 0) begin
      @(negedge clk_adc_o);
    end
  endtask

  task automatic test_resets();
    logic [31:0] rdata;
    bit acked;

    // rst_reg_ni during a shot and during a readout, each cutting an access
    fork
      play_case("average", 1);
      begin
        wait (adc_valid_i === 1'b1);
        idle_cycles(300);
        cut_access(CHANNEL_RESET[GAIN_OFFSET], 3);
        wait_beats(1500);
        cut_access(CHANNEL_RESET[GAIN_OFFSET], 1);
      end
    join

    // PLL reset bit during a readout
    bring_up();
    fork
      play_case("average", 1);
      begin
        wait_beats(2000);
        port_acquire();
        reg_access(1'b1, PLL_CTRL, 32'h29, rdata, acked, 2000);
        port_release();
        if (!acked) begin
          fail("PLL_CTRL write not acknowledged");
        end
      end
    join_any
    #1000;
    disable fork;
    stop_traffic();
    expect_quiet = 1'b1;
    reg_check(STATUS, 32'h2);
    reg_check(PLL_CTRL, 32'h29);
    reg_write(PLL_CTRL, 32'h28);
    expect_quiet = 1'b0;
    // The first access after the release waits for the main reset to end
    reg_check(channel_address(3, GAIN_OFFSET), 32'(CHANNEL_RESET[GAIN_OFFSET]));
    reg_check(STATUS, 32'h1);
    reg_check(SEQ_STATUS, 32'h0);
    play_case("average", 1);

    // rst_ni during a readout
    bring_up();
    fork
      play_case("average", 1);
      wait_beats(700);
    join_any
    disable fork;
    stop_traffic();
    rst_ni = 1'b0;
    expect_quiet = 1'b1;
    #(1000.0);
    rst_ni = 1'b1;
    expect_quiet = 1'b0;
    // First access after the release: the PLL control reset, then the main reset
    reg_check(ID, ID_VALUE);
    reg_check(PLL_CTRL, PLL_CTRL_RESET);
    reg_check(channel_address(3, GAIN_OFFSET), 32'(CHANNEL_RESET[GAIN_OFFSET]));
    reg_check(STATUS, 32'h1);
    play_case("average", 1);

    // rst_ni during a shot, while the records arrive. The next case fires
    // soon after its first samples, so a record left running by the reset
    // would still be taking samples.
    bring_up();
    fork
      play_case("average", 1);
      begin
        wait (adc_valid_i === 1'b1);
        idle_cycles(600);
      end
    join_any
    disable fork;
    stop_traffic();
    rst_ni = 1'b0;
    expect_quiet = 1'b1;
    #(RST_MIN_NS);
    rst_ni = 1'b1;
    expect_quiet = 1'b0;
    wait_main_ready();
    play_case("average", 1);
  endtask

  // Starts a read of GAIN of channel 9 and cuts it with rst_reg_ni after
  // delay register cycles; then reads it again in the first cycle after
  task automatic cut_access(input logic [31:0] value, input int delay);
    logic [31:0] rdata;
    bit acked;
    port_acquire();
    fork
      reg_access(1'b0, channel_address(9, GAIN_OFFSET), 32'h0, rdata, acked, 2000);
      begin
        repeat (delay + 1) @(negedge reg_clk_i);
        #3.0;
        pulse_port_reset(RST_REG_MIN_NS);
      end
    join
    if (acked && rdata !== value) begin
      fail($sformatf("read cut by rst_reg_ni returned %08h", rdata));
    end
    if (reg_ack_o !== 1'b0) begin
      fail("reg_ack_o high after rst_reg_ni");
    end
    reg_access(1'b0, channel_address(9, GAIN_OFFSET), 32'h0, rdata, acked, 2000);
    port_release();
    if (!acked || rdata !== value) begin
      fail($sformatf("first read after rst_reg_ni: acked %b data %08h", acked, rdata));
    end
  endtask

  // Resets at their minimum length

  // Power-up with both resets low from time zero and both clocks running. No
  // flop sees a reset edge, so a register clears only if its clock runs
  // during the main reset, gated clocks included.
  //
  // The lock filter that asserts the main reset runs on the PLL's clock,
  // which stops while rst_ni is low, so in simulation the main domain may run
  // its first few cycles from the random start before the reset acts. The
  // design's assertions stay off until the main reset has ended.
  task automatic test_power_up();
    $assertoff(0, dut);
    #(RST_REG_MIN_NS);
    rst_reg_ni = 1'b1;
    #(RST_MIN_NS - RST_REG_MIN_NS);
    rst_ni = 1'b1;
    wait_main_ready();
    $asserton(0, dut);
    reg_check(SEQ_STATUS, 32'h0);
    reg_check(FIRE_IGNORED, 32'h0);
    reg_check(SHOT_COUNT, 32'h0);
    reg_check(STALL_COUNT, 32'h0);
    reg_check(MBIST, 32'h0);
    play_case("average", 1);
  endtask

  // A write with a reset started offset ns after the request rises. The
  // register must end old or new, and its neighbour untouched. A write that
  // is acknowledged only after rst_ni has risen must have been done.
  task automatic write_with_reset(input logic [9:0] address, input logic [31:0] old_value,
                                  input logic [31:0] new_value, input logic [9:0] neighbour,
                                  input logic [31:0] neighbour_value, input realtime offset,
                                  input bit system, input bit port, input bit settle,
                                  output logic [31:0] result);
    logic [31:0] rdata;
    bit acked;
    realtime released;
    realtime ack_time;
    port_acquire();
    acked = 1'b0;
    released = 0.0;
    ack_time = 0.0;
    fork
      begin
        reg_access(1'b1, address, new_value, rdata, acked, 4000);
        ack_time = last_ack_time;
      end
      begin
        @(negedge reg_clk_i);
        #(offset);
        if (system) begin
          rst_ni = 1'b0;
        end
        if (port) begin
          pulse_port_reset(RST_REG_MIN_NS);
          #(RST_MIN_NS - RST_REG_MIN_NS);
        end else begin
          #(RST_MIN_NS);
        end
        rst_ni = 1'b1;
        released = $realtime;
      end
    join
    port_release();
    if (system && settle) begin
      wait_main_ready();
    end
    reg_read(address, result);
    if (result !== old_value && result !== new_value) begin
      fail($sformatf("reset %0.1f ns into a write of %03h: reads %08h, neither %08h nor %08h",
                     offset, address, result, old_value, new_value));
    end
    if (system && acked && ack_time > released && result !== new_value) begin
      fail($sformatf("write to %03h with rst_ni %0.1f ns in, acknowledged %0.1f ns after rst_ni rose, not done (reads %08h)",
                     address, offset, ack_time - released, result));
    end
    reg_check(neighbour, neighbour_value);
  endtask

  task automatic test_reset_min();
    logic [31:0] result;
    logic [31:0] value;
    logic [9:0] address;
    logic [9:0] neighbour;

    // The run starts from the random state with both resets at their
    // minimum length; here they come again in the middle of a readout
    reg_check(CTRL, 32'h0);
    reg_check(channel_address(0, 0), 32'(CHANNEL_RESET[0]));
    fork
      play_case("average", 1);
      wait_beats(1500);
    join_any
    disable fork;
    stop_traffic();
    write_with_reset(channel_address(2, GAIN_OFFSET), 32'(CHANNEL_RESET[GAIN_OFFSET]), 32'h0ABC,
                     channel_address(0, 0), 32'(CHANNEL_RESET[0]), 35.0, 1'b1, 1'b1, 1'b1, result);
    play_case("average", 1);

    // Each alone, with an access in the first cycle after it
    @(negedge reg_clk_i);
    #5.0;
    pulse_port_reset(RST_REG_MIN_NS);
    reg_check(ID, ID_VALUE);
    rst_ni = 1'b0;
    expect_quiet = 1'b1;
    #(RST_MIN_NS);
    rst_ni = 1'b1;
    expect_quiet = 1'b0;
    reg_check(PLL_CTRL, PLL_CTRL_RESET);
    reg_check(CTRL, 32'h0);
    reg_check(STATUS, 32'h1);

    // rst_reg_ni in each cycle of a main-clock write
    address = channel_address(6, GAIN_OFFSET);
    neighbour = channel_address(7, GAIN_OFFSET);
    value = 32'(CHANNEL_RESET[GAIN_OFFSET]);
    for (int step = 0; step < 48; step++) begin
      write_with_reset(address, value, 32'h200 + 32'(step), neighbour, 32'(CHANNEL_RESET[GAIN_OFFSET]),
                       real'(step) * 9.0 + 1.0, 1'b0, 1'b1, 1'b0, result);
      value = result;
    end

    // rst_reg_ni in each cycle of a register-clock write
    for (int step = 0; step < 16; step++) begin
      write_with_reset(PLL_CTRL, PLL_CTRL_RESET, 32'h29, ID, ID_VALUE, real'(step) * 11.0 + 1.0,
                       1'b0, 1'b1, 1'b0, result);
      if (result == 32'h29) begin
        reg_write(PLL_CTRL, PLL_CTRL_RESET);
        wait_main_ready();
      end
    end

    // rst_ni, alone and with rst_reg_ni, in each cycle of a main-clock write
    for (int step = 0; step < 15; step++) begin
      write_with_reset(address, 32'(CHANNEL_RESET[GAIN_OFFSET]), 32'h300 + 32'(step), neighbour,
                       32'(CHANNEL_RESET[GAIN_OFFSET]), real'(step) * 29.0 + 1.0, 1'b1, step % 3 == 2,
                       1'b1, result);
    end

    // rst_ni in each cycle of a PLL_CTRL write that sets RST
    for (int step = 0; step < 8; step++) begin
      write_with_reset(PLL_CTRL, PLL_CTRL_RESET, 32'h29, ID, ID_VALUE, real'(step) * 23.0 + 1.0,
                       1'b1, 1'b0, 1'b0, result);
      if (result == 32'h29) begin
        reg_write(PLL_CTRL, PLL_CTRL_RESET);
      end
      wait_main_ready();
    end
    play_case("average", 1);
  endtask

  // PLL divider change and the blocked access

  localparam realtime EDGE_OFFSETS [0:5] = '{-6.0, -2.0, -0.5, 0.5, 2.0, 6.0};

  task automatic measure_period(input realtime expected_ns);
    realtime first;
    @(posedge clk_adc_o);
    first = $realtime;
    repeat (100) @(posedge clk_adc_o);
    if (($realtime - first) / 100.0 < expected_ns - 0.01 || ($realtime - first) / 100.0 > expected_ns + 0.01) begin
      fail($sformatf("main clock period %0.3f ns, expected %0.3f ns", ($realtime - first) / 100.0, expected_ns));
    end
  endtask

  task automatic test_pll();
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit acked;

    measure_period(2.0 * ref_half / 6.0);

    // A main-clock access while RST is set waits until rst_reg_ni clears it
    reg_write(PLL_CTRL, 32'h29);
    expect_quiet = 1'b1;
    reg_check(STATUS, 32'h2);
    port_acquire();
    fork
      reg_access(1'b0, CTRL, 32'h0, rdata, acked, 100000);
      begin
        #(8000.0);
        pulse_port_reset(RST_REG_MIN_NS);
      end
    join
    if (acked) begin
      fail("main-clock access acknowledged while the PLL reset bit is set");
    end
    reg_access(1'b0, PLL_CTRL, 32'h0, rdata, acked, 100);
    port_release();
    if (!acked || rdata !== 32'h29) begin
      fail($sformatf("first access after rst_reg_ni: acked %b PLL_CTRL %08h", acked, rdata));
    end

    // rst_reg_ni around each edge of a divider write: all old or all new
    old_value = 32'h29;
    new_value = 32'h0000_0A53;
    for (int edge_index = 0; edge_index < 5; edge_index++) begin
      for (int k = 0; k < 6; k++) begin
        write_with_reset(PLL_CTRL, old_value, new_value, STATUS, 32'h2,
                         20.0 + 40.0 * real'(edge_index) + EDGE_OFFSETS[k], 1'b0, 1'b1, 1'b0, rdata);
        if (rdata == new_value) begin
          reg_write(PLL_CTRL, old_value);
          reg_check(PLL_CTRL, old_value);
        end
      end
    end

    // Divider change: DIVF 4 gives five times the reference, 100 MHz from 20 MHz
    reg_write(PLL_CTRL, 32'h0000_0021);
    reg_check(PLL_CTRL, 32'h0000_0021);
    reg_write(PLL_CTRL, 32'h0000_0C38);
    expect_quiet = 1'b0;
    reg_check(PLL_CTRL, 32'h0000_0020);
    wait_main_ready();
    measure_period(2.0 * ref_half / 5.0);
    reg_check(CTRL, 32'h0);
    play_case("average", 1);

    // At 40 MHz a channel read outlasts a request that rst_reg_ni cuts one
    // register cycle after it rose, so the main-clock side finds the request
    // gone before it can acknowledge
    reg_write(PLL_CTRL, 32'h0000_0021);
    reg_write(PLL_CTRL, 32'h0000_0009);
    reg_write(PLL_CTRL, 32'h0000_0008);
    reg_check(PLL_CTRL, 32'h0000_0008);
    wait_main_ready();
    measure_period(2.0 * ref_half / 2.0);
    for (int delay = 0; delay < 3; delay++) begin
      cut_access(32'(CHANNEL_RESET[GAIN_OFFSET]), delay);
    end
    reg_check(STATUS, 32'h1);

    // Withdrawn accesses at 10 MHz, the slowest main clock: DIVQ 1 and
    // DIVF 0 halve the reference. The main clock then rises with every
    // other edge of the reference, so the phase check is off.
    reg_write(PLL_CTRL, 32'h0000_0009);
    reg_write(PLL_CTRL, 32'h0000_0401);
    reg_write(PLL_CTRL, 32'h0000_0400);
    reg_check(PLL_CTRL, 32'h0000_0400);
    wait_main_ready();
    phase_check = 1'b0;
    measure_period(2.0 * ref_half * 2.0);
    withdrawal_sweep("10 MHz", 1'b0, 12);
    reg_check(STATUS, 32'h1);
  endtask

  // Stall counter

  longint stall_base = 0;

  // The register's value from the bench's own count of stalled cycles
  function automatic logic [31:0] stall_expected();
    longint count;
    count = stall_seen - stall_base;
    return count > 65535 ? 32'h0000_FFFF : 32'(count);
  endfunction

  task automatic check_stall_count(input string step);
    logic [31:0] rdata;
    reg_read(STALL_COUNT, rdata);
    if (rdata !== stall_expected()) begin
      fail($sformatf("%s: STALL_COUNT reads %08h, expected %08h from %0d stalled cycles", step, rdata,
                     stall_expected(), stall_seen - stall_base));
    end
  endtask

  // ready_off changes only on the rising edge, so the monitor always finds
  // it settled on the falling edge
  task automatic wait_stalls(input longint stalls);
    longint target;
    target = stall_seen + stalls;
    while (stall_seen < target) begin
      @(posedge clk_adc_o);
    end
  endtask

  task automatic hold_ready(input longint stalls);
    @(posedge clk_adc_o);
    ready_off = 1'b1;
    wait_stalls(stalls);
    ready_off = 1'b0;
  endtask

  // Waits for a falling edge of reg_clk_i that comes delay ns after a rising
  // edge of the reference, which also fixes its phase to the main clock
  task automatic align_port(input realtime delay);
    realtime rise;
    for (int n = 0; n < 100; n++) begin
      @(posedge pll_ref_i);
      rise = $realtime;
      @(negedge reg_clk_i);
      if ($realtime - rise > delay - 0.5 && $realtime - rise < delay + 0.5) begin
        return;
      end
    end
    fail("reg_clk_i never returns to the same phase as the reference");
  endtask

  // Write in a stall. Every step raises the request at the same phase of
  // both clocks and ends the stall one cycle later than the step before, so
  // the count read back must start at 0 and grow by at most 1 per step.
  task automatic stall_write_sweep();
    logic [31:0] rdata;
    logic [31:0] previous;
    realtime rise;
    realtime delay;
    longint mark;
    string trace;

    @(posedge pll_ref_i);
    rise = $realtime;
    @(negedge reg_clk_i);
    delay = $realtime - rise;
    previous = 0;
    trace = "";
    for (int after = 0; after < 40; after++) begin
      @(posedge clk_adc_o);
      ready_off = 1'b1;
      wait_stalls(50);
      align_port(delay);
      fork
        reg_write(STALL_COUNT, 32'hFFFF_FFFF);
        begin
          @(posedge reg_req_i);
          mark = stall_seen;
          wait_stalls(after);
          ready_off = 1'b0;
        end
      join
      if (stall_seen - mark != after) begin
        fail($sformatf("rec_valid_o fell during a stall (%0d stalled cycles, %0d expected)", stall_seen - mark,
                       after));
        return;
      end
      reg_read(STALL_COUNT, rdata);
      trace = $sformatf("%s %0d", trace, rdata);
      if (rdata > after) begin
        fail($sformatf("write in a stall: STALL_COUNT reads %08h after %0d stalls from the request", rdata, after));
      end
      if (rdata < previous || rdata > previous + 1) begin
        fail($sformatf("write in a stall: STALL_COUNT reads %08h with the stall %0d cycles after the request, %08h one cycle shorter",
                       rdata, after, previous));
      end
      previous = rdata;
      if (previous >= 3) begin
        break;
      end
    end
    $display("STALL_COUNT after a write in a stall, one step per cycle:%s", trace);
    if (previous < 3) begin
      fail("write in a stall: the count does not go on after the write");
    end
    stall_base = stall_seen - longint'(previous);
  endtask

  task automatic test_stall_count();
    logic [31:0] first;
    logic [31:0] second;

    check_stall_count("reset value");
    reg_check(MBIST, 32'h0);
    reg_check(TOP_UNLISTED, 32'h0);

    // Known stalls, clears and random stalls in one frame
    fork
      play_case("average", 1);
      begin
        wait_beats(300);
        hold_ready(1000);
        reg_read(STALL_COUNT, first);
        reg_read(STALL_COUNT, second);
        if (first !== stall_expected() || second !== first) begin
          fail($sformatf("STALL_COUNT reads %08h then %08h after %0d stalled cycles", first, second,
                         stall_seen - stall_base));
        end

        reg_check(TOP_UNLISTED, 32'h0);
        reg_write(TOP_UNLISTED, 32'hFFFF_FFFF);
        reg_check(TOP_UNLISTED, 32'h0);
        check_stall_count("after a write to 017");

        // A self-test start in a frame is refused
        reg_write(MBIST, 32'hFFFF_FFFF);
        reg_check(MBIST, 32'h0);
        check_stall_count("after a refused self-test start");

        reg_write(STALL_COUNT, 32'hFFFF_FFFF);
        stall_base = stall_seen;
        check_stall_count("after a clear");
        hold_ready(200);
        check_stall_count("200 stalls after a clear");

        stall_write_sweep();
        hold_ready(500);
        check_stall_count("500 stalls after a write in a stall");
        stall_mode = 1'b1;
      end
    join
    stall_mode = 1'b0;
    check_stall_count("random stalls to the end of the frame");
    check_stall_count("second read");
    reg_check(SHOT_COUNT, 32'h1);
    reg_check(FIRE_IGNORED, 32'h0);

    // Both resets together clear a nonzero count
    bring_up();
    stall_base = stall_seen;
    check_stall_count("after both resets");

    // Saturation. The stall outlasts the case player's frame limit, so the
    // player stops here and the monitor alone takes the beats.
    fork
      play_case("average", 1);
      wait_beats(200);
    join_any
    disable fork;
    hold_ready(65534);
    check_stall_count("65534 stalls");
    hold_ready(10);
    check_stall_count("65544 stalls");
    check_stall_count("saturated, second read");
    reg_write(STALL_COUNT, 32'h0000_0001);
    stall_base = stall_seen;
    check_stall_count("clear when saturated");
    hold_ready(3);
    check_stall_count("3 stalls after the clear");

    // rst_ni alone while counting, then an access at once
    @(posedge clk_adc_o);
    ready_off = 1'b1;
    wait_stalls(100);
    rst_ni = 1'b0;
    expect_quiet = 1'b1;
    stop_traffic();
    ready_off = 1'b0;
    #(RST_MIN_NS);
    rst_ni = 1'b1;
    expect_quiet = 1'b0;
    stall_base = stall_seen;
    check_stall_count("first access after rst_ni in a stall");
    wait_main_ready();
    reg_check(MBIST, 32'h0);
    reg_check(TOP_UNLISTED, 32'h0);

    // Counting goes on after the reset
    stall_mode = 1'b1;
    play_case("average", 1);
    stall_mode = 1'b0;
    check_stall_count("random stalls after rst_ni");
  endtask

  // Memory self-test

  localparam logic [31:0] MBIST_START    = 32'h1;
  localparam logic [31:0] MBIST_RUNNING  = 32'h1;
  localparam logic [31:0] MBIST_DONE     = 32'h2;
  localparam logic [31:0] MBIST_ANY_FAIL = 32'h4;

  // March C- on a solid and then a checkerboard background: five reads and
  // five writes of each of the 512 words per background, one operation in
  // every cycle
  localparam longint MBIST_READS      = 5120;
  localparam longint MBIST_WRITES     = 5120;
  localparam int     MBIST_SPAN       = 10239;
  // Running holds from before the start's acknowledge until 10,248 cycles
  // after the bank took the write, and done is set at the latest 10,249
  // cycles after the acknowledge. The first bound leaves room for the few
  // cycles between the bank's write and the acknowledge.
  localparam longint MBIST_RUNNING_AT = 10150;
  localparam longint MBIST_DONE_BY    = 10249;
  localparam int     MBIST_POLLS      = 1000;

  longint reads_before [0:15];
  longint writes_before [0:15];
  longint function_before [0:15];

  // Every channel's SRAM is the bench's model, once
  function automatic void check_macros();
    if (sram_bench::unplaced != 0) begin
      fail($sformatf("%0d SRAM models not placed in a channel by their instance path", sram_bench::unplaced));
    end
    for (int c = 0; c < 16; c++) begin
      if (sram_bench::macros[c] != 1) begin
        fail($sformatf("channel %0d has %0d SRAM models", c, sram_bench::macros[c]));
      end
    end
  endfunction

  function automatic void activity_mark();
    for (int c = 0; c < 16; c++) begin
      reads_before[c] = sram_bench::bist_reads[c];
      writes_before[c] = sram_bench::bist_writes[c];
      function_before[c] = sram_bench::function_ops[c];
    end
    sram_bench::restart_times();
  endfunction

  // BIST reads and writes of every SRAM since the mark, and with quiet set,
  // no functional operation
  function automatic void check_activity(input string step, input longint reads, input longint writes,
                                         input bit quiet);
    for (int c = 0; c < 16; c++) begin
      if (sram_bench::bist_reads[c] - reads_before[c] != reads ||
          sram_bench::bist_writes[c] - writes_before[c] != writes) begin
        fail($sformatf("%s: SRAM of channel %0d made %0d BIST reads and %0d writes, expected %0d and %0d", step, c,
                       sram_bench::bist_reads[c] - reads_before[c], sram_bench::bist_writes[c] - writes_before[c],
                       reads, writes));
      end
      if (quiet && sram_bench::function_ops[c] != function_before[c]) begin
        fail($sformatf("%s: SRAM of channel %0d made %0d functional operations", step, c,
                       sram_bench::function_ops[c] - function_before[c]));
      end
    end
  endfunction

  // All sixteen SRAMs start together and make one operation in every cycle
  function automatic void check_span(input string step);
    for (int c = 0; c < 16; c++) begin
      if (sram_bench::first_bist_time[c] != sram_bench::first_bist_time[0]) begin
        fail($sformatf("%s: SRAM of channel %0d started its test at %0.3f ns, channel 0's at %0.3f ns", step, c,
                       sram_bench::first_bist_time[c], sram_bench::first_bist_time[0]));
      end
      if (sram_bench::last_bist_edge[c] - sram_bench::first_bist_edge[c] != MBIST_SPAN) begin
        fail($sformatf("%s: BIST operations of channel %0d's SRAM span %0d cycles, expected %0d", step, c,
                       sram_bench::last_bist_edge[c] - sram_bench::first_bist_edge[c], MBIST_SPAN));
      end
    end
  endfunction

  function automatic void check_pins_idle(input string step);
    for (int c = 0; c < 16; c++) begin
      if (!sram_bench::bist_pins_idle[c]) begin
        fail($sformatf("%s: BIST pins of channel %0d's SRAM not idle", step, c));
      end
    end
  endfunction

  function automatic logic [31:0] mbist_result(input logic [15:0] fails);
    return {fails, 13'd0, fails != 0, 1'b1, 1'b0};
  endfunction

  // Polls until the test ends, holding running and done to their cycles
  // from the start's acknowledge
  task automatic mbist_wait(input string step, input longint start, output logic [31:0] status);
    longint asked;
    for (int n = 0; n < MBIST_POLLS; n++) begin
      asked = cycle;
      reg_read(MBIST, status);
      if (status[0] && status[1]) begin
        fail($sformatf("%s: MBIST reads %08h, running and done", step, status));
      end
      if (!status[0] && asked - start < MBIST_RUNNING_AT) begin
        fail($sformatf("%s: the test ended before cycle %0d after the start (MBIST %08h, read from cycle %0d)", step,
                       MBIST_RUNNING_AT, status, asked - start));
      end
      if (status[0] && asked - start > MBIST_DONE_BY) begin
        fail($sformatf("%s: the test still runs %0d cycles after the start (MBIST %08h)", step, asked - start,
                       status));
      end
      if (!status[0]) begin
        return;
      end
      // Leaves the port free for a while, so that accesses in parallel with
      // the test get their turn
      repeat (2) @(negedge reg_clk_i);
    end
    fail($sformatf("%s: self-test still running after %0d polls (MBIST %08h)", step, MBIST_POLLS, status));
  endtask

  // Starts a test and returns the cycle of the start's acknowledge
  task automatic mbist_start(input string step, output longint start);
    logic [31:0] status;
    reg_write(MBIST, MBIST_START);
    start = last_ack_cycle;
    reg_read(MBIST, status);
    if ((status & (MBIST_RUNNING | MBIST_DONE)) !== MBIST_RUNNING) begin
      fail($sformatf("%s: MBIST reads %08h just after the start, not running", step, status));
    end
  endtask

  // One whole test, which must find exactly the channels in fails
  task automatic mbist_run(input string step, input logic [15:0] fails);
    logic [31:0] status;
    longint start;
    activity_mark();
    mbist_start(step, start);
    mbist_finish(step, start, fails);
  endtask

  task automatic mbist_finish(input string step, input longint start, input logic [15:0] fails);
    logic [31:0] status;
    mbist_wait(step, start, status);
    if (status !== mbist_result(fails)) begin
      fail($sformatf("%s: MBIST reads %08h at the end, expected %08h", step, status, mbist_result(fails)));
    end
    reg_check(MBIST, mbist_result(fails));
    check_activity(step, MBIST_READS, MBIST_WRITES, 1'b1);
    check_span(step);
    check_pins_idle(step);
    $display("self-test %s: MBIST %08h", step, status);
  endtask

  // Steps meant to fall inside a test must end before its last operation
  function automatic void check_inside_test(input string step);
    if (sram_bench::bist_reads[0] - reads_before[0] + sram_bench::bist_writes[0] - writes_before[0] >=
        MBIST_READS + MBIST_WRITES) begin
      fail($sformatf("%s came after the end of the test", step));
    end
  endfunction

  // Waits for some BIST operations of channel 0's SRAM
  task automatic wait_bist_operations(input longint count);
    longint target;
    target = sram_bench::bist_operations(0) + count;
    while (sram_bench::bist_operations(0) < target) begin
      @(negedge clk_adc_o);
    end
  endtask

  // Valid quiet samples with one fire, for a shot whose record is never read
  task automatic quiet_samples(input int length, input int fire_at);
    for (int j = 0; j < length; j++) begin
      @(negedge clk_adc_o);
      adc_data_i = '0;
      adc_valid_i = 1'b1;
      fire_i = j == fire_at;
    end
    @(negedge clk_adc_o);
    adc_valid_i = 1'b0;
    fire_i = 1'b0;
  endtask

  // Main resets that the bench asserts in mid-test, each of which drops
  // A_BIST_EN on all sixteen SRAMs
  int mid_test_resets = 0;

  task automatic test_mbist();
    logic [31:0] status;
    logic [31:0] gain;
    longint start;
    realtime test_from;
    int operations;
    int edges;
    realtime edge_time;
    realtime main_period;

    check_macros();
    reg_check(MBIST, 32'h0);
    check_pins_idle("after reset");

    // Good SRAMs, then a frame on the memories the test has just written.
    // The first test's span is printed as the power window of a test.
    test_from = $realtime;
    mbist_run("good SRAMs", 16'h0000);
    $display("FIGURE test_from_ns %0d", longint'(test_from));
    $display("FIGURE test_to_ns %0d", longint'($realtime));
    play_case("workload");

    // Start refused with ARM 1 and no frame, and taken once ARM is 0.
    // Settings are written and read while the test runs.
    bring_up();
    activity_mark();
    reg_write(CTRL, 32'h1);
    reg_write(MBIST, MBIST_START);
    reg_check(MBIST, 32'h0);
    idle_cycles(200);
    check_activity("start with ARM 1", 0, 0, 1'b1);
    reg_write(CTRL, 32'h0);
    fork
      mbist_run("after a start refused with ARM 1", 16'h0000);
      begin
        wait_bist_operations(2000);
        reg_read(channel_address(5, GAIN_OFFSET), gain);
        reg_write(channel_address(5, GAIN_OFFSET), 32'h0123);
        reg_check(channel_address(5, GAIN_OFFSET), 32'h0123);
        reg_write(channel_address(5, GAIN_OFFSET), gain);
        reg_check(channel_address(5, GAIN_OFFSET), 32'(CHANNEL_RESET[GAIN_OFFSET]));
        check_inside_test("the setting accesses");
      end
    join

    // Start refused in a frame with ARM 0: the frame is being given up, but
    // its shot still runs
    reg_write(CTRL, 32'h1);
    fork
      quiet_samples(4000, 20);
      begin
        wait (fire_i === 1'b1);
        idle_cycles(30);
        reg_write(CTRL, 32'h0);
        activity_mark();
        reg_write(MBIST, MBIST_START);
        reg_check(MBIST, mbist_result(16'h0000));
      end
    join
    wait_sequencer(32'h7);
    check_activity("start in a frame with ARM 0", 0, 0, 1'b0);
    reg_check(SEQ_STATUS, 32'h0000_0008, 32'hFFFF_FF0F);
    reg_check(MBIST, mbist_result(16'h0000));
    mbist_run("after a start refused in a frame", 16'h0000);

    // Fires during a test are ignored and not counted, with ARM 0 and with
    // ARM 1, and the frame after the test is exact
    bring_up();
    monitor_start(0);
    fork
      mbist_run("with fires", 16'h0000);
      begin
        wait_bist_operations(500);
        quiet_samples(600, 100);
        reg_write(CTRL, 32'h1);
        reg_check(CTRL, 32'h1);
        quiet_samples(600, 50);
        quiet_samples(600, 300);
        reg_write(CTRL, 32'h0);
        check_inside_test("the fires");
      end
    join
    monitor_on = 1'b0;
    reg_check(FIRE_IGNORED, 32'h0);
    reg_check(SHOT_COUNT, 32'h0);
    reg_check(SEQ_STATUS, 32'h0, 32'hFFFF_FF0F);
    play_case("average", 1);

    // A main reset in a test that has already found its fault stops it at
    // once, clears the result and leaves the BIST pins idle
    bring_up();
    sram_bench::plant(sram_bench::FAULT_STUCK, 9, 0, 3, 1'b1);
    activity_mark();
    mbist_start("stuck cell at word 0 of channel 9", start);
    wait_bist_operations(3000);
    reg_check(MBIST, 32'h0200_0005);
    rst_ni = 1'b0;
    mid_test_resets++;
    expect_quiet = 1'b1;
    #1.0;
    check_pins_idle("at the main reset");
    #(RST_MIN_NS - 1.0);
    rst_ni = 1'b1;
    expect_quiet = 1'b0;
    sram_bench::clear_fault();
    check_pins_idle("after the main reset");
    wait_main_ready();
    reg_check(MBIST, 32'h0);
    activity_mark();
    idle_cycles(2000);
    $display("A_BIST_EN dropped by the main reset after an operation on %0d SRAMs", sram_bench::reset_drops);
    check_activity("after a main reset in a test", 0, 0, 1'b1);
    check_pins_idle("2000 cycles after the main reset");
    reg_check(MBIST, 32'h0);
    play_case("average", 1);

    // One fault of each kind, each in another partition. The coupled pair
    // shares a word, and only the checkerboard writes it opposite values.
    // A second start in the transition fault's test must change nothing.
    bring_up();
    sram_bench::plant(sram_bench::FAULT_STUCK, 2, 'h0A5, 13, 1'b1);
    mbist_run("stuck cell in channel 2", 16'h0004);
    check_fault_acted("stuck cell");
    sram_bench::plant(sram_bench::FAULT_TRANSITION, 7, 'h1FF, 31, 1'b1);
    activity_mark();
    mbist_start("transition fault in channel 7", start);
    wait_bist_operations(6000);
    reg_check(MBIST, 32'h0080_0005);
    reg_write(MBIST, MBIST_START);
    mbist_finish("transition fault in channel 7", start, 16'h0080);
    check_fault_acted("transition fault");

    // The fires of a frame right after that test are taken, which they
    // would not be had the second start restarted the test
    sram_bench::clear_fault();
    play_case("average", 1);
    reg_write(CTRL, 32'h0);

    sram_bench::plant(sram_bench::FAULT_ALIAS, 8, 'h040, 0, 1'b0, 'h140);
    mbist_run("aliased words in channel 8", 16'h0100);
    check_fault_acted("aliased words");
    sram_bench::plant(sram_bench::FAULT_COUPLING, 13, 'h123, 4, 1'b1, 'h123, 5);
    mbist_run("coupled cells in channel 13", 16'h2000);
    check_fault_acted("coupled cells");
    sram_bench::clear_fault();
    mbist_run("no fault again", 16'h0000);

    // A main reset at a random point of a test started with ARM 0 and no
    // frame. The test stops, the models count the fall of A_BIST_EN apart,
    // and the frame after the reset is exact.
    bring_up();
    operations = $urandom_range(1, 9000);
    activity_mark();
    mbist_start("reset at a random point", start);
    wait_bist_operations(operations);
    @(negedge clk_adc_o);
    #(real'($urandom_range(0, 3000)) / 1000.0);
    $display("main reset %0d BIST operations into a test", sram_bench::bist_operations(0) - reads_before[0] -
             writes_before[0]);
    check_inside_test("the main reset at a random point");
    rst_ni = 1'b0;
    mid_test_resets++;
    expect_quiet = 1'b1;
    #1.0;
    check_pins_idle("at the main reset at a random point");
    #(RST_MIN_NS - 1.0);
    rst_ni = 1'b1;
    expect_quiet = 1'b0;
    wait_main_ready();
    reg_check(MBIST, 32'h0);
    check_pins_idle("after the main reset at a random point");
    play_case("average", 1);

    // A main reset driven at once on a rising edge of the main clock, a
    // random number of edges after a start's acknowledge. The test after it
    // is cut 100 ps before the edge that closes the cycle after its last
    // operation (cycle 10,247 of the specification's Sequence table), and
    // the test after that must pass.
    bring_up();
    edges = $urandom_range(100, 5100);
    activity_mark();
    reg_write(MBIST, MBIST_START);
    repeat (edges) @(posedge clk_adc_o);
    $display("main reset on the main clock's edge %0d after a start's acknowledge", edges);
    reset_in_test("main reset on a clock edge");
    activity_mark();
    mbist_start("reset after the last operation", start);
    @(posedge clk_adc_o);
    edge_time = $realtime;
    @(posedge clk_adc_o);
    main_period = $realtime - edge_time;
    while (sram_bench::bist_operations(0) - reads_before[0] - writes_before[0] < MBIST_READS + MBIST_WRITES) begin
      @(negedge clk_adc_o);
    end
    if (sram_bench::bist_pins_idle[0]) begin
      fail("reset after the last operation: the BIST pins are already idle in the cycle after the last operation");
    end
    #(clk_rise + main_period - 0.1 - $realtime);
    reset_in_test("main reset after the last operation");
    check_activity("reset after the last operation", MBIST_READS, MBIST_WRITES, 1'b1);
    check_span("reset after the last operation");
    mbist_run("after main resets on a clock edge and after the last operation", 16'h0000);
    play_case("average", 1);
  endtask

  // Asserts the main reset for its minimum length in a test, in which it
  // drops A_BIST_EN after an operation on all sixteen SRAMs, and checks that
  // the models count that apart and that the test has stopped
  task automatic reset_in_test(input string step);
    int drops_before;
    drops_before = sram_bench::reset_drops;
    rst_ni = 1'b0;
    mid_test_resets++;
    expect_quiet = 1'b1;
    #0.05;
    check_pins_idle({"at the ", step});
    #(RST_MIN_NS - 0.05);
    rst_ni = 1'b1;
    expect_quiet = 1'b0;
    wait_main_ready();
    if (sram_bench::reset_drops - drops_before != 16) begin
      fail($sformatf("%s: %0d falls of A_BIST_EN counted as a reset after an operation, expected 16", step,
                     sram_bench::reset_drops - drops_before));
    end
    reg_check(MBIST, 32'h0);
    check_pins_idle({"after the ", step});
  endtask

  function automatic void check_fault_acted(input string what);
    if (sram_bench::fault_actions == 0) begin
      fail($sformatf("%s planted but never acted", what));
    end
  endfunction

  // Watchdog
  initial begin
    realtime limit;
    limit = 4_000_000.0;
    #(limit);
    fail("watchdog: run did not finish in time");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Test selection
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

    // A simulation starts the flops in any state, and an asynchronous reset
    // that is low from the start gives them no edge. Test mode bypasses the
    // reset synchronizers and retiming flops for the first nanosecond, while
    // every clock is still stopped, so the first edge of the resets reaches
    // every flop as a level-sensitive reset would. The power-up runs skip
    // this and keep both resets low from time zero.
    if (power_up_in_reset()) begin
      scan_mode_i = 1'b0;
    end else begin
      scan_mode_i = 1'b1;
      #1.0;
      rst_ni = 1'b0;
      rst_reg_ni = 1'b0;
      #1.0;
      scan_mode_i = 1'b0;
    end
    foreach (channel_beats[c]) channel_beats[c] = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("test %s", test_name);

    if (power_up_in_reset()) begin
      test_power_up();
    end
    if (test_name != "power_up") begin
      bring_up();
    end
    case (test_name)
      "workload": play_case("workload");
      // The gaps case shares this run, since a configuration runs at most twelve
      "average": begin
        play_case("average");
        bring_up();
        play_case("gaps");
      end
      "gaps": play_case("gaps");
      "fire": play_case("fire");
      "limits": play_case("limits");
      "settings": play_case("settings");
      // The fire case also abandons a frame, and shares this run, since
      // a configuration runs at most twelve
      "abandon": begin
        play_case("fire");
        bring_up();
        play_case("abandon");
      end
      "stall": begin
        stall_mode = 1'b1;
        play_case("average");
        bring_up();
        play_case("fire");
      end
      "regs": test_registers();
      "resets": test_resets();
      "reset_min": test_reset_min();
      // The power-up alone, which make runs from many random starts
      "power_up": ;
      "pll": test_pll();
      "stall_count": test_stall_count();
      "mbist": test_mbist();
      default: fail({"unknown test ", test_name});
    endcase

    if (sram_bench::rule_errors != 0) begin
      fail($sformatf("%0d breaches of the A_BIST_EN rule, the first: %s", sram_bench::rule_errors,
                     sram_bench::first_rule_error));
    end
    if (sram_bench::reset_drops != 16 * mid_test_resets) begin
      fail($sformatf("A_BIST_EN dropped by a reset %0d times, for %0d main resets in mid-test on 16 SRAMs",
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
