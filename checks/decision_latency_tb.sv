// Interface decision latency of every channel, counted from the west-edge port
`timescale 1ns/1ps

module decision_latency_tb;

  // The specification's limit, in main clock edges, with the top input
  // register's edge counted as edge 1
  localparam int LIMIT_EDGES = 7;
  localparam int WATCH_EDGES = 20;
  localparam int CHANNELS = 16;
  localparam int FRAME_BEATS = 16 * 257;
  localparam logic [11:0] CROSSING = 12'd1000;

  logic [191:0] adc_data_i;
  logic         adc_valid_i;
  logic [63:0]  rec_data_o;
  logic         rec_valid_o;
  logic         rec_last_o;
  logic [3:0]   rec_chan_o;
  logic         rec_ready_i;
  logic         fire_i;
  logic         rst_ni;
  logic         rst_reg_ni;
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

  acq_top dut (.*);

  `include "reg_port.svh"

  // Interface decision registers
  logic [CHANNELS-1:0] decide;

  assign decide[0]  = dut.u_quad0.u_ch0.u_iface.decide_o;
  assign decide[1]  = dut.u_quad0.u_ch1.u_iface.decide_o;
  assign decide[2]  = dut.u_quad0.u_ch2.u_iface.decide_o;
  assign decide[3]  = dut.u_quad0.u_ch3.u_iface.decide_o;
  assign decide[4]  = dut.u_quad1.u_ch0.u_iface.decide_o;
  assign decide[5]  = dut.u_quad1.u_ch1.u_iface.decide_o;
  assign decide[6]  = dut.u_quad1.u_ch2.u_iface.decide_o;
  assign decide[7]  = dut.u_quad1.u_ch3.u_iface.decide_o;
  assign decide[8]  = dut.u_quad2.u_ch0.u_iface.decide_o;
  assign decide[9]  = dut.u_quad2.u_ch1.u_iface.decide_o;
  assign decide[10] = dut.u_quad2.u_ch2.u_iface.decide_o;
  assign decide[11] = dut.u_quad2.u_ch3.u_iface.decide_o;
  assign decide[12] = dut.u_quad3.u_ch0.u_iface.decide_o;
  assign decide[13] = dut.u_quad3.u_ch1.u_iface.decide_o;
  assign decide[14] = dut.u_quad3.u_ch2.u_iface.decide_o;
  assign decide[15] = dut.u_quad3.u_ch3.u_iface.decide_o;

  // Clocks and idle inputs
  initial begin
    pll_ref_i = 1'b0;
    forever #25.0 pll_ref_i = ~pll_ref_i;
  end

  initial begin
    reg_clk_i = 1'b0;
    #7.3;
    forever #20.0 reg_clk_i = ~reg_clk_i;
  end

  int beats;

  always @(posedge clk_adc_o) begin
    if (rec_valid_o === 1'b1 && rec_ready_i === 1'b1) begin
      beats++;
    end
  end

  // One shot with a crossing on every channel
  // The samples enter at the falling edge before edge 1. After the
  // crossing, adc_valid_i drops for gap cycles, which must not delay the
  // decision.
  int failures;
  int worst;

  task automatic shot(input int gap);
    int decided_at [CHANNELS];
    int first_beat;
    first_beat = beats;
    for (int k = 0; k < CHANNELS; k++) begin
      decided_at[k] = 0;
    end

    @(negedge clk_adc_o);
    fire_i = 1'b1;
    @(negedge clk_adc_o);
    fire_i = 1'b0;
    repeat (40) @(negedge clk_adc_o);
    if (decide !== '0) begin
      $display("FAIL  a decision before the crossing (%b)", decide);
      failures++;
    end

    adc_data_i = {CHANNELS{CROSSING}};
    for (int edge_count = 1; edge_count <= WATCH_EDGES; edge_count++) begin
      @(negedge clk_adc_o);
      adc_data_i = '0;
      if (edge_count <= gap) begin
        adc_valid_i = 1'b0;
      end else begin
        adc_valid_i = 1'b1;
      end
      for (int k = 0; k < CHANNELS; k++) begin
        if (decided_at[k] == 0 && decide[k] === 1'b1) begin
          decided_at[k] = edge_count;
        end
      end
    end

    for (int k = 0; k < CHANNELS; k++) begin
      if (decided_at[k] == 0) begin
        $display("FAIL  channel %0d, gap %0d: no decision within %0d edges", k, gap, WATCH_EDGES);
        failures++;
      end else if (decided_at[k] > LIMIT_EDGES) begin
        $display("FAIL  channel %0d, gap %0d: decided at edge %0d (at most %0d)", k, gap, decided_at[k], LIMIT_EDGES);
        failures++;
      end else begin
        $display("PASS  channel %0d, gap %0d: decided at edge %0d (at most %0d)", k, gap, decided_at[k], LIMIT_EDGES);
      end
      worst = decided_at[k] > worst ? decided_at[k] : worst;
    end

    // The frame leaves before the next fire is taken
    fork
      begin
        wait (beats - first_beat == FRAME_BEATS);
      end
      begin
        repeat (20000) @(negedge clk_adc_o);
        $display("FAIL  gap %0d: the frame left %0d of %0d beats", gap, beats - first_beat, FRAME_BEATS);
        failures++;
      end
    join_any
    disable fork;
    repeat (16) @(negedge clk_adc_o);
  endtask

  initial begin
    adc_data_i  = '0;
    adc_valid_i = 1'b0;
    rec_ready_i = 1'b1;
    fire_i      = 1'b0;
    reg_req_i   = 1'b0;
    reg_we_i    = 1'b0;
    reg_addr_i  = '0;
    reg_wdata_i = '0;
    scan_mode_i = 1'b0;
    scan_en_i   = 1'b0;
    scan_in_i   = '0;
    rst_ni      = 1'b0;
    rst_reg_ni  = 1'b0;
    #200.0;
    rst_ni     = 1'b1;
    rst_reg_ni = 1'b1;

    wait_main_ready();
    reg_write(REG_SHOTS, 32'h0);
    reg_write(REG_CTRL, 32'h1);
    @(negedge clk_adc_o);
    adc_valid_i = 1'b1;
    repeat (64) @(negedge clk_adc_o);

    shot(0);
    shot(3);

    if (failures == 0) begin
      $display("RESULT PASS (worst edge %0d of at most %0d)", worst, LIMIT_EDGES);
    end else begin
      $display("RESULT FAIL (%0d items, worst edge %0d of at most %0d)", failures, worst, LIMIT_EDGES);
      $error("decision latency");
    end
    $finish;
  end

endmodule
