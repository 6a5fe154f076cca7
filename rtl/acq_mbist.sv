// Memory self-test controller of one partition.
// A start runs March C- over the four SRAMs in parallel, first on a solid
// background and then on a checkerboard, one operation a cycle. The command
// register drives the channel stages, which register it again at the BIST
// pins. Entry and exit take two cycles each, so that no operation and no
// functional access falls next to a change of A_BIST_EN.
module acq_mbist (
  input  logic       clk_i,
  input  logic       rst_ni,
  input  logic       scan_en_i,
  input  logic       start_i,
  output logic       running_o,
  output logic       done_o,
  output logic       active_o,
  output logic       select_o,
  output logic       valid_o,
  output logic       write_o,
  output logic [8:0] address_o,
  output logic       checker_o,
  output logic       polarity_o
);

  typedef enum logic [2:0] {
    MBIST_IDLE,
    MBIST_GUARD,
    MBIST_SELECT,
    MBIST_MARCH,
    MBIST_DRAIN,
    MBIST_DESELECT
  } mbist_state_e;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  mbist_state_e state_q;
  mbist_state_e state_d;
  logic         running_q;
  logic         done_q;
  logic [2:0]   element_q;
  logic [2:0]   element_d;
  logic         second_q;
  logic         second_d;
  logic [8:0]   address_q;
  logic [8:0]   address_d;
  logic         checker_q;
  logic         checker_d;
  logic         active_q;
  logic         select_q;
  logic         valid_q;
  logic         write_q;
  logic         polarity_q;
  logic         start;

  assign start = start_i && !running_q;

  // Clock only while a test runs
  logic mbist_clk;

  clock_gate u_mbist_gate (
    .clk_i     (clk_i),
    .en_i      (start || running_q || !rst_ni),
    .test_en_i (scan_en_i),
    .clk_o     (mbist_clk)
  );

  // March order
  // Elements 1 to 4 read and then write each address; elements 3 and 4 run
  // downwards. Element 5 of the checkerboard background ends the march.
  logic double;
  logic down;
  logic address_last;
  logic element_last;

  assign double       = (element_q != 3'd0) && (element_q != LAST_ELEMENT);
  assign down         = (element_q == 3'd3) || (element_q == 3'd4);
  assign address_last = down ? (address_q == 9'd0) : (address_q == 9'd511);
  assign element_last = (element_q == LAST_ELEMENT) && checker_q;

  always_comb begin
    state_d   = state_q;
    element_d = element_q;
    second_d  = second_q;
    address_d = address_q;
    checker_d = checker_q;
    case (state_q)
      MBIST_IDLE: begin
        if (start) begin
          state_d   = MBIST_GUARD;
          element_d = 3'd0;
          second_d  = 1'b0;
          address_d = 9'd0;
          checker_d = 1'b0;
        end
      end
      MBIST_GUARD: begin
        state_d = MBIST_SELECT;
      end
      MBIST_SELECT: begin
        state_d = MBIST_MARCH;
      end
      MBIST_MARCH: begin
        if (double && !second_q) begin
          second_d = 1'b1;
        end else if (!address_last) begin
          second_d  = 1'b0;
          address_d = down ? address_q - 9'd1 : address_q + 9'd1;
        end else if (element_last) begin
          state_d = MBIST_DRAIN;
        end else begin
          second_d = 1'b0;
          if (element_q == LAST_ELEMENT) begin
            element_d = 3'd0;
            checker_d = 1'b1;
          end else begin
            element_d = element_q + 3'd1;
          end
          address_d = (element_q == 3'd2) || (element_q == 3'd3) ? 9'd511 : 9'd0;
        end
      end
      MBIST_DRAIN: begin
        state_d = MBIST_DESELECT;
      end
      default: begin
        state_d = MBIST_IDLE;
      end
    endcase
  end

  // Operation of the next command
  // Element 0 writes 0, element 5 reads 0. Elements 1 and 3 read 0 and
  // write 1, elements 2 and 4 read 1 and write 0.
  logic write_d;
  logic polarity_d;

  always_comb begin
    if (element_d == 3'd0) begin
      write_d    = 1'b1;
      polarity_d = 1'b0;
    end else if (element_d == LAST_ELEMENT) begin
      write_d    = 1'b0;
      polarity_d = 1'b0;
    end else begin
      write_d    = second_d;
      polarity_d = second_d ^ !element_d[0];
    end
  end

  // Sequence and command registers
  always_ff @(posedge mbist_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      state_q    <= MBIST_IDLE;
      element_q  <= 3'd0;
      second_q   <= 1'b0;
      address_q  <= 9'd0;
      checker_q  <= 1'b0;
      active_q   <= 1'b0;
      select_q   <= 1'b0;
      valid_q    <= 1'b0;
      write_q    <= 1'b0;
      polarity_q <= 1'b0;
    end else begin
      state_q    <= state_d;
      element_q  <= element_d;
      second_q   <= second_d;
      address_q  <= address_d;
      checker_q  <= checker_d;
      active_q   <= state_d != MBIST_IDLE;
      select_q   <= (state_d == MBIST_SELECT) || (state_d == MBIST_MARCH) || (state_d == MBIST_DRAIN);
      valid_q    <= state_d == MBIST_MARCH;
      write_q    <= write_d;
      polarity_q <= polarity_d;
    end
  end

  assign active_o   = active_q;
  assign select_o   = select_q;
  assign valid_o    = valid_q;
  assign write_o    = write_q;
  assign address_o  = address_q;
  assign checker_o  = checker_q;
  assign polarity_o = polarity_q;

  // Status
  // Done follows the return to idle by one cycle, in which the stages
  // compare the last read word.
  always_ff @(posedge mbist_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      running_q <= 1'b0;
      done_q    <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
      done_q    <= 1'b0;
    end else if (running_q && state_q == MBIST_IDLE) begin
      running_q <= 1'b0;
      done_q    <= 1'b1;
    end
  end

  assign running_o = running_q;
  assign done_o    = done_q;

  // Operations only between the select changes
  operation_selected: assert property (@(posedge clk_i) disable iff (!rst_ni)
    valid_q |-> select_q && $past(select_q));
  select_after_guard: assert property (@(posedge clk_i) disable iff (!rst_ni)
    $rose(select_q) |-> $past(active_q) && !$past(valid_q));

endmodule
