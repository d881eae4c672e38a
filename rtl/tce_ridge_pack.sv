// Ridge detectors and peak packer. Each line word of eight pixels is tested
// as two beats of four candidate pixels, columns 8n-1 to 8n+6 of word n, so
// a pixel's right neighbour is always at hand and nothing waits across a
// row end. The packer pairs consecutive peaks of a line frame, holds back
// the newest peak until the next one or the frame end so that it can mark
// the last one, and writes one no_point entry for a frame without peaks.
module tce_ridge_pack
  import tce_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // line words from the accumulate pipeline, held for two cycles
  input  logic         word_valid,
  input  logic [95:0]  word_pixels,
  input  logic [127:0] word_states,
  input  logic [1:0]   word_shift,
  input  logic [1:0]   word_row,
  input  logic [9:0]   word_column,
  input  logic         word_parity,
  input  logic         word_frame_end,

  // pairs to the peak queue
  output logic         write_valid,
  output logic [77:0]  write_data,
  output logic         word_done,

  output logic         idle
);

  localparam int LANES = 4;
  localparam int LANE_STAGES = 8;

  // beats
  logic        second_q;
  logic        beat_valid;
  logic [11:0] prior_left_q;
  logic [11:0] prior_center_q;
  logic [15:0] prior_state_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_q <= 1'b0;
    end else begin
      second_q <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (second_q) begin
      prior_left_q <= word_pixels[6*12 +: 12];
      prior_center_q <= word_pixels[7*12 +: 12];
      prior_state_q <= word_states[7*16 +: 16];
    end
  end

  assign beat_valid = word_valid | second_q;

  // pixels -2 to 7 and states -1 to 6 of the word
  logic [9:0][11:0] pixels;
  logic [7:0][15:0] states;

  assign pixels = {word_pixels, prior_center_q, prior_left_q};
  assign states = {word_states[111:0], prior_state_q};

  // The beat's six pixels and four states are registered ahead of the
  // detectors, so the beat select does not sit in front of their adders.
  typedef struct packed {
    logic [10:0] beat;
    logic [1:0]  row;
    logic [1:0]  shift;
    logic        parity;
    logic        frame_end;
    logic        word_end;
  } beat_t;

  logic                 window_valid_q;
  logic [LANES-1:0]     window_candidate_q;
  logic [5:0][11:0]     window_pixels_q;
  logic [LANES-1:0][15:0] window_states_q;
  beat_t                window_beat_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid_q <= 1'b0;
      window_candidate_q <= '0;
    end else begin
      window_valid_q <= beat_valid;
      for (int j = 0; j < LANES; j++) begin
        window_candidate_q[j] <= beat_valid && (second_q || word_column != '0 || j >= 2);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      window_pixels_q <= second_q ? pixels[9:4] : pixels[5:0];
      window_states_q <= second_q ? states[7:4] : states[3:0];
      window_beat_q <= '{beat: {word_column, second_q}, row: word_row, shift: word_shift,
                         parity: word_parity, frame_end: second_q & word_frame_end,
                         word_end: second_q};
    end
  end

  // detectors
  logic [LANES-1:0]      lane_peak;
  logic [LANES-1:0]      lane_negative;
  logic [LANES-1:0][5:0] lane_magnitude;
  logic [LANES-1:0][8:0] lane_code;

  for (genvar j = 0; j < LANES; j++) begin : gen_ridge
    tce_ridge u_ridge (
      .clk       (clk),
      .rst_n     (rst_n),
      .candidate (window_candidate_q[j]),
      .left      (window_pixels_q[j]),
      .center    (window_pixels_q[j+1]),
      .right     (window_pixels_q[j+2]),
      .state     (window_states_q[j]),
      .peak      (lane_peak[j]),
      .negative  (lane_negative[j]),
      .magnitude (lane_magnitude[j]),
      .code      (lane_code[j])
    );
  end

  // beat fields alongside the detectors
  logic [LANE_STAGES-1:0] stage_valid_q;
  beat_t [LANE_STAGES-1:0] stage_beat_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[LANE_STAGES-2:0], window_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    if (window_valid_q) begin
      stage_beat_q[0] <= window_beat_q;
    end
    for (int s = 1; s < LANE_STAGES; s++) begin
      if (stage_valid_q[s-1]) begin
        stage_beat_q[s] <= stage_beat_q[s-1];
      end
    end
  end

  // positions and compaction
  typedef struct packed {
    logic [1:0]  row;
    logic [10:0] line;
    logic [18:0] position;
  } peak_t;

  beat_t              out_beat;
  logic               out_valid;
  peak_t [LANES-1:0]  lane_entry;
  peak_t              found_first;
  peak_t              found_second;
  logic [1:0]         found_count;

  assign out_beat = stage_beat_q[LANE_STAGES-1];
  assign out_valid = stage_valid_q[LANE_STAGES-1];

  // Lane j of beat m holds column 4m + j - 1. A negative offset borrows one
  // column, so the low six bits are the offset modulo 64.
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic        borrow;
      logic [12:0] column;

      borrow = lane_negative[j] && lane_magnitude[j] != '0;
      column = {out_beat.beat, 2'b00} + 13'(j) - 13'd1 - 13'(borrow);
      lane_entry[j].row = out_beat.row;
      lane_entry[j].line = {lane_code[j], out_beat.shift};
      lane_entry[j].position = {column, lane_negative[j] ? -lane_magnitude[j] : lane_magnitude[j]};
    end
  end

  always_comb begin
    found_first = lane_entry[0];
    found_second = lane_entry[LANES-1];
    found_count = '0;
    for (int j = 0; j < LANES; j++) begin
      if (lane_peak[j]) begin
        if (found_count == '0) begin
          found_first = lane_entry[j];
        end else begin
          found_second = lane_entry[j];
        end
        found_count = found_count + 2'd1;
      end
    end
  end

  logic       beat_valid_q;
  logic [1:0] beat_count_q;
  peak_t      beat_first_q;
  peak_t      beat_second_q;
  logic       beat_parity_q;
  logic [1:0] beat_shift_q;
  logic       beat_frame_end_q;
  logic       beat_word_end_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_count_q <= '0;
      beat_frame_end_q <= 1'b0;
      beat_word_end_q <= 1'b0;
    end else begin
      beat_valid_q <= out_valid;
      beat_count_q <= out_valid ? found_count : '0;
      beat_frame_end_q <= out_valid && out_beat.frame_end;
      beat_word_end_q <= out_valid && out_beat.word_end;
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid) begin
      beat_first_q <= found_first;
      beat_second_q <= found_second;
      beat_parity_q <= out_beat.parity;
      beat_shift_q <= out_beat.shift;
    end
  end

  // pairing
  logic [1:0] held_count_q;
  peak_t      held_first_q;
  peak_t      held_second_q;
  logic       flush_q;
  logic       flush_parity_q;
  logic [1:0] flush_shift_q;
  logic [1:0] held_count;
  logic       pair_write;

  // the flush of the previous frame empties the held peaks for this beat
  assign held_count = flush_q ? 2'd0 : held_count_q;
  assign pair_write = 3'(held_count) + 3'(beat_count_q) >= 3'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count_q <= '0;
      flush_q <= 1'b0;
    end else begin
      flush_q <= beat_frame_end_q;
      held_count_q <= held_count + beat_count_q - (pair_write ? 2'd2 : 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (held_count == 2'd0 || pair_write) begin
      if (beat_count_q != '0) begin
        held_first_q <= held_count == 2'd1 ? beat_second_q : beat_first_q;
      end
      if (beat_count_q == 2'd2 && held_count != 2'd1) begin
        held_second_q <= beat_second_q;
      end
    end else if (held_count == 2'd1 && beat_count_q == 2'd1) begin
      held_second_q <= beat_first_q;
    end
    if (beat_frame_end_q) begin
      flush_parity_q <= beat_parity_q;
      flush_shift_q <= beat_shift_q;
    end
  end

  // queue words
  function automatic entry_t make_entry(input peak_t peak, input logic last, input logic parity);
    entry_t entry;
    entry = '0;
    entry.position = peak.position;
    entry.line = peak.line;
    entry.row = peak.row;
    entry.valid = 1'b1;
    entry.last = last;
    entry.parity = parity;
    return entry;
  endfunction

  entry_t word_first;
  entry_t word_second;

  always_comb begin
    word_first = '0;
    word_second = '0;
    if (flush_q) begin
      if (held_count_q == 2'd0) begin
        word_first.line = 11'(flush_shift_q);
        word_first.last = 1'b1;
        word_first.no_point = 1'b1;
        word_first.parity = flush_parity_q;
      end else begin
        word_first = make_entry(held_first_q, held_count_q == 2'd1, flush_parity_q);
        if (held_count_q == 2'd2) begin
          word_second = make_entry(held_second_q, 1'b1, flush_parity_q);
        end
      end
    end else begin
      word_first = make_entry(held_first_q, 1'b0, beat_parity_q);
      word_second = make_entry(held_count_q == 2'd2 ? held_second_q : beat_first_q, 1'b0, beat_parity_q);
    end
  end

  // station towards the queue
  logic        write_valid_q;
  logic [77:0] write_data_q;
  logic        word_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      word_done_q <= 1'b0;
    end else begin
      write_valid_q <= flush_q || pair_write;
      word_done_q <= beat_word_end_q;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_q || pair_write) begin
      write_data_q <= {word_second, word_first};
    end
  end

  assign write_valid = write_valid_q;
  assign write_data = write_data_q;
  assign word_done = word_done_q;

  assign idle = !second_q && !window_valid_q && stage_valid_q == '0 && !beat_valid_q && held_count_q == '0 &&
                !flush_q && !write_valid_q;

  // detector alignment
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (lane_peak == '0 || out_valid)
        else $error("peak without its beat");
      assert (!(flush_q && pair_write))
        else $error("flush and pair write in one cycle");
    end
  end

endmodule
