// Clock and input timing around the channel
module first_rule_top (
  input        rst_in,
  input [11:0] smp_data_in,
  input        smp_valid_in,
  input        mark_in,
  input        first_in,
  input        track_in,
  input [3:0]  dc_shift_in,
  input [11:0] gain_in,
  input [10:0] thresh_in,
  input [11:0] win_start_in,
  input [11:0] win_width_in,
  input [11:0] rec_start_in,
  input        read_en_in,
  input [8:0]  read_addr_in
);

  reg clk;

  always @($global_clock) begin
    clk <= !clk;
  end

  // Inputs change on the falling edge
  reg        rst_n;
  reg [11:0] smp_data;
  reg        smp_valid;
  reg        mark;
  reg        first;
  reg        track;
  reg [3:0]  dc_shift;
  reg [11:0] gain;
  reg [10:0] thresh;
  reg [11:0] win_start;
  reg [11:0] win_width;
  reg [11:0] rec_start;
  reg        read_en;
  reg [8:0]  read_addr;

  always @(negedge clk) begin
    rst_n     <= rst_in;
    smp_data  <= smp_data_in;
    smp_valid <= smp_valid_in;
    mark      <= mark_in;
    first     <= first_in;
    track     <= track_in;
    dc_shift  <= dc_shift_in;
    gain      <= gain_in;
    thresh    <= thresh_in;
    win_start <= win_start_in;
    win_width <= win_width_in;
    rec_start <= rec_start_in;
    read_en   <= read_en_in;
    read_addr <= read_addr_in;
  end

  wire protocol_ok;
  wire rule_held_ok;
  wire line_count_ok;
  wire one_record_ok;
  wire idle_between_ok;
  wire flag_after_mark;
  wire pair_written;

  first_rule u_rule (
    .clk_i             (clk),
    .rst_ni            (rst_n),
    .smp_data_i        (smp_data),
    .smp_valid_i       (smp_valid),
    .mark_i            (mark),
    .first_i           (first),
    .track_i           (track),
    .dc_shift_i        (dc_shift),
    .gain_i            (gain),
    .thresh_i          (thresh),
    .win_start_i       (win_start),
    .win_width_i       (win_width),
    .rec_start_i       (rec_start),
    .read_en_i         (read_en),
    .read_addr_i       (read_addr),
    .protocol_o        (protocol_ok),
    .rule_held_o       (rule_held_ok),
    .line_count_o      (line_count_ok),
    .one_record_o      (one_record_ok),
    .idle_between_o    (idle_between_ok),
    .flag_after_mark_o (flag_after_mark),
    .pair_written_o    (pair_written)
  );

  initial assume (!rst_n);

  // The protocol is judged in the low phase, on the inputs that the next
  // rising edge takes, because after that edge the state has already moved.
  always @* begin
    if (!clk) begin
      shot_protocol: assume (protocol_ok);
    end
    first_between_records: assert (rule_held_ok);
    line_count: assert (line_count_ok);
    one_record: assert (one_record_ok);
    idle_between: assert (idle_between_ok);
  end

  // Reached in the cover run
  always @* begin
    flag_changed_after_mark: cover (rst_n && flag_after_mark);
    record_pair_written: cover (rst_n && pair_written);
  end

endmodule
