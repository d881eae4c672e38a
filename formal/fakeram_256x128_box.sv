// Formal box of the kit macro: no storage, read data free in every cycle.
// Read by read_verilog, as read_slang would tie the free data to x.
module fakeram_256x128 (
  input  wire          clk,
  input  wire          ce_in,
  input  wire          we_in,
  input  wire [7:0]    addr_in,
  input  wire [127:0]  wd_in,
  output wire [127:0]  rd_out
);

  assign rd_out = $anyseq;

endmodule
