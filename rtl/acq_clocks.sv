// Main clock selection and main reset generation
//
// The main clock is the PLL output, or the reference pin through the bypass
// mux in scan mode. The main reset is asserted at once by rst_ni or the PLL
// reset bit, and a few cycles after the PLL loses lock. It is released on clk
// once the synchronized lock has been high for 64 consecutive cycles. The
// lock filter has its own reset and never sees the main reset.
module acq_clocks (
  input  logic pll_ref_i,
  input  logic pll_clk_i,
  input  logic pll_lock_i,
  input  logic pll_rst_bit_i,
  input  logic rst_ni,
  input  logic scan_mode_i,
  output logic clk_o,
  output logic clk_adc_o,
  output logic clk_pulser_o,
  output logic rst_main_no,
  output logic main_ready_o
);

  // Bypass mux
  clock_mux u_clock_mux (
    .clk0_i (pll_clk_i),
    .clk1_i (pll_ref_i),
    .sel_i  (scan_mode_i),
    .clk_o  (clk_o)
  );

  assign clk_adc_o    = clk_o;
  assign clk_pulser_o = clk_o;

  // Lock filter sources
  logic filter_rst_n;
  logic filter_rst_sync_n;

  assign filter_rst_n = rst_ni & (~pll_rst_bit_i | scan_mode_i);

  reset_sync u_filter_reset_sync (
    .clk_i       (clk_o),
    .rst_ni      (filter_rst_n),
    .scan_mode_i (scan_mode_i),
    .rst_no      (filter_rst_sync_n)
  );

  // Lock synchronizer
  logic lock_sync;

  sync_2ff #(.RESET_VALUE(1'b0)) u_lock_sync (
    .clk_i  (clk_o),
    .rst_ni (filter_rst_sync_n),
    .d_i    (pll_lock_i),
    .q_o    (lock_sync)
  );

  // Lock filter
  logic [5:0] lock_count_q;
  logic       locked_q;

  always_ff @(posedge clk_o or negedge filter_rst_sync_n) begin
    if (!filter_rst_sync_n) begin
      lock_count_q <= '0;
      locked_q     <= 1'b0;
    end else if (!lock_sync) begin
      lock_count_q <= '0;
      locked_q     <= 1'b0;
    end else if (!locked_q) begin
      if (lock_count_q == 6'd63) begin
        locked_q <= 1'b1;
      end else begin
        lock_count_q <= lock_count_q + 6'd1;
      end
    end
  end

  // Main reset
  // The lock filter's flop is cleared at once through its reset synchronizer,
  // so it also asserts the reset before the clock runs. Scan mode takes the
  // reset from the pin alone.
  assign main_ready_o = locked_q;
  assign rst_main_no  = scan_mode_i ? rst_ni : locked_q;

endmodule
