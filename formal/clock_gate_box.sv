// Formal box of the kit's clock gate. The macro boxes ignore their clock,
// so the gated clock is left free.
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  assign GCLK = $anyseq;

endmodule
