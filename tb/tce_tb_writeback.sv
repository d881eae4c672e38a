// Read-to-write distance of the state banks, bound into the accumulate unit
module tce_tb_writeback
  import tce_pkg::*;
(
  input logic                                 clk,
  input logic                                 rst_n,
  input logic                                 word_valid,
  input logic [3:0]                           word_frame,
  input logic [3:0]                           word_bank,
  input logic [7:0]                           word_index,
  input logic [BANKS-1:0]                     bank_enable,
  input logic [BANKS-1:0]                     bank_write,
  input logic [BANKS-1:0][BANK_ADDR_BITS-1:0] bank_address
);
  timeunit 1ns;
  timeprecision 1ps;

  // A word must reach its bank's pins this many cycles after it enters.
  localparam int READ_WITHIN = 16;
  localparam int DEPTH = 4;

  int bound = 8;
  longint cycle = 0;
  int errors = 0;

  // words in flight, oldest first, for each bank
  logic [7:0] index [BANKS][DEPTH];
  longint entered [BANKS][DEPTH];
  longint read [BANKS][DEPTH];
  int count [BANKS];
  int checked [BANKS];
  int largest [BANKS];

  initial begin
    if (!$value$plusargs("writeback_bound=%d", bound))
      bound = 8;
    for (int k = 0; k < BANKS; k++) begin
      count[k] = 0;
      checked[k] = 0;
      largest[k] = 0;
    end
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $error("write-back: %s", text);
  endfunction

  function automatic void drop_oldest(int k);
    for (int i = 1; i < DEPTH; i++) begin
      index[k][i - 1] = index[k][i];
      entered[k][i - 1] = entered[k][i];
      read[k][i - 1] = read[k][i];
    end
    count[k]--;
  endfunction

  // Black and Gray words read their bank and write the same word back. White words only write and line words only
  // read, so neither is followed here.
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      for (int k = 0; k < BANKS; k++)
        count[k] = 0;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        int slot;
        int distance;
        slot = -1;
        for (int i = count[k] - 1; i >= 0; i--)
          if (read[k][i] < 0)
            slot = i;

        // read at the macro pins
        if (bank_enable[k] && !bank_write[k] && slot >= 0) begin
          if (bank_address[k] != index[k][slot])
            fail($sformatf("bank %0d read at index %0d, its next word has index %0d", k, bank_address[k],
                           index[k][slot]));
          read[k][slot] = cycle;
        end

        // write of the same index
        if (bank_enable[k] && bank_write[k] && count[k] > 0 && read[k][0] >= 0) begin
          distance = int'(cycle - read[k][0]);
          if (bank_address[k] != index[k][0])
            fail($sformatf("bank %0d written at index %0d after a read of index %0d", k, bank_address[k],
                           index[k][0]));
          if (distance > bound)
            fail($sformatf("bank %0d index %0d written %0d cycles after its read, more than %0d", k,
                           bank_address[k], distance, bound));
          checked[k]++;
          largest[k] = distance > largest[k] ? distance : largest[k];
          drop_oldest(k);
        end

        // reads and writes that never come
        if (count[k] > 0 && read[k][0] < 0 && cycle - entered[k][0] > READ_WITHIN) begin
          fail($sformatf("bank %0d index %0d not read within %0d cycles of its word", k, index[k][0], READ_WITHIN));
          drop_oldest(k);
        end else if (count[k] > 0 && read[k][0] >= 0 && cycle - read[k][0] > bound) begin
          fail($sformatf("bank %0d index %0d not written back within %0d cycles of its read", k, index[k][0],
                         bound));
          drop_oldest(k);
        end
      end

      // word entering the pipeline
      if (word_valid && word_frame >= 4'(FRAME_BLACK) && word_frame < 4'(FRAME_LINE_FIRST)) begin
        if (count[word_bank] == DEPTH) begin
          fail($sformatf("bank %0d has %0d words in flight", word_bank, DEPTH));
        end else begin
          index[word_bank][count[word_bank]] = word_index;
          entered[word_bank][count[word_bank]] = cycle;
          read[word_bank][count[word_bank]] = -1;
          count[word_bank]++;
        end
      end
    end
  end

  final begin
    int total;
    int worst;
    total = 0;
    worst = 0;
    for (int k = 0; k < BANKS; k++) begin
      $display("writeback bank %0d: %0d checked, largest distance %0d cycles", k, checked[k], largest[k]);
      total += checked[k];
      worst = largest[k] > worst ? largest[k] : worst;
      if (count[k] > 0)
        fail($sformatf("bank %0d still waits for %0d words at the end", k, count[k]));
    end
    $display("FIGURE writeback_checked %0d", total);
    $display("FIGURE writeback_max_cycles %0d", worst);
    if (total == 0)
      fail("no write-back was seen");
    $display("writeback %s: %0d checked, largest %0d cycles, bound %0d, %0d errors", errors == 0 ? "passed" : "failed",
             total, worst, bound, errors);
  end
endmodule

bind tce_accum tce_tb_writeback u_writeback (
  .clk          (clk),
  .rst_n        (rst_n),
  .word_valid   (word_valid),
  .word_frame   (word_frame),
  .word_bank    (word_bank),
  .word_index   (word_index),
  .bank_enable  (bank_enable_q),
  .bank_write   (bank_write_q),
  .bank_address (bank_address_q)
);
