// Bilinear ray, stages 6 to 11.
// The four nodes are sorted from their banks by cell parity, then each
// component is interpolated along the column (u from a and b, v from e and f)
// and along the row (r from u and v). Each step is a two-stage multiply-add
// with the left node, shifted up by 16, as addend.
module tce_tri_ray (
  input  logic                    clk,
  input  logic                    advance,

  // stage 5
  input  logic [3:0][62:0]        node,
  input  logic [15:0]             fx,
  input  logic [15:0]             fy,
  input  logic                    cx_odd,
  input  logic                    cy_odd,

  // stage 11, x in [0]
  output logic [2:0][20:0]        ray
);

  logic [62:0]       node_a;
  logic [62:0]       node_b;
  logic [62:0]       node_e;
  logic [62:0]       node_f;

  // stage 6
  logic [2:0][20:0]  a6;
  logic [2:0][20:0]  e6;
  logic [2:0][21:0]  ab6;
  logic [2:0][21:0]  ef6;
  logic [15:0]       fx6;
  logic [15:0]       fy6;

  // stages 7 to 9
  logic [15:0]       fy7;
  logic [15:0]       fy8;
  logic [15:0]       fy9;
  logic [2:0][20:0]  u8;
  logic [2:0][20:0]  v8;
  logic [2:0][20:0]  u9;
  logic [2:0][21:0]  uv9;

  // nodes by position in the cell
  assign node_a = node[{cy_odd, cx_odd}];
  assign node_b = node[{cy_odd, ~cx_odd}];
  assign node_e = node[{~cy_odd, cx_odd}];
  assign node_f = node[{~cy_odd, ~cx_odd}];

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int c = 0; c < 3; c++) begin
        a6[c] <= node_a[62-21*c -: 21];
        e6[c] <= node_e[62-21*c -: 21];
        ab6[c] <= {node_b[62-21*c], node_b[62-21*c -: 21]} - {node_a[62-21*c], node_a[62-21*c -: 21]};
        ef6[c] <= {node_f[62-21*c], node_f[62-21*c -: 21]} - {node_e[62-21*c], node_e[62-21*c -: 21]};
      end
      fx6 <= fx;
      fy6 <= fy;
      fy7 <= fy6;
      fy8 <= fy7;
      fy9 <= fy8;
    end
  end

  for (genvar c = 0; c < 3; c++) begin : gen_component
    // along the column
    tce_mult #(
      .A_WIDTH      (16),
      .B_WIDTH      (22),
      .B_SIGNED     (1'b1),
      .RESULT_WIDTH (37),
      .DROP_BITS    (16)
    ) u_u (
      .clk     (clk),
      .advance (advance),
      .a       (fx6),
      .b       (ab6[c]),
      .addend  ({a6[c], 16'd0}),
      .result  (u8[c])
    );

    tce_mult #(
      .A_WIDTH      (16),
      .B_WIDTH      (22),
      .B_SIGNED     (1'b1),
      .RESULT_WIDTH (37),
      .DROP_BITS    (16)
    ) u_v (
      .clk     (clk),
      .advance (advance),
      .a       (fx6),
      .b       (ef6[c]),
      .addend  ({e6[c], 16'd0}),
      .result  (v8[c])
    );

    always_ff @(posedge clk) begin
      if (advance) begin
        u9[c] <= u8[c];
        uv9[c] <= {v8[c][20], v8[c]} - {u8[c][20], u8[c]};
      end
    end

    // along the row
    tce_mult #(
      .A_WIDTH      (16),
      .B_WIDTH      (22),
      .B_SIGNED     (1'b1),
      .RESULT_WIDTH (37),
      .DROP_BITS    (16)
    ) u_r (
      .clk     (clk),
      .advance (advance),
      .a       (fy9),
      .b       (uv9[c]),
      .addend  ({u9[c], 16'd0}),
      .result  (ray[c])
    );
  end

endmodule
