// Register port: reg_clk front end, request/acknowledge crossing, PLL control
//
// The reg_clk side holds each request and serves it locally (ID, PLL_CTRL,
// STATUS, REVISION) or passes it to clk with a four-phase request/acknowledge pair. The
// clk side copies the held request, runs it in the register bank and raises
// its acknowledge once the read data holding register is loaded. Each request
// carries a one-bit tag and is acknowledged on that tag's line, so that an
// acknowledge left over from a request cut short by a reset is never taken
// for the next one. A withdrawn access is followed to its end without an
// acknowledge, and a port reset that cuts a request keeps the holding
// registers still until the clk side can no longer copy them.
module acq_regport (
  // Register clock side
  input  logic        reg_clk_i,
  input  logic        rst_reg_ni,
  input  logic        rst_ni,
  input  logic        scan_mode_i,
  input  logic        scan_en_i,
  input  logic        reg_req_i,
  input  logic        reg_we_i,
  input  logic [9:0]  reg_addr_i,
  input  logic [31:0] reg_wdata_i,
  output logic        reg_ack_o,
  output logic [31:0] reg_rdata_o,

  // PLL control and status
  input  logic        pll_lock_i,
  output logic        pll_rst_bit_o,
  output logic [1:0]  pll_divr_o,
  output logic [6:0]  pll_divf_o,
  output logic [1:0]  pll_divq_o,

  // Main clock side
  input  logic        clk_i,
  input  logic        rst_main_ni,
  output logic        acc_start_o,
  output logic [9:0]  acc_addr_o,
  output logic        acc_we_o,
  output logic [31:0] acc_wdata_o,
  input  logic        acc_done_i,
  input  logic [31:0] acc_rdata_i
);

  localparam logic [31:0] ID_VALUE   = 32'h4143_5131;
  localparam logic [1:0]  DIVR_RESET = 2'd0;
  localparam logic [6:0]  DIVF_RESET = 7'd5;
  localparam logic [1:0]  DIVQ_RESET = 2'd0;

  // reg_clk side

  // Port reset, synchronized for assertion and release
  logic port_rst_sync_n;
  logic port_rst_n;

  sync_2ff #(.RESET_VALUE(1'b0)) u_port_reset_sync (
    .clk_i  (reg_clk_i),
    .rst_ni (1'b1),
    .d_i    (rst_reg_ni),
    .q_o    (port_rst_sync_n)
  );

  assign port_rst_n = scan_mode_i ? rst_reg_ni : port_rst_sync_n;

  // PLL control reset
  logic control_rst_n;

  reset_sync u_control_reset_sync (
    .clk_i       (reg_clk_i),
    .rst_ni      (rst_ni),
    .scan_mode_i (scan_mode_i),
    .rst_no      (control_rst_n)
  );

  // Acknowledge synchronizers, one for each tag
  logic [1:0] ack_line_q;
  logic [1:0] ack_sync;

  for (genvar tag = 0; tag < 2; tag++) begin : g_ack_sync
    sync_2ff #(.RESET_VALUE(1'b0)) u_ack_sync (
      .clk_i  (reg_clk_i),
      .rst_ni (1'b1),
      .d_i    (ack_line_q[tag]),
      .q_o    (ack_sync[tag])
    );
  end

  // Request state
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_LOCAL,
    PORT_REMOTE,
    PORT_HOLD
  } port_state_e;

  port_state_e port_state_q;
  logic        req_q;
  logic        tag_q;
  logic        ack_q;
  logic        dropped_q;
  logic        withdraw;
  logic [2:0]  settle_q;
  logic        accept;
  logic        local_done;
  logic        remote_done;
  logic        addr_local;

  logic [9:0]  hold_addr_q;
  logic        hold_we_q;
  logic [31:0] hold_wdata_q;

  assign addr_local  = (reg_addr_i[9:4] == 6'd0);
  assign accept      = port_rst_n && (port_state_q == PORT_IDLE) && reg_req_i && (ack_sync == 2'b00) &&
                       (settle_q == 3'd0);
  assign local_done  = port_rst_n && (port_state_q == PORT_LOCAL) && control_rst_n;
  assign remote_done = port_rst_n && (port_state_q == PORT_REMOTE) && ack_sync[tag_q];

  // A controller that lowers reg_req_i before the acknowledge withdraws the
  // access. The access still runs to its end, with no acknowledge, and the
  // next request waits in reg_req_i until then.
  assign withdraw = dropped_q || !reg_req_i;

  always_ff @(posedge reg_clk_i) begin
    if (!port_rst_n) begin
      port_state_q <= PORT_IDLE;
      req_q        <= 1'b0;
      ack_q        <= 1'b0;
      dropped_q    <= 1'b0;
    end else begin
      case (port_state_q)
        PORT_IDLE: begin
          dropped_q <= 1'b0;
          if (accept) begin
            if (addr_local) begin
              port_state_q <= PORT_LOCAL;
            end else begin
              port_state_q <= PORT_REMOTE;
              req_q        <= 1'b1;
            end
          end
        end
        PORT_LOCAL: begin
          dropped_q <= withdraw;
          if (local_done) begin
            port_state_q <= withdraw ? PORT_IDLE : PORT_HOLD;
            ack_q        <= !withdraw;
          end
        end
        PORT_REMOTE: begin
          dropped_q <= withdraw;
          // Drop the request as soon as the acknowledge is in, so that a
          // main reset after this point finds no request to run again.
          if (remote_done) begin
            port_state_q <= withdraw ? PORT_IDLE : PORT_HOLD;
            req_q        <= 1'b0;
            ack_q        <= !withdraw;
          end
        end
        PORT_HOLD: begin
          if (!reg_req_i) begin
            port_state_q <= PORT_IDLE;
            ack_q        <= 1'b0;
          end
        end
        default: begin
          port_state_q <= PORT_IDLE;
        end
      endcase
    end
  end

  // The tag keeps its value through a port reset, because a request cut by
  // that reset may still be acknowledged later on its old tag.
  always_ff @(posedge reg_clk_i or negedge control_rst_n) begin
    if (!control_rst_n) begin
      tag_q <= 1'b0;
    end else if (accept && !addr_local) begin
      tag_q <= ~tag_q;
    end
  end

  // Settling after a cut request
  // The clk side can copy the holding registers up to two of its edges after
  // req_q falls. When a port reset drops req_q before the acknowledge, they
  // load again at the eighth reg_clk edge after at the earliest, 320 ns at
  // 25 MHz, which covers two periods of the slowest main clock (10 MHz) with
  // a reg_clk period either side to spare.
  always_ff @(posedge reg_clk_i or negedge control_rst_n) begin
    if (!control_rst_n) begin
      settle_q <= 3'd0;
    end else if (!port_rst_n && req_q) begin
      settle_q <= 3'd7;
    end else if (settle_q != 3'd0) begin
      settle_q <= settle_q - 3'd1;
    end
  end

  assign reg_ack_o = ack_q;

  // Holding registers
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk_i     (reg_clk_i),
    .en_i      (accept),
    .test_en_i (scan_en_i),
    .clk_o     (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_addr_q  <= reg_addr_i;
    hold_we_q    <= reg_we_i;
    hold_wdata_q <= reg_wdata_i;
  end

  // PLL control register
  logic       pll_rst_q;
  logic [1:0] divr_q;
  logic [6:0] divf_q;
  logic [1:0] divq_q;
  logic       pll_ctrl_write;

  assign pll_ctrl_write = local_done && hold_we_q && (hold_addr_q[3:0] == 4'h1);

  always_ff @(posedge reg_clk_i or negedge control_rst_n) begin
    if (!control_rst_n) begin
      pll_rst_q <= 1'b0;
    end else if (pll_ctrl_write) begin
      pll_rst_q <= hold_wdata_q[0];
    end
  end

  // Dividers reset on the clock, after the PLL is already held in reset
  always_ff @(posedge reg_clk_i) begin
    if (!control_rst_n) begin
      divr_q <= DIVR_RESET;
      divf_q <= DIVF_RESET;
      divq_q <= DIVQ_RESET;
    end else if (pll_ctrl_write && pll_rst_q && hold_wdata_q[0]) begin
      divr_q <= hold_wdata_q[2:1];
      divf_q <= hold_wdata_q[9:3];
      divq_q <= hold_wdata_q[11:10];
    end
  end

  assign pll_rst_bit_o = pll_rst_q;
  assign pll_divr_o    = divr_q;
  assign pll_divf_o    = divf_q;
  assign pll_divq_o    = divq_q;

  // Status synchronizers
  logic lock_status;
  logic main_reset_status;

  sync_2ff #(.RESET_VALUE(1'b0)) u_lock_status_sync (
    .clk_i  (reg_clk_i),
    .rst_ni (control_rst_n),
    .d_i    (pll_lock_i),
    .q_o    (lock_status)
  );

  sync_2ff #(.RESET_VALUE(1'b1)) u_main_reset_status_sync (
    .clk_i  (reg_clk_i),
    .rst_ni (control_rst_n),
    .d_i    (~rst_main_ni),
    .q_o    (main_reset_status)
  );

  // Base and metal revision
  localparam logic [7:0] BASE_REVISION = 8'h01;

  logic [7:0] revision;

  metal_revision u_revision (
    .revision_o (revision)
  );

  // Local read data
  logic [31:0] local_rdata;

  always_comb begin
    case (hold_addr_q[3:0])
      4'h0:    local_rdata = ID_VALUE;
      4'h1:    local_rdata = {20'd0, divq_q, divf_q, divr_q, pll_rst_q};
      4'h2:    local_rdata = {30'd0, main_reset_status, lock_status};
      4'h3:    local_rdata = {16'd0, BASE_REVISION, revision};
      default: local_rdata = 32'd0;
    endcase
  end

  // Read data register
  logic [31:0] rdata_hold_q;
  logic [31:0] reg_rdata_q;
  logic        rdata_clk;

  clock_gate u_rdata_gate (
    .clk_i     (reg_clk_i),
    .en_i      (local_done || remote_done),
    .test_en_i (scan_en_i),
    .clk_o     (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata_q <= local_done ? local_rdata : rdata_hold_q;
  end

  assign reg_rdata_o = reg_rdata_q;

  // clk side

  logic req_sync;

  sync_2ff #(.RESET_VALUE(1'b0)) u_req_sync (
    .clk_i  (clk_i),
    .rst_ni (rst_main_ni),
    .d_i    (req_q),
    .q_o    (req_sync)
  );

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_BUSY,
    ACCESS_RAISE,
    ACCESS_ACK
  } access_state_e;

  access_state_e access_state_q;
  logic          capture;
  logic          access_done;
  logic          start_q;

  assign capture     = (access_state_q == ACCESS_IDLE) && req_sync;
  assign access_done = (access_state_q == ACCESS_BUSY) && acc_done_i;

  // Request copy; the reg_clk holding registers are stable while req_sync is high
  logic [9:0]  access_addr_q;
  logic        access_we_q;
  logic [31:0] access_wdata_q;
  logic        access_tag_q;
  logic        capture_clk;

  clock_gate u_capture_gate (
    .clk_i     (clk_i),
    .en_i      (capture),
    .test_en_i (scan_en_i),
    .clk_o     (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_addr_q  <= hold_addr_q;
    access_we_q    <= hold_we_q;
    access_wdata_q <= hold_wdata_q;
    access_tag_q   <= tag_q;
  end

  // A port reset withdraws the request while the access may still be
  // running. Keep note of the drop, so that the access ends without an
  // acknowledge even if the next request is already up when it finishes.
  logic withdrawn_q;

  always_ff @(posedge clk_i or negedge rst_main_ni) begin
    if (!rst_main_ni) begin
      access_state_q <= ACCESS_IDLE;
      start_q        <= 1'b0;
      ack_line_q     <= 2'b00;
      withdrawn_q    <= 1'b0;
    end else begin
      start_q <= capture;
      if (capture) begin
        withdrawn_q <= 1'b0;
      end else if (!req_sync) begin
        withdrawn_q <= 1'b1;
      end
      case (access_state_q)
        ACCESS_IDLE: begin
          if (req_sync) begin
            access_state_q <= ACCESS_BUSY;
          end
        end
        ACCESS_BUSY: begin
          if (acc_done_i) begin
            access_state_q <= ACCESS_RAISE;
          end
        end
        ACCESS_RAISE: begin
          if (withdrawn_q || !req_sync) begin
            access_state_q <= ACCESS_IDLE;
          end else begin
            access_state_q           <= ACCESS_ACK;
            ack_line_q[access_tag_q] <= 1'b1;
          end
        end
        ACCESS_ACK: begin
          if (!req_sync || withdrawn_q) begin
            access_state_q <= ACCESS_IDLE;
            ack_line_q     <= 2'b00;
          end
        end
        default: begin
          access_state_q <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Read data holding register, loaded a cycle before the acknowledge rises
  logic hold_rdata_clk;

  clock_gate u_rdata_hold_gate (
    .clk_i     (clk_i),
    .en_i      (access_done),
    .test_en_i (scan_en_i),
    .clk_o     (hold_rdata_clk)
  );

  always_ff @(posedge hold_rdata_clk) begin
    rdata_hold_q <= acc_rdata_i;
  end

  assign acc_start_o = start_q;
  assign acc_addr_o  = access_addr_q;
  assign acc_we_o    = access_we_q;
  assign acc_wdata_o = access_wdata_q;

  // Handshake rules
  assert property (@(posedge reg_clk_i) disable iff (!port_rst_n)
    ((port_state_q == PORT_IDLE) || (port_state_q == PORT_HOLD)) && !ack_q |=> !ack_q);
  assert property (@(posedge reg_clk_i) disable iff (!port_rst_n)
    !ack_q && !(local_done || remote_done) |=> !ack_q);
  assert property (@(posedge reg_clk_i) disable iff (!port_rst_n)
    accept |-> !req_q);
  assert property (@(posedge clk_i) disable iff (!rst_main_ni)
    ack_line_q != 2'b11);
  assert property (@(posedge clk_i) disable iff (!rst_main_ni)
    (access_state_q != ACCESS_BUSY) |-> !acc_done_i);

endmodule
