// Switching activity of one level of the design for the power estimate
`timescale 1ns/1ps

module power_dump;

  // The level's nets name no pins, so the dump goes one level down into
  // the cells, whose ports are the layout's pins. The models' inner nets
  // come along and match nothing.
  string file_name;

  initial begin
    if (!$value$plusargs("power_vcd=%s", file_name)) begin
      file_name = "activity.vcd";
    end
    $dumpfile(file_name);
    $dumpvars(2, `POWER_SCOPE);
  end

endmodule
