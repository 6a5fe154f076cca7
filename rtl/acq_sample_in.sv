// West-edge input registers, one valid flop for each partition
module acq_sample_in (
  input  logic         clk_i,
  input  logic         rst_ni,
  input  logic [191:0] adc_data_i,
  input  logic         adc_valid_i,
  output logic [191:0] smp_data_o,
  output logic [3:0]   smp_valid_o
);

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      smp_data_o  <= '0;
      smp_valid_o <= '0;
    end else begin
      smp_data_o  <= adc_data_i;
      smp_valid_o <= {4{adc_valid_i}};
    end
  end

endmodule
