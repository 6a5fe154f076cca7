// Known-answer netlist for the pattern generator: two chained flops and
// a few gates, each fault class present at least once
module atpg_case (clk_i, rst_ni, scan_mode_i, scan_en_i, scan_in_i, a_i, b_i, c_i, y_o, scan_out_o);
  input clk_i;
  input rst_ni;
  input scan_mode_i;
  input scan_en_i;
  input [0:0] scan_in_i;
  input a_i;
  input b_i;
  input c_i;
  output y_o;
  output [0:0] scan_out_o;

  wire n_and;
  wire n_or;
  wire q0;
  wire n_high;
  wire n_nand;
  wire q1;
  wire n_dangle;

  // a | (a & b) is a, so the AND's output stuck at 0 is redundant
  sg13g2_and2_1 u_and (.A(a_i), .B(b_i), .X(n_and));
  sg13g2_or2_1 u_or (.A(a_i), .B(n_and), .X(n_or));
  sg13g2_sdfrbpq_1 r0 (.CLK(clk_i), .D(n_or), .RESET_B(rst_ni), .SCD(scan_in_i[0]), .SCE(scan_en_i), .Q(q0));

  // Tied input
  sg13g2_tiehi u_high (.L_HI(n_high));
  sg13g2_nand2_1 u_nand (.A(q0), .B(n_high), .Y(n_nand));
  sg13g2_sdfrbpq_1 r1 (.CLK(clk_i), .D(n_nand), .RESET_B(rst_ni), .SCD(q0), .SCE(scan_en_i), .Q(q1));

  // Scan mode selects the flop, which blocks c_i
  sg13g2_mux2_1 u_mux (.A0(c_i), .A1(q1), .S(scan_mode_i), .X(y_o));
  sg13g2_buf_1 u_scan_out (.A(q1), .X(scan_out_o[0]));

  // Unused
  sg13g2_inv_1 u_unused (.A(a_i), .Y(n_dangle));
endmodule
