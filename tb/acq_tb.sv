// Self-checking testbench of acq_top
`timescale 1ns/1ps

module acq_tb;

  // Register map
  localparam logic [9:0] ID           = 10'h000;
  localparam logic [9:0] PLL_CTRL     = 10'h001;
  localparam logic [9:0] STATUS       = 10'h002;
  localparam logic [9:0] CTRL         = 10'h010;
  localparam logic [9:0] SHOTS        = 10'h011;
  localparam logic [9:0] SEQ_STATUS   = 10'h012;
  localparam logic [9:0] FIRE_IGNORED = 10'h013;
  localparam logic [9:0] SHOT_COUNT   = 10'h014;

  localparam logic [31:0] ID_VALUE       = 32'h4143_5131;
  localparam logic [31:0] PLL_CTRL_RESET = 32'h0000_0028;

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

  // Design ports
  logic [191:0] adc_data_i;
  logic         adc_valid_i;
  logic [63:0]  rec_data_o;
  logic         rec_valid_o;
  logic         rec_last_o;
  logic [3:0]   rec_chan_o;
  logic         rec_ready_i;
  logic         fire_i;
  // Start high so that the first reset has an edge, whatever the start state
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
  bit      port_busy = 1'b0;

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
      #20.0;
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
      reg_check(10'(a), 32'h0);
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
  endtask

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
    // every flop as a level-sensitive reset would.
    scan_mode_i = 1'b1;
    #1.0;
    rst_ni = 1'b0;
    rst_reg_ni = 1'b0;
    #1.0;
    scan_mode_i = 1'b0;
    foreach (channel_beats[c]) channel_beats[c] = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("test %s", test_name);

    bring_up();
    case (test_name)
      "workload": play_case("workload");
      "average": play_case("average");
      "gaps": play_case("gaps");
      "fire": play_case("fire");
      "limits": play_case("limits");
      "settings": play_case("settings");
      "stall": begin
        stall_mode = 1'b1;
        play_case("average");
        bring_up();
        play_case("fire");
      end
      "regs": test_registers();
      "resets": test_resets();
      "reset_min": test_reset_min();
      "pll": test_pll();
      default: fail({"unknown test ", test_name});
    endcase

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
