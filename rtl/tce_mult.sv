// Two-stage multiply-add: the addend plus the sum of the products a[t] b[t], or
// minus it. The operands are cut into slices, the first stage registers every
// slice product, and the second adds them all to the addend modulo
// 2^RESULT_WIDTH, keeping the bits above DROP_BITS. The top slice of a signed
// operand is signed.
module tce_mult #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter bit A_SIGNED = 1'b0,
  parameter bit B_SIGNED = 1'b0,
  parameter int TERMS = 1,
  parameter int RESULT_WIDTH = 32,
  parameter int DROP_BITS = 0,
  parameter bit SUBTRACT = 1'b0
) (
  input  logic                       clk,
  input  logic                       advance,
  input  logic [TERMS*A_WIDTH-1:0]   a,
  input  logic [TERMS*B_WIDTH-1:0]   b,
  input  logic [RESULT_WIDTH-1:0]    addend,
  output logic [RESULT_WIDTH-1:DROP_BITS] result
);

  // A whole 16 x 16 slice misses the slow corner without SLVT cells, so b is
  // cut into 12-bit slices.
  localparam int A_SLICE = 16;
  localparam int B_SLICE = 12;
  localparam int A_SLICES = (A_WIDTH + A_SLICE - 1) / A_SLICE;
  localparam int B_SLICES = (B_WIDTH + B_SLICE - 1) / B_SLICE;
  localparam int PRODUCTS = TERMS * A_SLICES * B_SLICES;

  logic [RESULT_WIDTH-1:0] addend_q;
  logic [RESULT_WIDTH-1:0] term [PRODUCTS];
  logic [RESULT_WIDTH-1:0] sum;

  // slice products
  for (genvar t = 0; t < TERMS; t++) begin : gen_term
    for (genvar i = 0; i < A_SLICES; i++) begin : gen_a
      for (genvar j = 0; j < B_SLICES; j++) begin : gen_b
        localparam int A_BITS = (i == A_SLICES - 1) ? A_WIDTH - A_SLICE * i : A_SLICE;
        localparam int B_BITS = (j == B_SLICES - 1) ? B_WIDTH - B_SLICE * j : B_SLICE;
        localparam bit A_TOP_SIGNED = (i == A_SLICES - 1) && A_SIGNED;
        localparam bit B_TOP_SIGNED = (j == B_SLICES - 1) && B_SIGNED;
        localparam bit P_SIGNED = A_TOP_SIGNED || B_TOP_SIGNED;
        localparam int P_BITS = A_BITS + B_BITS;
        localparam int SHIFT = A_SLICE * i + B_SLICE * j;
        localparam int KEEP = (RESULT_WIDTH - SHIFT < P_BITS) ? RESULT_WIDTH - SHIFT : P_BITS;

        if (SHIFT < RESULT_WIDTH) begin : gen_used
          logic [A_BITS-1:0] a_slice;
          logic [B_BITS-1:0] b_slice;
          logic signed [A_BITS:0] a_operand;
          logic signed [B_BITS:0] b_operand;
          logic [KEEP-1:0] product;

          assign a_slice = a[t*A_WIDTH+A_SLICE*i +: A_BITS];
          assign b_slice = b[t*B_WIDTH+B_SLICE*j +: B_BITS];
          assign a_operand = {A_TOP_SIGNED ? a_slice[A_BITS-1] : 1'b0, a_slice};
          assign b_operand = {B_TOP_SIGNED ? b_slice[B_BITS-1] : 1'b0, b_slice};

          always_ff @(posedge clk) begin
            if (advance) begin
              product <= KEEP'(a_operand * b_operand);
            end
          end

          if (KEEP + SHIFT < RESULT_WIDTH) begin : gen_extend
            localparam int EXTEND = RESULT_WIDTH - KEEP - SHIFT;
            logic extension;

            assign extension = P_SIGNED ? product[KEEP-1] : 1'b0;

            if (SHIFT > 0) begin : gen_shift
              assign term[(t*A_SLICES+i)*B_SLICES+j] = {{EXTEND{extension}}, product, {SHIFT{1'b0}}};
            end else begin : gen_plain
              assign term[(t*A_SLICES+i)*B_SLICES+j] = {{EXTEND{extension}}, product};
            end
          end else if (SHIFT > 0) begin : gen_shift_only
            assign term[(t*A_SLICES+i)*B_SLICES+j] = {product, {SHIFT{1'b0}}};
          end else begin : gen_whole
            assign term[(t*A_SLICES+i)*B_SLICES+j] = product;
          end
        end else begin : gen_unused
          assign term[(t*A_SLICES+i)*B_SLICES+j] = '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      addend_q <= addend;
    end
  end

  // sum of slices
  always_comb begin
    sum = addend_q;
    for (int k = 0; k < PRODUCTS; k++) begin
      if (SUBTRACT) begin
        sum = sum - term[k];
      end else begin
        sum = sum + term[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      result <= sum[RESULT_WIDTH-1:DROP_BITS];
    end
  end

endmodule
