// Accumulate pipeline: read-modify-write of the per-pixel state words in the
// ten state banks. Word w of a frame lives in bank w mod 10 at index w / 10,
// a word enters at most every second cycle and never stalls once in. Every
// bank has the same stations (the hub's issue register, the register at the
// macro's inputs, the capture register at its outputs and the hub's return
// register), so a write lands exactly five cycles after its read and words
// return in order on one shared bus. Line frames only read, and their words
// go on to the ridge detectors with the pixels.
module tce_accum
  import tce_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // words from the ingest
  input  logic         word_valid,
  input  logic [95:0]  word_pixels,
  input  logic [3:0]   word_frame,
  input  logic [3:0]   word_bank,
  input  logic [7:0]   word_index,
  input  logic [1:0]   word_row,
  input  logic [9:0]   word_column,
  input  logic         word_parity,
  input  logic         word_frame_end,

  input  logic [11:0]  min_contrast,

  // line frame words to the ridge detectors, held for two cycles
  output logic         ridge_valid,
  output logic [95:0]  ridge_pixels,
  output logic [127:0] ridge_states,
  output logic [1:0]   ridge_shift,
  output logic [1:0]   ridge_row,
  output logic [9:0]   ridge_column,
  output logic         ridge_parity,
  output logic         ridge_frame_end,

  output logic         idle
);

  localparam int PIXELS = 8;

  // frame classes
  function automatic logic is_white(input logic [3:0] frame);
    return frame == 4'(FRAME_WHITE);
  endfunction

  function automatic logic is_line(input logic [3:0] frame);
    return frame >= 4'(FRAME_LINE_FIRST);
  endfunction

  function automatic logic reads_bank(input logic [3:0] frame);
    return frame != 4'(FRAME_WHITE);
  endfunction

  function automatic logic writes_bank(input logic [3:0] frame);
    return frame < 4'(FRAME_LINE_FIRST);
  endfunction

  function automatic logic [BANKS-1:0] bank_select(input logic [3:0] bank);
    logic [BANKS-1:0] select;
    for (int k = 0; k < BANKS; k++) begin
      select[k] = bank == 4'(k);
    end
    return select;
  endfunction

  // Stage valid bits, one per cycle after entry. The word's own fields sit
  // in three registers that each hold for two cycles, which is enough
  // because words are at least two cycles apart.
  logic [5:1] valid_q;

  typedef struct packed {
    logic [95:0] pixels;
    logic [3:0]  frame;
    logic [3:0]  bank;
    logic [7:0]  index;
    logic [1:0]  row;
    logic [9:0]  column;
    logic        parity;
    logic        frame_end;
  } word_t;

  word_t first_q;
  word_t middle_q;
  word_t last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[4:1], word_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      first_q <= '{pixels: word_pixels, frame: word_frame, bank: word_bank,
                   index: word_index, row: word_row, column: word_column,
                   parity: word_parity, frame_end: word_frame_end};
    end
    if (valid_q[2]) begin
      middle_q <= first_q;
    end
    if (valid_q[4]) begin
      last_q <= middle_q;
    end
  end

  // read issue
  logic [BANKS-1:0] read_select_q;
  logic [7:0]       read_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select_q <= '0;
    end else begin
      read_select_q <= word_valid && reads_bank(word_frame) ? bank_select(word_bank) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      read_index_q <= word_index;
    end
  end

  // write issue
  logic [BANKS-1:0] write_select_q;
  logic [7:0]       write_index_q;
  logic [127:0]     write_data_q;
  logic [127:0]     state_next;
  logic             write_issue;

  assign write_issue = valid_q[5] && writes_bank(last_q.frame);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select_q <= '0;
    end else begin
      write_select_q <= write_issue ? bank_select(last_q.bank) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_issue) begin
      write_index_q <= last_q.index;
      write_data_q <= state_next;
    end
  end

  // bank stations
  logic [BANKS-1:0]             bank_enable_q;
  logic [BANKS-1:0]             bank_write_q;
  logic [BANKS-1:0][7:0]        bank_address_q;
  logic [BANKS-1:0]             bank_capture_q;
  logic [BANKS-1:0][127:0]      bank_return_q;

  for (genvar k = 0; k < BANKS; k++) begin : gen_bank
    logic [127:0] bank_data_q;
    logic [127:0] read_data;
    logic         access;

    assign access = read_select_q[k] | write_select_q[k];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_enable_q[k] <= 1'b0;
        bank_write_q[k] <= 1'b0;
        bank_capture_q[k] <= 1'b0;
      end else begin
        bank_enable_q[k] <= access;
        bank_write_q[k] <= write_select_q[k];
        bank_capture_q[k] <= bank_enable_q[k] & ~bank_write_q[k];
      end
    end

    always_ff @(posedge clk) begin
      if (access) begin
        bank_address_q[k] <= write_select_q[k] ? write_index_q : read_index_q;
      end
      if (write_select_q[k]) begin
        bank_data_q <= write_data_q;
      end
      if (bank_capture_q[k]) begin
        bank_return_q[k] <= read_data;
      end
    end

    tce_sram_bank u_bank (
      .clk        (clk),
      .enable     (bank_enable_q[k]),
      .write      (bank_write_q[k]),
      .address    (bank_address_q[k]),
      .write_data (bank_data_q),
      .read_data  (read_data)
    );
  end

  // shared return bus
  logic [127:0] return_bus;
  logic [127:0] return_q;

  always_comb begin
    return_bus = '0;
    for (int k = 0; k < BANKS; k++) begin
      return_bus = return_bus | ({128{middle_q.bank == 4'(k)}} & bank_return_q[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[4] && reads_bank(middle_q.frame)) begin
      return_q <= return_bus;
    end
  end

  // Local copy of the contrast floor, so that the compare below starts at a
  // register beside it. A change takes effect one cycle later.
  logic [11:0] min_contrast_q;

  always_ff @(posedge clk) begin
    min_contrast_q <= min_contrast;
  end

  // per-pixel update
  always_comb begin
    for (int p = 0; p < PIXELS; p++) begin
      logic [11:0] pixel;
      logic [15:0] state;
      logic [6:0]  threshold;
      logic [6:0]  black_threshold;
      logic        contrast_ok;
      logic        gray_bit;

      pixel = last_q.pixels[12*p +: 12];
      state = return_q[16*p +: 16];
      threshold = state[15:9];
      black_threshold = 7'((13'(state[11:0]) + 13'(pixel) + 13'd32) >> 6);
      contrast_ok = 13'(state[11:0]) >= 13'(pixel) + 13'(min_contrast_q);
      gray_bit = pixel > {threshold, 5'b0};

      if (is_white(last_q.frame)) begin
        state_next[16*p +: 16] = {4'b0, pixel};
      end else if (last_q.frame == 4'(FRAME_BLACK)) begin
        state_next[16*p +: 16] = {contrast_ok ? black_threshold : 7'd0, 9'd0};
      end else if (threshold != '0) begin
        state_next[16*p +: 16] = {threshold, state[7:0], state[0] ^ gray_bit};
      end else begin
        state_next[16*p +: 16] = state;
      end
    end
  end

  // line frame words
  assign ridge_valid = valid_q[5] && is_line(last_q.frame);
  assign ridge_pixels = last_q.pixels;
  assign ridge_states = return_q;
  assign ridge_shift = 2'(last_q.frame - 4'(FRAME_LINE_FIRST));
  assign ridge_row = last_q.row;
  assign ridge_column = last_q.column;
  assign ridge_parity = last_q.parity;
  assign ridge_frame_end = last_q.frame_end;

  assign idle = valid_q == '0 && write_select_q == '0 && bank_enable_q == '0;

  // Write-back checks. A word's read slot is the cycle in which its read
  // reaches the macro pins, two cycles after entry. White, black and Gray
  // words expect their write at the pins within eight cycles of that slot,
  // white words must not read, and line words expect no write, so any write
  // that no slot expects fails. The frame classes are decoded here again so
  // that the checks do not share the decode that they check.
  logic                  check_white;
  logic                  check_expects_write;
  logic [BANKS-1:0]      check_pending_q;
  logic [BANKS-1:0][3:0] check_age_q;
  logic [BANKS-1:0][7:0] check_address_q;

  assign check_white = first_q.frame == 4'(FRAME_WHITE);
  assign check_expects_write = first_q.frame < 4'(FRAME_LINE_FIRST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pending_q <= '0;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        if (bank_enable_q[k] && bank_write_q[k]) begin
          check_pending_q[k] <= 1'b0;
        end else if (check_pending_q[k]) begin
          check_age_q[k] <= check_age_q[k] + 4'd1;
        end
        if (valid_q[2] && check_expects_write && first_q.bank == 4'(k)) begin
          check_pending_q[k] <= 1'b1;
          check_age_q[k] <= 4'd1;
          check_address_q[k] <= first_q.index;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((read_select_q & write_select_q) == '0)
        else $error("bank read and write issued in one cycle");
      for (int k = 0; k < BANKS; k++) begin
        if (bank_enable_q[k] && !bank_write_q[k]) begin
          assert (valid_q[2] && first_q.bank == 4'(k) && first_q.index == bank_address_q[k])
            else $error("bank %0d read outside its word's slot", k);
          assert (!check_white)
            else $error("bank %0d read in the white frame", k);
        end
        if (bank_enable_q[k] && bank_write_q[k]) begin
          assert (check_pending_q[k] && check_address_q[k] == bank_address_q[k])
            else $error("bank %0d write that no read slot expects", k);
        end else if (check_pending_q[k]) begin
          assert (check_age_q[k] < 4'd8)
            else $error("bank %0d not written back within 8 cycles", k);
        end
        if (valid_q[2] && check_expects_write && first_q.bank == 4'(k)) begin
          assert (!check_pending_q[k])
            else $error("bank %0d read again before its write-back", k);
          assert (check_white || (bank_enable_q[k] && !bank_write_q[k]))
            else $error("bank %0d missed the read of a black or Gray word", k);
        end
      end
    end
  end

endmodule
