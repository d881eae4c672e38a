// Simulation model of the kit macro fakeram_256x64, with its pin names.
// A write replaces the word, unlike the kit's model, which ORs it in.
// Read data appears after the clock edge of a read and holds until the
// next read. A write or an idle cycle leaves it unchanged.
module fakeram_256x64 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  logic [63:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
