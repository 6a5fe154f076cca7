// Testbench of acq_regport alone: cut and withdrawn accesses
`timescale 1ns/1ps

module acq_regport_tb;

  localparam realtime REG_PERIOD     = 40.0;
  localparam realtime SLOW_PERIOD    = 100.0;
  localparam realtime FAST_PERIOD    = 25.0 / 3.0;
  localparam realtime RST_REG_MIN_NS = 160.0;
  localparam int      DONE_LATENCY   = 3;

  // The main side's copy registers need their inputs settled for one period
  // of the fastest main clock (120 MHz) before the edge that loads them
  localparam realtime COPY_SETUP_NS  = 8.333;

  localparam realtime PHASE_STEP_NS  = 0.5;
  localparam int      PHASES         = 200;

  // Design ports
  logic        reg_clk_i;
  logic        rst_reg_ni;
  logic        rst_ni;
  logic        reg_req_i;
  logic        reg_we_i;
  logic [9:0]  reg_addr_i;
  logic [31:0] reg_wdata_i;
  logic        reg_ack_o;
  logic [31:0] reg_rdata_o;
  logic        pll_rst_bit_o;
  logic [1:0]  pll_divr_o;
  logic [6:0]  pll_divf_o;
  logic [1:0]  pll_divq_o;
  logic        clk_i;
  logic        rst_main_ni;
  logic        acc_start_o;
  logic [9:0]  acc_addr_o;
  logic        acc_we_o;
  logic [31:0] acc_wdata_o;
  logic        acc_done_i;
  logic [31:0] acc_rdata_i;

  acq_regport dut (
    .reg_clk_i     (reg_clk_i),
    .rst_reg_ni    (rst_reg_ni),
    .rst_ni        (rst_ni),
    .scan_mode_i   (1'b0),
    .scan_en_i     (1'b0),
    .reg_req_i     (reg_req_i),
    .reg_we_i      (reg_we_i),
    .reg_addr_i    (reg_addr_i),
    .reg_wdata_i   (reg_wdata_i),
    .reg_ack_o     (reg_ack_o),
    .reg_rdata_o   (reg_rdata_o),
    .pll_lock_i    (1'b1),
    .pll_rst_bit_o (pll_rst_bit_o),
    .pll_divr_o    (pll_divr_o),
    .pll_divf_o    (pll_divf_o),
    .pll_divq_o    (pll_divq_o),
    .clk_i         (clk_i),
    .rst_main_ni   (rst_main_ni),
    .acc_start_o   (acc_start_o),
    .acc_addr_o    (acc_addr_o),
    .acc_we_o      (acc_we_o),
    .acc_wdata_o   (acc_wdata_o),
    .acc_done_i    (acc_done_i),
    .acc_rdata_i   (acc_rdata_i)
  );

  int errors = 0;

  function automatic void fail(input string reason);
    errors++;
    $display("BENCH FAIL %s (%0.3f ns)", reason, $realtime);
    $error("%s", reason);
  endfunction

  // Clocks
  // Both stop low between cases and start again with the main clock
  // main_delay after the register clock, which sets their phase.
  bit      clocks_on = 1'b0;
  realtime main_period = SLOW_PERIOD;
  realtime reg_start = 0.0;
  realtime main_start = 0.0;

  initial begin
    reg_clk_i = 1'b0;
    forever begin
      wait (clocks_on);
      #(reg_start - $realtime);
      while (clocks_on) begin
        reg_clk_i = 1'b1;
        #(REG_PERIOD / 2.0);
        reg_clk_i = 1'b0;
        #(REG_PERIOD / 2.0);
      end
    end
  end

  initial begin
    clk_i = 1'b0;
    forever begin
      wait (clocks_on);
      #(main_start - $realtime);
      while (clocks_on) begin
        clk_i = 1'b1;
        #(main_period / 2.0);
        clk_i = 1'b0;
        #(main_period / 2.0);
      end
    end
  end

  // The main side must first see the last request fall
  task automatic start_clocks(input realtime main_delay);
    if (clocks_on) begin
      repeat (8) @(posedge clk_i);
    end
    clocks_on = 1'b0;
    #(2.0 * SLOW_PERIOD);
    reg_start = $realtime + 10.0;
    main_start = reg_start + main_delay;
    clocks_on = 1'b1;
  endtask

  // Register bank with a fixed latency
  logic [31:0] bank [0:1023];
  logic [DONE_LATENCY-1:0] done_pipe;
  int          bank_writes = 0;
  logic [9:0]  write_address [0:15];
  logic [31:0] write_data [0:15];

  always @(posedge clk_i or negedge rst_main_ni) begin
    if (!rst_main_ni) begin
      done_pipe <= '0;
    end else begin
      done_pipe <= {done_pipe[DONE_LATENCY-2:0], acc_start_o};
      if (acc_start_o && acc_we_o) begin
        bank[acc_addr_o] <= acc_wdata_o;
        if (bank_writes < 16) begin
          write_address[bank_writes] = acc_addr_o;
          write_data[bank_writes] = acc_wdata_o;
        end
        bank_writes++;
      end
    end
  end

  assign acc_done_i  = done_pipe[DONE_LATENCY-1];
  assign acc_rdata_i = bank[acc_addr_o];

  // Holding registers against the main side's copy
  // The copy edge is the one at which acc_start_o rises, because start_q
  // and the copy registers load together. A change in the same time step
  // counts as a change before the edge.
  string   case_name = "bring-up";
  realtime hold_change = -1.0e9;
  int      copies = 0;
  bit      watch_holding = 1'b0;

  always @(dut.hold_addr_q or dut.hold_we_q or dut.hold_wdata_q or dut.tag_q) begin
    hold_change = $realtime;
  end

  always @(posedge clk_i) begin
    logic    start_before;
    realtime edge_time;
    start_before = acc_start_o;
    edge_time = $realtime;
    #0.001;
    if (watch_holding && start_before === 1'b0 && acc_start_o === 1'b1) begin
      copies++;
      if (hold_change >= edge_time - COPY_SETUP_NS) begin
        fail($sformatf("%s: holding registers changed %0.3f ns before the copy edge at %0.3f ns",
                       case_name, edge_time - hold_change, edge_time));
      end
    end
  end

  // Register port accesses
  task automatic wait_ack(input string step, output bit acked);
    acked = 1'b0;
    for (int n = 0; n < 200 && !acked; n++) begin
      @(negedge reg_clk_i);
      acked = reg_ack_o === 1'b1;
    end
    if (!acked) begin
      fail({step, ": no acknowledge within 200 register clock cycles"});
    end
  endtask

  task automatic port_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                             output logic [31:0] rdata);
    bit acked;
    @(negedge reg_clk_i);
    reg_req_i = 1'b1;
    reg_we_i = write;
    reg_addr_i = address;
    reg_wdata_i = data;
    wait_ack($sformatf("%s of %03h", write ? "write" : "read", address), acked);
    rdata = reg_rdata_o;
    reg_req_i = 1'b0;
    while (acked && reg_ack_o !== 1'b0) begin
      @(negedge reg_clk_i);
    end
  endtask

  // Write W1 accepted at E0; rst_reg_ni falls 1 ns later for its minimum
  // length, and the controller raises W2 at once
  task automatic cut_write(input realtime phase, input logic [9:0] first_address, input logic [31:0] first_data,
                           input logic [9:0] second_address, input logic [31:0] second_data);
    logic [31:0] first_old;
    string step;
    bit acked;
    step = $sformatf("phase %0.1f ns", phase);
    case_name = step;
    first_old = bank[first_address];
    bank_writes = 0;
    start_clocks(phase);

    @(posedge reg_clk_i);
    @(negedge reg_clk_i);
    reg_req_i = 1'b1;
    reg_we_i = 1'b1;
    reg_addr_i = first_address;
    reg_wdata_i = first_data;
    @(posedge reg_clk_i);
    #1.0;
    if (dut.req_q !== 1'b1) begin
      fail({step, ": W1 not accepted at E0"});
    end
    rst_reg_ni = 1'b0;
    reg_addr_i = second_address;
    reg_wdata_i = second_data;
    #(RST_REG_MIN_NS);
    rst_reg_ni = 1'b1;

    wait_ack({step, ": W2"}, acked);
    reg_req_i = 1'b0;
    while (acked && reg_ack_o !== 1'b0) begin
      @(negedge reg_clk_i);
    end
    repeat (8) @(posedge clk_i);

    // End to end: W1 whole or not at all, W2 done
    for (int n = 0; n < bank_writes && n < 16; n++) begin
      if (!(write_address[n] == first_address && write_data[n] == first_data) &&
          !(write_address[n] == second_address && write_data[n] == second_data)) begin
        fail($sformatf("%s: mixed write of %08h to %03h", step, write_data[n], write_address[n]));
      end
    end
    if (bank[first_address] !== first_old && bank[first_address] !== first_data) begin
      fail($sformatf("%s: W1's register %03h reads %08h", step, first_address, bank[first_address]));
    end
    if (bank[second_address] !== second_data) begin
      fail($sformatf("%s: W2's register %03h reads %08h, not %08h", step, second_address, bank[second_address],
                     second_data));
    end
  endtask

  // Withdrawn accesses
  // A request that is high for edges register clock edges and low at the
  // next one, followed at once by another access of one of four kinds
  localparam logic [31:0] ID_VALUE       = 32'h4143_5131;
  localparam logic [9:0]  WITHDRAW_READ  = 10'h101;
  localparam logic [9:0]  WITHDRAW_WRITE = 10'h132;
  localparam logic [9:0]  FOLLOW_MAIN    = 10'h192;
  localparam logic [9:0]  FOLLOW_LOCAL   = 10'h00E;

  task automatic withdrawn_case(input string step, input bit local_side, input bit write, input int edges,
                                input logic [1:0] follow, output bit acked);
    logic [9:0]  address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [9:0]  follow_address;
    logic [31:0] follow_value;
    logic [31:0] rdata;

    address = local_side ? (write ? 10'h00F : 10'h003) : (write ? WITHDRAW_WRITE : WITHDRAW_READ);
    old_value = bank[WITHDRAW_WRITE];
    new_value = ~old_value;
    follow_address = follow[1] ? (follow[0] ? FOLLOW_LOCAL : 10'h000) : FOLLOW_MAIN;
    follow_value = 32'h0F00_0000 | 32'(edges);
    bank_writes = 0;
    case_name = step;

    // The acknowledge lines of the last access fall first
    repeat (4 + int'(main_period / 10.0)) @(negedge reg_clk_i);
    reg_req_i = 1'b1;
    reg_we_i = write;
    reg_addr_i = address;
    reg_wdata_i = new_value;
    acked = 1'b0;
    for (int n = 0; n < edges && !acked; n++) begin
      @(negedge reg_clk_i);
      acked = reg_ack_o === 1'b1;
    end
    reg_req_i = 1'b0;
    if (acked) begin
      while (reg_ack_o !== 1'b0) begin
        @(negedge reg_clk_i);
      end
      repeat (8) @(posedge clk_i);
      if (write && !local_side && bank[WITHDRAW_WRITE] !== new_value) begin
        fail({step, ": acknowledged write not done"});
      end
      return;
    end
    @(posedge reg_clk_i);
    #1.0;
    if (reg_ack_o !== 1'b0) begin
      fail({step, ": withdrawn access acknowledged"});
    end

    port_access(follow[0], follow_address, follow_value, rdata);
    repeat (8) @(posedge clk_i);
    if (!follow[0] && rdata !== (follow[1] ? ID_VALUE : bank[FOLLOW_MAIN])) begin
      fail($sformatf("%s: %03h reads %08h", step, follow_address, rdata));
    end
    if (follow == 2'b01 && bank[FOLLOW_MAIN] !== follow_value) begin
      fail($sformatf("%s: %03h holds %08h after the write of %08h", step, FOLLOW_MAIN, bank[FOLLOW_MAIN],
                     follow_value));
    end
    if (bank[WITHDRAW_WRITE] !== old_value && bank[WITHDRAW_WRITE] !== new_value) begin
      fail($sformatf("%s: %03h holds %08h", step, WITHDRAW_WRITE, bank[WITHDRAW_WRITE]));
    end
    for (int n = 0; n < bank_writes && n < 16; n++) begin
      if (!(write_address[n] == WITHDRAW_WRITE && write_data[n] == new_value) &&
          !(write_address[n] == FOLLOW_MAIN && write_data[n] == follow_value)) begin
        fail($sformatf("%s: mixed write of %08h to %03h", step, write_data[n], write_address[n]));
      end
    end
  endtask

  task automatic withdrawal_sweep(input realtime period);
    string step;
    bit acked;
    int count;
    count = 0;
    main_period = period;
    start_clocks(0.0);
    for (int local_side = 0; local_side < 2; local_side++) begin
      for (int write = 0; write < 2; write++) begin
        for (int follow = 0; follow < 4; follow++) begin
          acked = 1'b0;
          for (int edges = 1; !acked && edges <= 100; edges++) begin
            step = $sformatf("main clock %0.3f ns, %s %s withdrawn after %0d edges, then %s %s", period,
                             local_side ? "register-clock" : "main-clock", write ? "write" : "read", edges,
                             follow[1] ? "register-clock" : "main-clock", follow[0] ? "write" : "read");
            withdrawn_case(step, local_side, write, edges, 2'(follow), acked);
            count++;
          end
          if (!acked) begin
            fail({step, ": never acknowledged while held"});
          end
        end
      end
    end
    $display("withdrawal sweep, main clock %0.3f ns: %0d cases", period, count);
  endtask

  initial begin
    logic [31:0] rdata;
    int main_copies;

    foreach (bank[a]) bank[a] = 32'(a);
    reg_req_i = 1'b0;
    reg_we_i = 1'b0;
    reg_addr_i = '0;
    reg_wdata_i = '0;
    rst_ni = 1'b0;
    rst_reg_ni = 1'b0;
    rst_main_ni = 1'b0;
    start_clocks(3.0);
    #400.0;
    rst_ni = 1'b1;
    rst_reg_ni = 1'b1;
    #300.0;
    rst_main_ni = 1'b1;
    watch_holding = 1'b1;

    // The bench itself: a write and its read back
    port_access(1'b1, 10'h155, 32'h1234_5678, rdata);
    port_access(1'b0, 10'h155, 32'h0, rdata);
    if (rdata !== 32'h1234_5678) begin
      fail($sformatf("read back of 155 gives %08h", rdata));
    end

    // Phase sweep
    main_copies = copies;
    for (int n = 0; n < PHASES; n++) begin
      cut_write(real'(n) * PHASE_STEP_NS, 10'h130 + 10'(n % 4), 32'hA5A5_0000 | 32'(n),
                10'h290 + 10'(n % 8), 32'h5A5A_0000 | 32'(n));
    end
    if (copies - main_copies < PHASES) begin
      fail($sformatf("only %0d copies in %0d cases", copies - main_copies, PHASES));
    end

    $display("%0d phases, %0d copy edges checked", PHASES, copies);

    withdrawal_sweep(SLOW_PERIOD);
    withdrawal_sweep(FAST_PERIOD);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(5.0e6);
    fail("watchdog: the bench did not end");
    $finish;
  end

endmodule
