// One ridge detector lane. The first stage tests the pixel against its
// threshold and both neighbours and forms the curvature d = 2P - L - R and
// |n| = |R - L|. The offset floor((64|n| + d) / 2d) then comes from a
// restoring division with one quotient bit per stage, six stages in all,
// so a new pixel can enter every cycle.
module tce_ridge (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        candidate,
  input  logic [11:0] left,
  input  logic [11:0] center,
  input  logic [11:0] right,
  input  logic [15:0] state,

  output logic        peak,
  output logic        negative,
  output logic [5:0]  magnitude,
  output logic [8:0]  code
);

  localparam int STEPS = 6;

  // peak test
  logic [6:0]  threshold;
  logic        is_peak;
  logic [12:0] curvature;
  logic [12:0] rise;
  logic [11:0] fall;
  logic        falling;

  assign threshold = state[15:9];
  assign is_peak = candidate && threshold != '0 && center > {threshold, 5'b0} &&
                   center > left && center >= right;
  assign curvature = {center, 1'b0} - 13'(left) - 13'(right);

  // both differences side by side, so the sign only selects
  assign rise = {1'b0, right} - {1'b0, left};
  assign fall = left - right;
  assign falling = rise[12];

  logic        test_peak_q;
  logic        test_negative_q;
  logic [12:0] test_curvature_q;
  logic [11:0] test_distance_q;
  logic [8:0]  test_code_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_peak_q <= 1'b0;
    end else begin
      test_peak_q <= is_peak;
    end
  end

  always_ff @(posedge clk) begin
    if (is_peak) begin
      test_negative_q <= falling;
      test_curvature_q <= curvature;
      test_distance_q <= falling ? fall : rise[11:0];
      test_code_q <= state[8:0];
    end
  end

  // The dividend 64|n| + d has d[5:0] as its low bits, so the division
  // starts from |n| + d / 64 and takes in one bit of d per step.
  logic [STEPS:0]         step_peak_q;
  logic [STEPS:0]         step_negative_q;
  logic [STEPS:0][8:0]    step_code_q;
  logic [STEPS-1:0][12:0] step_curvature_q;
  logic [STEPS-1:0][13:0] step_remainder_q;
  logic [STEPS:1][5:0]    step_quotient_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_peak_q[0] <= 1'b0;
    end else begin
      step_peak_q[0] <= test_peak_q;
    end
  end

  always_ff @(posedge clk) begin
    if (test_peak_q) begin
      step_negative_q[0] <= test_negative_q;
      step_code_q[0] <= test_code_q;
      step_curvature_q[0] <= test_curvature_q;
      step_remainder_q[0] <= 14'(test_distance_q) + 14'(test_curvature_q[12:6]);
    end
  end

  for (genvar s = 1; s <= STEPS; s++) begin : gen_step
    logic [14:0] trial;
    logic [14:0] divisor;
    logic        fits;
    logic [5:0]  quotient;

    assign trial = {step_remainder_q[s-1], step_curvature_q[s-1][STEPS-s]};
    assign divisor = {1'b0, step_curvature_q[s-1], 1'b0};

    if (s == 1) begin : gen_first
      assign quotient = {5'b0, fits};
    end else begin : gen_next
      assign quotient = {step_quotient_q[s-1][4:0], fits};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        step_peak_q[s] <= 1'b0;
      end else begin
        step_peak_q[s] <= step_peak_q[s-1];
      end
    end

    always_ff @(posedge clk) begin
      if (step_peak_q[s-1]) begin
        step_negative_q[s] <= step_negative_q[s-1];
        step_code_q[s] <= step_code_q[s-1];
        step_quotient_q[s] <= quotient;
      end
    end

    if (s < STEPS) begin : gen_carry
      logic [15:0] difference;

      assign difference = {1'b0, trial} - {1'b0, divisor};
      assign fits = !difference[15];

      always_ff @(posedge clk) begin
        if (step_peak_q[s-1]) begin
          step_curvature_q[s] <= step_curvature_q[s-1];
          step_remainder_q[s] <= 14'(fits ? difference[14:0] : trial);
        end
      end
    end else begin : gen_last
      assign fits = trial >= divisor;
    end
  end

  assign peak = step_peak_q[STEPS];
  assign negative = step_negative_q[STEPS];
  assign magnitude = step_quotient_q[STEPS];
  assign code = step_code_q[STEPS];

endmodule
