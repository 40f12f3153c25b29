// The revision field of ID. Synthesis keeps this module as a black box and
// layout gives each bit a tie cell with the opposite tie beside it, so that
// a change made in metal alone can set any bit (design plan, "Spare cells").
// In the RTL the bits are the constant REVISION of the package.
module vperm_revision
  import vperm_pkg::*;
(
  output logic [7:0] revision
);

  assign revision = REVISION;

endmodule
