// The kit's latch clock gate as a plain model for the proof
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic open_q;

  always_latch begin
    if (!CLK) begin
      open_q <= GATE || SCE;
    end
  end

  assign GCLK = CLK && open_q;

endmodule
