// Setting register, clocked only when written
module acq_setting_reg #(
  parameter int          WIDTH = 16,
  parameter logic [15:0] RESET = '0
) (
  input  logic             clk_i,
  input  logic             rst_ni,
  input  logic             scan_en_i,
  input  logic             write_i,
  input  logic [WIDTH-1:0] wdata_i,
  output logic [WIDTH-1:0] value_o
);

  logic write_clk;

  // Open during reset, so that these flops also clear on a clock edge when
  // a simulation starts with the reset already low and sees no reset edge
  clock_gate u_gate (
    .clk_i     (clk_i),
    .en_i      (write_i || !rst_ni),
    .test_en_i (scan_en_i),
    .clk_o     (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      value_o <= RESET[WIDTH-1:0];
    end else begin
      value_o <= wdata_i;
    end
  end

endmodule
