// Reciprocal of m by two Newton-Raphson steps, stages 17 to 24.
// For every m in [2^23, 2^24), e1 lies within 2^31 of 2^38 and e2 in
// [2^47, 2^47 + 2^33), so we form only the low 32 and 33 bits of m s0 and m s1.
// Then e1 >> 14 is 2^24 + d1 and e2 >> 22 is 2^25 + d2, and the second
// multiply of each step takes the small part d1 or d2. s1 and s2 come out
// exactly as the specification's.
module tce_tri_recip (
  input  logic        clk,
  input  logic        advance,

  // stage 16
  input  logic [23:0] m,
  input  logic [14:0] s0,

  // stage 24
  output logic [23:0] s2
);

  logic [17:0] d1;
  logic [14:0] s0_18;
  logic [23:0] s1;
  logic [23:0] m_20;
  logic [10:0] d2;
  logic [23:0] s1_22;

  // d1 = (2^38 - m s0) >> 14 - 2^24
  tce_mult #(
    .A_WIDTH      (15),
    .B_WIDTH      (24),
    .RESULT_WIDTH (32),
    .DROP_BITS    (14),
    .SUBTRACT     (1'b1)
  ) u_e1 (
    .clk     (clk),
    .advance (advance),
    .a       (s0),
    .b       (m),
    .addend  (32'd0),
    .result  (d1)
  );

  tce_tri_delay #(
    .WIDTH (15),
    .DEPTH (2)
  ) u_s0_delay (
    .clk     (clk),
    .advance (advance),
    .d       (s0),
    .q       (s0_18)
  );

  // s1 = s0 (2^24 + d1) >> 15
  tce_mult #(
    .A_WIDTH      (15),
    .B_WIDTH      (18),
    .B_SIGNED     (1'b1),
    .RESULT_WIDTH (39),
    .DROP_BITS    (15)
  ) u_s1 (
    .clk     (clk),
    .advance (advance),
    .a       (s0_18),
    .b       (d1),
    .addend  ({s0_18, 24'd0}),
    .result  (s1)
  );

  tce_tri_delay #(
    .WIDTH (24),
    .DEPTH (4)
  ) u_m_delay (
    .clk     (clk),
    .advance (advance),
    .d       (m),
    .q       (m_20)
  );

  // d2 = (2^48 - m s1) >> 22 - 2^25
  tce_mult #(
    .A_WIDTH      (24),
    .B_WIDTH      (24),
    .RESULT_WIDTH (33),
    .DROP_BITS    (22),
    .SUBTRACT     (1'b1)
  ) u_e2 (
    .clk     (clk),
    .advance (advance),
    .a       (s1),
    .b       (m_20),
    .addend  (33'd0),
    .result  (d2)
  );

  tce_tri_delay #(
    .WIDTH (24),
    .DEPTH (2)
  ) u_s1_delay (
    .clk     (clk),
    .advance (advance),
    .d       (s1),
    .q       (s1_22)
  );

  // s2 = s1 (2^25 + d2) >> 25
  tce_mult #(
    .A_WIDTH      (11),
    .B_WIDTH      (24),
    .RESULT_WIDTH (49),
    .DROP_BITS    (25)
  ) u_s2 (
    .clk     (clk),
    .advance (advance),
    .a       (d2),
    .b       (s1_22),
    .addend  ({s1_22, 25'd0}),
    .result  (s2)
  );

endmodule
