// Pair buffer and entry split in front of the triangulation pipeline.
// Two pairs are held so that the queue, which delivers a pair every second
// cycle, keeps one entry per cycle flowing. Each advance takes the next entry
// that holds a peak or a no-point mark, and skips the empty half of a pair.
module tce_tri_entry
  import tce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  advance,

  // the spare bits of each entry are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PAIR_BITS-1:0]  pair_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  pair_valid,
  output logic                  pair_ready,

  output logic [18:0]           position,
  output logic [10:0]           line,
  output logic [1:0]            row,
  output logic                  last,
  output logic                  no_point,
  output logic                  parity,
  output logic                  entry_valid,
  output logic                  present_next,
  output logic                  taken,
  output logic                  taken_last,
  output logic                  busy
);

  // entry without its spare bits
  typedef struct packed {
    logic        parity;
    logic        no_point;
    logic        last;
    logic        valid;
    logic [1:0]  row;
    logic [10:0] line;
    logic [18:0] position;
  } fields_t;

  localparam int FIELD_BITS = $bits(fields_t);

  fields_t               first_slot [2];
  fields_t               second_slot [2];
  logic                  write_slot;
  logic                  read_slot;
  logic [1:0]            count;
  logic                  second_half;

  fields_t first;
  fields_t second;
  logic   first_used;
  logic   second_used;
  logic   take_second;
  logic   present;
  logic   emit;
  logic   pop;
  logic   push;

  // pair buffer
  assign pair_ready = (count != 2'd2);
  assign push = pair_valid & pair_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      first_slot[write_slot] <= pair_data[FIELD_BITS-1:0];
      second_slot[write_slot] <= pair_data[ENTRY_BITS+FIELD_BITS-1:ENTRY_BITS];
    end
  end

  // entry selection
  assign first = first_slot[read_slot];
  assign second = second_slot[read_slot];
  assign first_used = first.valid | first.no_point;
  assign second_used = second.valid | second.no_point;
  assign present = (count != 2'd0);
  assign take_second = second_half | ~first_used;
  assign emit = present & (~take_second | second_used);
  assign pop = advance & present & (take_second | ~second_used);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      count <= 2'd0;
      second_half <= 1'b0;
    end else begin
      if (push) begin
        write_slot <= ~write_slot;
      end
      if (pop) begin
        read_slot <= ~read_slot;
      end
      count <= count + {1'b0, push} - {1'b0, pop};
      if (advance) begin
        second_half <= present & ~take_second & second_used;
      end
    end
  end

  // entry register
  always_ff @(posedge clk) begin
    if (advance) begin
      position <= take_second ? second.position : first.position;
      line <= take_second ? second.line : first.line;
      row <= take_second ? second.row : first.row;
      last <= take_second ? second.last : first.last;
      no_point <= take_second ? second.no_point : first.no_point;
      parity <= take_second ? second.parity : first.parity;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else if (advance) begin
      entry_valid <= emit;
    end
  end

  // entry going into stage 0 this cycle
  assign taken = advance & emit;
  assign taken_last = take_second ? second.last : first.last;

  // a pair still holds an entry for the next cycle
  assign present_next = (count + {1'b0, push} - {1'b0, pop}) != 2'd0;

  assign busy = present;

endmodule
