// Testbench model of the 512 x 32 SRAM macro, with planted faults and the BIST enable rule
`timescale 1ns/1ps

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  logic [31:0] memory [0:511];
  logic [31:0] read_q;
  int          channel;

  assign A_DOUT = read_q;

  initial begin
    channel = sram_bench::channel_of($sformatf("%m"));
    if (channel < 0) begin
      sram_bench::unplaced++;
    end else begin
      sram_bench::macros[channel]++;
    end
  end

  // Port selection
  // A_BIST_EN picks the BIST port's pins, its clock included, as in the
  // macro's own model
  logic        clock;
  logic        enable;
  logic        write;
  logic        read;
  logic [8:0]  address;
  logic [31:0] data;
  logic [31:0] mask;

  assign clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write   = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read    = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data    = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask    = A_BIST_EN ? A_BIST_BM : A_BM;

  function automatic bit planted();
    return sram_bench::fault_kind != sram_bench::FAULT_NONE && sram_bench::fault_channel == channel;
  endfunction

  // Stores a word, with the planted fault acting on the cells it touches
  task automatic store(input int word, input logic [31:0] value);
    logic [31:0] old;
    old = memory[word];
    memory[word] = value;
    if (!planted()) begin
      return;
    end
    case (sram_bench::fault_kind)
      sram_bench::FAULT_STUCK: begin
        if (word == sram_bench::fault_word) begin
          if (value[sram_bench::fault_bit] !== sram_bench::fault_value) begin
            sram_bench::fault_actions++;
          end
          memory[word][sram_bench::fault_bit] = sram_bench::fault_value;
        end
      end
      sram_bench::FAULT_TRANSITION: begin
        if (word == sram_bench::fault_word && old[sram_bench::fault_bit] === !sram_bench::fault_value &&
            value[sram_bench::fault_bit] === sram_bench::fault_value) begin
          memory[word][sram_bench::fault_bit] = old[sram_bench::fault_bit];
          sram_bench::fault_actions++;
        end
      end
      sram_bench::FAULT_ALIAS: begin
        if (word == sram_bench::fault_word) begin
          memory[sram_bench::fault_other_word] = value;
          sram_bench::fault_actions++;
        end else if (word == sram_bench::fault_other_word) begin
          memory[sram_bench::fault_word] = value;
          sram_bench::fault_actions++;
        end
      end
      sram_bench::FAULT_COUPLING: begin
        if (word == sram_bench::fault_word && old[sram_bench::fault_bit] === 1'b0 &&
            value[sram_bench::fault_bit] === 1'b1) begin
          memory[sram_bench::fault_other_word][sram_bench::fault_other_bit] = sram_bench::fault_value;
          sram_bench::fault_actions++;
        end
      end
      default: ;
    endcase
  endtask

  // A stuck cell reads its value even before the first write to its word
  function automatic logic [31:0] fetch(input int word);
    logic [31:0] value;
    value = memory[word];
    if (planted() && sram_bench::fault_kind == sram_bench::FAULT_STUCK && word == sram_bench::fault_word) begin
      if (value[sram_bench::fault_bit] !== sram_bench::fault_value) begin
        sram_bench::fault_actions++;
      end
      value[sram_bench::fault_bit] = sram_bench::fault_value;
    end
    return value;
  endfunction

  // A write with read set also drives the written word out
  always @(posedge clock) begin
    logic [31:0] word;
    if (enable === 1'b1 && write === 1'b1) begin
      word = (memory[address] & ~mask) | (data & mask);
      store(int'(address), word);
      if (read === 1'b1) begin
        read_q <= fetch(int'(address));
      end
    end else if (enable === 1'b1 && read === 1'b1) begin
      read_q <= fetch(int'(address));
    end
  end

  // BIST enable rule
  // No operation (A_MEN or A_BIST_MEN high) in the cycle before or in the
  // cycle after A_BIST_EN changes, checked on the edges the macro acts on.
  //
  // The rule reads the pins as they stood before the time step of each
  // rising edge of A_CLK, as the macro's input flops take them: a change in
  // the edge's own time step, whether the clock or a reset made it, belongs
  // to the cycle after the edge. The order of processes within a time step
  // then changes nothing.
  //
  // The macro has no reset pin. The main reset clears every flop that drives
  // a BIST pin at once, and the specification allows it next to an
  // operation, at any moment of a test. A fall of A_BIST_EN that leaves every
  // BIST pin low (A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR
  // and A_BIST_DIN) at the next edge is taken as that reset, wherever it
  // falls in the cycle and in whichever cycle of a test. After an operation
  // it is counted apart in sram_bench::reset_drops, and the testbench, which
  // knows its own resets, compares that count with them: the same fall made
  // by the logic without a reset shows there. Any other change of A_BIST_EN
  // next to an operation is a breach here.
  //
  // From a random start the pins may do anything until the reset acts. The
  // rule is judged from the first time the pins have been idle on
  // SETTLE_EDGES edges in a row, which every main reset gives and no start
  // of a test comes close to.
  localparam int SETTLE_EDGES = 8;
  localparam int PINS = 46;

  // The pins that the rule reads: A_MEN, then the BIST pins from A_BIST_EN
  // down
  logic [PINS-1:0] pins;
  logic [PINS-1:0] pins_seen;
  logic [PINS-1:0] pins_before;
  realtime         step_time = -1.0;

  assign pins = {A_MEN, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN};

  // pins_seen follows the pins, and pins_before keeps their value from
  // before the first change in the time step of step_time
  initial begin
    pins_seen = pins;
  end

  always @(pins) begin
    if ($realtime != step_time) begin
      pins_before = pins_seen;
      step_time = $realtime;
    end
    pins_seen = pins;
  end

  // The pins before the current time step
  function automatic logic [PINS-1:0] settled();
    if (step_time < 0.0) begin
      return pins;
    end
    return $realtime == step_time ? pins_before : pins_seen;
  endfunction

  bit      known = 1'b0;
  int      idle_edges = 0;
  logic    mode_was;
  logic    operation_was;
  // Rising edges of A_CLK, the clock of every operation
  longint edges = 0;

  function automatic void breach(input string what);
    string text;
    text = $sformatf("SRAM of channel %0d: %s", channel, what);
    sram_bench::rule_errors++;
    if (sram_bench::first_rule_error == "") begin
      sram_bench::first_rule_error = text;
    end
    $error("%s", text);
  endfunction

  always @(posedge A_CLK) begin
    logic [PINS-1:0] sample;
    logic            mode;
    logic            operation;
    bit              reset_drop;
    sample = settled();
    mode = sample[PINS-2];
    operation = sample[PINS-1] !== 1'b0 || sample[PINS-3] !== 1'b0;
    reset_drop = mode_was === 1'b1 && sample[PINS-2:0] === '0;
    edges++;

    if ($isunknown(sample[PINS-1 -: 3])) begin
      // A four-state run sees unknown pins until the first reset
      if (known) begin
        breach($sformatf("unknown enables (A_MEN %b, A_BIST_EN %b, A_BIST_MEN %b)", sample[PINS-1], mode,
                         sample[PINS-3]));
      end
      idle_edges = 0;
    end else if (!known) begin
      idle_edges = mode === 1'b0 && !operation ? idle_edges + 1 : 0;
      known = idle_edges >= SETTLE_EDGES;
    end else if (mode !== mode_was && (operation || operation_was)) begin
      if (reset_drop && operation) begin
        breach("an operation in the cycle after the main reset dropped A_BIST_EN");
      end else if (reset_drop) begin
        sram_bench::reset_drops++;
      end else begin
        breach($sformatf("A_BIST_EN %b to %b with an operation in the cycle %s", mode_was, mode,
                         operation_was ? "before" : "after"));
      end
    end
    mode_was = mode;
    operation_was = operation;

    // Activity by port
    if (channel >= 0) begin
      if (A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1 && (A_BIST_WEN === 1'b1 || A_BIST_REN === 1'b1)) begin
        if (A_BIST_WEN === 1'b1) begin
          sram_bench::bist_writes[channel]++;
        end else begin
          sram_bench::bist_reads[channel]++;
        end
        if (sram_bench::first_bist_time[channel] < 0.0) begin
          sram_bench::first_bist_time[channel] = $realtime;
          sram_bench::first_bist_edge[channel] = edges;
        end
        sram_bench::last_bist_edge[channel] = edges;
      end
      if (A_BIST_EN === 1'b0 && A_MEN === 1'b1) begin
        sram_bench::function_ops[channel]++;
      end
    end
  end

  always_comb begin
    if (channel >= 0) begin
      sram_bench::bist_pins_idle[channel] = A_BIST_EN === 1'b0 && A_BIST_MEN === 1'b0 && A_BIST_WEN === 1'b0 &&
                                            A_BIST_REN === 1'b0;
    end
  end

endmodule
