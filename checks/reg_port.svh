// Register port accesses for the own checks' benches

localparam logic [9:0] REG_ID     = 10'h000;
localparam logic [9:0] REG_STATUS = 10'h002;
localparam logic [9:0] REG_CTRL   = 10'h010;
localparam logic [9:0] REG_SHOTS  = 10'h011;

// One four-phase access, driven on the falling edge of reg_clk_i
task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                          output logic [31:0] rdata);
  int waited = 0;
  @(negedge reg_clk_i);
  reg_req_i   = 1'b1;
  reg_we_i    = write;
  reg_addr_i  = address;
  reg_wdata_i = data;
  do begin
    @(negedge reg_clk_i);
    waited++;
  end while (reg_ack_o !== 1'b1 && waited < 4000);
  if (reg_ack_o !== 1'b1) begin
    $display("FAIL  register %03h not acknowledged after %0d reg_clk cycles", address, waited);
    $fatal(1, "register port stuck");
  end
  rdata = reg_rdata_o;
  reg_req_i = 1'b0;
  while (reg_ack_o !== 1'b0) begin
    @(negedge reg_clk_i);
  end
endtask

task automatic reg_write(input logic [9:0] address, input logic [31:0] data);
  logic [31:0] rdata;
  reg_access(1'b1, address, data, rdata);
endtask

task automatic reg_read(input logic [9:0] address, output logic [31:0] rdata);
  reg_access(1'b0, address, 32'h0, rdata);
endtask

// STATUS reads lock in bit 0 and the main reset in bit 1
task automatic wait_main_ready();
  logic [31:0] status;
  for (int poll = 0; poll < 1000; poll++) begin
    reg_read(REG_STATUS, status);
    if (status[1:0] == 2'b01) begin
      return;
    end
  end
  $display("FAIL  main reset still asserted after 1000 STATUS reads (STATUS %08h)", status);
  $fatal(1, "main reset not released");
endtask
