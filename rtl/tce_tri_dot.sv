// Dot product of plane normal and ray and its normalization, stages 12 to 16.
// The three products are summed in one multiply-add. The magnitude, floored at
// 512, is normalized to m in [2^23, 2^24) and the reciprocal seed is looked up
// from its top bits. The shift k - 9 is kept for the scale.
module tce_tri_dot (
  input  logic              clk,
  input  logic              advance,

  // stage 11, x in [0]
  input  logic [2:0][20:0]  ray,
  input  logic [2:0][18:0]  normal,

  // stage 16
  output logic [23:0]       m,
  output logic [14:0]       s0,
  output logic [4:0]        shift,
  output logic              negative
);

  logic [40:0] dot13;

  logic [39:0] magnitude14;
  logic        negative14;

  logic [4:0]  leading;
  logic [39:0] clamped15;
  logic [4:0]  shift15;
  logic        negative15;

  logic [23:0] m_next;

  // seed table, floor(2^22 / (129 + 2 i))
  function automatic logic [64*15-1:0] seed_table();
    logic [64*15-1:0] table_bits;
    for (int i = 0; i < 64; i++) begin
      table_bits[i*15 +: 15] = 15'((32'd1 << 22) / (32'd129 + 32'(2 * i)));
    end
    return table_bits;
  endfunction

  localparam logic [64*15-1:0] SEEDS = seed_table();

  // n . r
  tce_mult #(
    .A_WIDTH      (19),
    .B_WIDTH      (21),
    .A_SIGNED     (1'b1),
    .B_SIGNED     (1'b1),
    .TERMS        (3),
    .RESULT_WIDTH (41)
  ) u_dot (
    .clk     (clk),
    .advance (advance),
    .a       (normal),
    .b       (ray),
    .addend  (41'd0),
    .result  (dot13)
  );

  // magnitude
  always_ff @(posedge clk) begin
    if (advance) begin
      magnitude14 <= dot13[40] ? 40'(-dot13) : dot13[39:0];
      negative14 <= dot13[40];
    end
  end

  // leading one at or above bit 9
  always_comb begin
    leading = 5'd0;
    for (int i = 0; i < 31; i++) begin
      if (magnitude14[9+i]) begin
        leading = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      clamped15 <= (magnitude14[39:9] == 31'd0) ? 40'd512 : magnitude14;
      shift15 <= leading;
      negative15 <= negative14;
    end
  end

  // normalization and seed
  assign m_next = 24'({clamped15, 14'd0} >> shift15);

  always_ff @(posedge clk) begin
    if (advance) begin
      m <= m_next;
      s0 <= SEEDS[m_next[22:17]*15 +: 15];
      shift <= shift15;
      negative <= negative15;
    end
  end

endmodule
