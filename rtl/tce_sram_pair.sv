// 2048x78 store from two 2048x39 macros on one address
module tce_sram_pair (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [10:0] address,
  input  logic [77:0] write_data,
  output logic [77:0] read_data
);

  fakeram7_2048x39 u_ram_hi (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[77:39]),
    .rd_out  (read_data[77:39])
  );

  fakeram7_2048x39 u_ram_lo (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[38:0]),
    .rd_out  (read_data[38:0])
  );

endmodule
