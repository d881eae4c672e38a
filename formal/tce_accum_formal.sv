// Formal harness of tce_accum. The inputs are free but for what the ingest
// guarantees. The checks of design review findings DR-8 and DR-9 are made
// at the macro pins of one state bank, WATCH, with one proof per bank,
// which keeps each proof to a few seconds.
module tce_accum_formal
  import tce_pkg::*;
#(
  parameter int WATCH = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         word_valid,
  input  logic [95:0]  word_pixels,
  input  logic [3:0]   word_frame,
  input  logic [7:0]   word_index,
  input  logic [1:0]   word_row,
  input  logic [9:0]   word_column,
  input  logic         word_parity,
  input  logic         word_frame_end,
  input  logic [11:0]  min_contrast
);

  // ingest guarantees
  logic       first_q = 1'b1;
  logic       reset_q;
  logic       valid_q;
  logic [3:0] bank_q;

  always_ff @(posedge clk) begin
    first_q <= 1'b0;
    reset_q <= !rst_n;
    valid_q <= word_valid;
    if (!rst_n) begin
      bank_q <= '0;
    end else if (word_valid) begin
      bank_q <= bank_q == 4'(BANKS - 1) ? '0 : bank_q + 4'd1;
    end
  end

  // Words at least two cycles apart, none in the cycle after reset, banks
  // in turn from 0 and frame numbers 0 to 14. The frame and index may
  // change at any word, which covers any order of the ingest's counts.
  always_comb begin
    if (first_q) begin
      assume (!rst_n);
    end else if (valid_q || reset_q) begin
      assume (!word_valid);
    end
    assume (word_frame < 4'(FRAMES));
  end

  tce_accum dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .word_valid      (word_valid),
    .word_pixels     (word_pixels),
    .word_frame      (word_frame),
    .word_bank       (bank_q),
    .word_index      (word_index),
    .word_row        (word_row),
    .word_column     (word_column),
    .word_parity     (word_parity),
    .word_frame_end  (word_frame_end),
    .min_contrast    (min_contrast),
    .ridge_valid     (),
    .ridge_pixels    (),
    .ridge_states    (),
    .ridge_shift     (),
    .ridge_row       (),
    .ridge_column    (),
    .ridge_parity    (),
    .ridge_frame_end (),
    .idle            ()
  );

  // watched bank pins
  logic       pin_read;
  logic       pin_write;
  logic [7:0] pin_address;

  assign pin_read = dut.gen_bank[WATCH].u_bank.enable && !dut.gen_bank[WATCH].u_bank.write;
  assign pin_write = dut.gen_bank[WATCH].u_bank.enable && dut.gen_bank[WATCH].u_bank.write;
  assign pin_address = dut.gen_bank[WATCH].u_bank.address;

  // The bank's newest word: the accesses it still owes and its index.
  // since_read_q[n] is set n + 1 cycles after its read; a shift rather than
  // a count keeps the proof short.
  logic       entry;
  logic       owe_read_q;
  logic       owe_write_q;
  logic       was_read_q;
  logic [7:0] index_q;
  logic [7:0] since_read_q;

  assign entry = word_valid && bank_q == 4'(WATCH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owe_read_q <= 1'b0;
      owe_write_q <= 1'b0;
      was_read_q <= 1'b0;
      since_read_q <= '0;
    end else begin
      since_read_q <= since_read_q << 1;
      if (pin_read) begin
        owe_read_q <= 1'b0;
        was_read_q <= 1'b1;
        since_read_q <= 8'd1;
      end
      if (pin_write) begin
        owe_write_q <= 1'b0;
      end
      if (entry) begin
        owe_read_q <= word_frame != 4'(FRAME_WHITE);
        owe_write_q <= word_frame < 4'(FRAME_LINE_FIRST);
        was_read_q <= 1'b0;
        index_q <= word_index;
      end
    end
  end

  // DR-8 and DR-9
  always_ff @(posedge clk) begin
    if (rst_n) begin
      // no read but the word's own, none in the white frame
      if (pin_read) begin
        assert (owe_read_q && pin_address == index_q);
      end
      // no write in a line frame, none before the read
      if (pin_write) begin
        assert (owe_write_q && !owe_read_q && pin_address == index_q);
      end
      // black and Gray: written back within 8 cycles of the read
      if (owe_write_q && was_read_q && !pin_write) begin
        assert (!since_read_q[7]);
      end
      // all accesses made before the bank's next word
      if (entry) begin
        assert (!owe_read_q && !owe_write_q);
      end
      // no read and write asked of the bank in one cycle
      assert (!(dut.read_select_q[WATCH] && dut.write_select_q[WATCH]));
    end
  end

endmodule
