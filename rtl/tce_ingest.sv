// Pixel stream ingest. Beats enter a two-entry skid buffer behind a registered
// tready, and a port-side count of beats, rows and frames checks the framing
// and holds back the first beat of a stripe until it may start. The consume
// side pairs beats into words of eight pixels and hands each word to the
// accumulate pipeline, admitting words of a line frame only while the peak
// queue can take every pair that they and the words ahead of them can produce.
module tce_ingest
  import tce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // pixel stream, whose bits 16p+15:16p+12 carry nothing
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] s_tdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_tvalid,
  output logic        s_tready,
  input  logic        s_tlast,
  input  logic        s_tuser,

  // stripe control
  input  logic        run,
  input  logic        stripe_done,
  output logic        stripe_start,
  output logic        stripe_parity,
  output logic        frame_error,

  // peak queue flow control
  input  logic [11:0] queue_space,
  input  logic        word_done,

  // words to the accumulate pipeline
  output logic        word_valid,
  output logic [95:0] word_pixels,
  output logic [3:0]  word_frame,
  output logic [3:0]  word_bank,
  output logic [7:0]  word_index,
  output logic [1:0]  word_row,
  output logic [9:0]  word_column,
  output logic        word_parity,
  output logic        word_frame_end,

  output logic        idle
);

  // port handshake
  logic ready_q;
  logic take;

  assign s_tready = ready_q;
  assign take = s_tvalid & ready_q;

  // port count
  logic [10:0] port_beat_q;
  logic [1:0]  port_row_q;
  logic [3:0]  port_frame_q;
  logic        port_parity_q;
  logic        port_row_end;
  logic        port_frame_start;
  logic        port_stripe_start;
  logic        port_stripe_end;

  assign port_row_end = port_beat_q == 11'(BEATS_PER_ROW - 1);
  assign port_frame_start = port_beat_q == '0 && port_row_q == '0;
  assign port_stripe_start = port_frame_start && port_frame_q == '0;
  assign port_stripe_end = port_row_end && port_row_q == 2'(ROWS - 1) && port_frame_q == 4'(FRAMES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_beat_q <= '0;
      port_row_q <= '0;
      port_frame_q <= '0;
      port_parity_q <= 1'b0;
    end else if (take) begin
      if (!port_row_end) begin
        port_beat_q <= port_beat_q + 11'd1;
      end else begin
        port_beat_q <= '0;
        if (port_row_q != 2'(ROWS - 1)) begin
          port_row_q <= port_row_q + 2'd1;
        end else begin
          port_row_q <= '0;
          if (port_stripe_end) begin
            port_frame_q <= '0;
            port_parity_q <= ~port_parity_q;
          end else begin
            port_frame_q <= port_frame_q + 4'd1;
          end
        end
      end
    end
  end

  // framing checks
  logic frame_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_error_q <= 1'b0;
    end else begin
      frame_error_q <= take && (s_tuser != port_frame_start || s_tlast != port_row_end);
    end
  end

  assign frame_error = frame_error_q;

  // stripe admission
  logic       stripe_start_q;
  logic [1:0] stripes_open_q;
  logic       stripe_admit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stripe_start_q <= 1'b0;
      stripes_open_q <= '0;
    end else begin
      stripe_start_q <= take && port_stripe_start;
      stripes_open_q <= stripes_open_q + 2'(stripe_start_q) - 2'(stripe_done);
    end
  end

  assign stripe_admit = run && stripes_open_q < 2'd2;
  assign stripe_start = stripe_start_q;
  assign stripe_parity = port_parity_q;

  // skid buffer
  logic [1:0][47:0] slot_q;
  logic             slot_write_q;
  logic             slot_read_q;
  logic [1:0]       slots_used_q;
  logic [1:0]       slots_used_next;
  logic [47:0]      beat_pixels;
  logic [47:0]      head;
  logic             head_valid;
  logic             pop;
  logic             next_at_stripe_start;

  assign beat_pixels = {s_tdata[59:48], s_tdata[43:32], s_tdata[27:16], s_tdata[11:0]};
  assign head = slot_q[slot_read_q];
  assign head_valid = slots_used_q != '0;
  assign slots_used_next = slots_used_q + 2'(take) - 2'(pop);
  assign next_at_stripe_start = take ? port_stripe_end : port_stripe_start;

  always_ff @(posedge clk) begin
    if (take) begin
      slot_q[slot_write_q] <= beat_pixels;
    end
  end

  // tready is 0 ahead of a stripe's first beat until the stripe may start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_write_q <= 1'b0;
      slot_read_q <= 1'b0;
      slots_used_q <= '0;
      ready_q <= 1'b0;
    end else begin
      slot_write_q <= slot_write_q ^ take;
      slot_read_q <= slot_read_q ^ pop;
      slots_used_q <= slots_used_next;
      ready_q <= slots_used_next != 2'd2 && (!next_at_stripe_start || stripe_admit);
    end
  end

  // word count on the consume side
  logic        half_q;
  logic [47:0] first_half_q;
  logic [9:0]  column_q;
  logic [1:0]  row_q;
  logic [3:0]  frame_q;
  logic        parity_q;
  logic [3:0]  bank_q;
  logic [7:0]  index_q;
  logic        row_end;
  logic        frame_end;
  logic        line_frame;
  logic        enter;

  assign row_end = column_q == 10'(WORDS_PER_ROW - 1);
  assign frame_end = row_end && row_q == 2'(ROWS - 1);
  assign line_frame = frame_q >= 4'(FRAME_LINE_FIRST);

  // flow control
  logic [3:0] words_in_flight_q;
  logic       flow_ok_q;

  assign enter = head_valid && half_q && (!line_frame || flow_ok_q);
  assign pop = head_valid && (!half_q || enter);

  always_ff @(posedge clk) begin
    if (head_valid && !half_q) begin
      first_half_q <= head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_q <= 1'b0;
      column_q <= '0;
      row_q <= '0;
      frame_q <= '0;
      parity_q <= 1'b0;
      bank_q <= '0;
      index_q <= '0;
    end else begin
      if (pop) begin
        half_q <= ~half_q;
      end
      if (enter) begin
        if (frame_end) begin
          bank_q <= '0;
          index_q <= '0;
        end else if (bank_q == 4'(BANKS - 1)) begin
          bank_q <= '0;
          index_q <= index_q + 8'd1;
        end else begin
          bank_q <= bank_q + 4'd1;
        end
        if (!row_end) begin
          column_q <= column_q + 10'd1;
        end else begin
          column_q <= '0;
          if (!frame_end) begin
            row_q <= row_q + 2'd1;
          end else begin
            row_q <= '0;
            if (frame_q == 4'(FRAMES - 1)) begin
              frame_q <= '0;
              parity_q <= ~parity_q;
            end else begin
              frame_q <= frame_q + 4'd1;
            end
          end
        end
      end
    end
  end

  // A line word needs room for two pairs, one more for the pair the packer
  // may hold, and two for every line word still on its way to the packer.
  // The check is registered, which is safe because words enter at most
  // every second cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_in_flight_q <= '0;
      flow_ok_q <= 1'b0;
    end else begin
      words_in_flight_q <= words_in_flight_q + 4'(enter && line_frame) - 4'(word_done);
      flow_ok_q <= 12'({words_in_flight_q, 1'b0}) + 12'd3 <= queue_space;
    end
  end

  assign word_valid = enter;
  assign word_pixels = {head, first_half_q};
  assign word_frame = frame_q;
  assign word_bank = bank_q;
  assign word_index = index_q;
  assign word_row = row_q;
  assign word_column = column_q;
  assign word_parity = parity_q;
  assign word_frame_end = frame_end;

  assign idle = port_stripe_start && !head_valid && !half_q && words_in_flight_q == '0;

  // counter checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(stripe_done && stripes_open_q == '0))
        else $error("stripe_done with no stripe in flight");
      assert (!(word_done && words_in_flight_q == '0))
        else $error("word_done with no line word in flight");
      assert (!(enter && line_frame && words_in_flight_q == 4'hf))
        else $error("line words in flight overflow");
    end
  end

endmodule
