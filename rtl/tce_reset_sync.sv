// Reset synchronizer: asserts at once, releases on the second clock edge.
// In test mode the pin drives the reset directly, so scan controls it.
module tce_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  input  logic test_mode,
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

  assign reset_n = test_mode ? reset_n_async : stage[1];

endmodule
