// Metal revision field from pairs of tie cells
module metal_revision (
  output logic [7:0] revision_o
);

  // Each bit has a tie-high and a tie-low side by side, and a metal-only
  // change moves the bit's join from one cell of its pair to the other. Both
  // cells carry keep, because synthesis would otherwise remove the partner
  // that drives nothing. A new base joins every bit to its tie-low.
  for (genvar index = 0; index < 8; index++) begin : g_bit
    logic high;
    logic low;

    (* keep *)
    sg13g2_tiehi u_high (
      .L_HI (high)
    );

    (* keep *)
    sg13g2_tielo u_low (
      .L_LO (low)
    );

    assign revision_o[index] = low;
  end

endmodule
