// Reset synchronizer: asserts at once, releases on the second clock edge.
// There is no test bypass: the tester holds the reset pins high while
// shifting, so the synchronized reset stays released, and the raw pin
// reaches nothing but these two flops.
module tce_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge reset_n_async) begin
    if (!reset_n_async) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign reset_n = stage[1];

endmodule
