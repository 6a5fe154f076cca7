// Testbench state shared with the SRAM macro model: planted faults and pin activity
`ifndef SRAM_BENCH_SV
`define SRAM_BENCH_SV

package sram_bench;

  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK,       // cell (word, bit) always holds value
    FAULT_TRANSITION,  // cell (word, bit) never makes the transition to value
    FAULT_ALIAS,       // words word and other_word are one: a write to either writes both
    FAULT_COUPLING     // a rise of cell (word, bit) sets cell (other_word, other_bit) to value
  } fault_kind_t;

  localparam int CHANNELS = 16;

  // Planted fault, in the SRAM of fault_channel alone
  fault_kind_t fault_kind = FAULT_NONE;
  int          fault_channel = -1;
  int          fault_word = 0;
  int          fault_bit = 0;
  bit          fault_value = 1'b0;
  int          fault_other_word = 0;
  int          fault_other_bit = 0;
  int          fault_actions = 0;

  // Macros found by channel, from each model's instance path
  int macros [CHANNELS] = '{default: 0};
  int unplaced = 0;

  // Pin activity by channel, counted on the macro's clock
  longint bist_reads [CHANNELS] = '{default: 0};
  longint bist_writes [CHANNELS] = '{default: 0};
  longint function_ops [CHANNELS] = '{default: 0};
  realtime first_bist_time [CHANNELS] = '{default: -1.0};
  longint  first_bist_edge [CHANNELS] = '{default: 0};
  longint  last_bist_edge [CHANNELS] = '{default: 0};
  bit     bist_pins_idle [CHANNELS] = '{default: 1'b0};

  // Falls of A_BIST_EN after an operation that leave every BIST pin low, as
  // the main reset does in mid-test, which the specification allows; counted
  // apart from the breaches for the testbench to compare with its own resets
  int reset_drops = 0;

  // Breaches of the rule on A_BIST_EN
  int    rule_errors = 0;
  string first_rule_error = "";

  // Channel of a macro from its path: partition u_quadN (0 in a partition's
  // own testbench) and channel u_chN inside it
  function automatic int channel_of(input string path);
    int quad;
    int channel;
    quad = 0;
    channel = -1;
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_quad" && path[i + 6] >= "0" && path[i + 6] <= "3") begin
        quad = int'(path[i + 6] - "0");
      end
    end
    for (int i = 0; i + 4 < path.len(); i++) begin
      if (path.substr(i, i + 3) == "u_ch" && path[i + 4] >= "0" && path[i + 4] <= "3") begin
        channel = int'(path[i + 4] - "0");
      end
    end
    return channel < 0 ? -1 : 4 * quad + channel;
  endfunction

  function automatic void plant(input fault_kind_t kind, input int channel, input int word, input int bit_index,
                                input bit value, input int other_word = 0, input int other_bit = 0);
    fault_kind = kind;
    fault_channel = channel;
    fault_word = word;
    fault_bit = bit_index;
    fault_value = value;
    fault_other_word = other_word;
    fault_other_bit = other_bit;
    fault_actions = 0;
  endfunction

  function automatic void clear_fault();
    fault_kind = FAULT_NONE;
    fault_channel = -1;
  endfunction

  // Forgets the clock edges of earlier BIST operations
  function automatic void restart_times();
    for (int c = 0; c < CHANNELS; c++) begin
      first_bist_time[c] = -1.0;
      first_bist_edge[c] = 0;
      last_bist_edge[c] = 0;
    end
  endfunction

  function automatic longint bist_operations(input int channel);
    return bist_reads[channel] + bist_writes[channel];
  endfunction

endpackage

`endif
