// Scale of the ray to the plane, stages 25 to 30.
// g = w s2 >> 16 scales each ray component, the product is shifted down by
// k - 9, negated for a negative dot product and clamped to 32 bits. The range
// test is made on the shifted value before negation, in parallel with it.
module tce_tri_scale (
  input  logic              clk,
  input  logic              advance,

  // stage 24
  input  logic [20:0]       w,
  input  logic [23:0]       s2,
  // stage 26, x in [0]
  input  logic [2:0][20:0]  ray,
  // stage 28
  input  logic [4:0]        shift,
  input  logic              negative,

  // from the stage 30 registers
  output logic [2:0][31:0]  coordinate
);

  logic [28:0]      g;
  logic             negative29;

  // g = w s2 >> 16
  tce_mult #(
    .A_WIDTH      (21),
    .B_WIDTH      (24),
    .A_SIGNED     (1'b1),
    .RESULT_WIDTH (45),
    .DROP_BITS    (16)
  ) u_g (
    .clk     (clk),
    .advance (advance),
    .a       (w),
    .b       (s2),
    .addend  (45'd0),
    .result  (g)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      negative29 <= negative;
    end
  end

  for (genvar c = 0; c < 3; c++) begin : gen_component
    logic signed [49:0] product28;
    logic signed [49:0] shifted29;
    logic        [18:0] high;
    logic               fits;
    logic               minimum;
    logic               one_past_maximum;
    logic        [31:0] value30;
    logic               saturate30;
    logic               saturate_high30;

    // g c
    tce_mult #(
      .A_WIDTH      (21),
      .B_WIDTH      (29),
      .A_SIGNED     (1'b1),
      .B_SIGNED     (1'b1),
      .RESULT_WIDTH (50)
    ) u_q (
      .clk     (clk),
      .advance (advance),
      .a       (ray[c]),
      .b       (g),
      .addend  (50'd0),
      .result  (product28)
    );

    // shift by k - 9
    always_ff @(posedge clk) begin
      if (advance) begin
        shifted29 <= product28 >>> shift;
      end
    end

    // sign and 32-bit range
    assign high = shifted29[49:31];
    assign fits = (high == '0) | (high == '1);
    assign minimum = (high == '1) & (shifted29[30:0] == '0);
    assign one_past_maximum = (shifted29[49:31] == 19'd1) & (shifted29[30:0] == '0);

    always_ff @(posedge clk) begin
      if (advance) begin
        if (negative29) begin
          value30 <= ~shifted29[31:0] + 32'd1;
          saturate30 <= ~((fits & ~minimum) | one_past_maximum);
          saturate_high30 <= shifted29[49];
        end else begin
          value30 <= shifted29[31:0];
          saturate30 <= ~fits;
          saturate_high30 <= ~shifted29[49];
        end
      end
    end

    always_comb begin
      if (saturate30) begin
        coordinate[c] = saturate_high30 ? 32'h7fff_ffff : 32'h8000_0000;
      end else begin
        coordinate[c] = value30;
      end
    end
  end

endmodule
