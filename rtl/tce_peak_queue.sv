// Peak queue of 2,048 pairs in one single-port store. Pairs from the packer
// wait in a four-word staging buffer, and a four-word prefetch buffer holds
// pairs read ahead for the triangulation. The store does one access a cycle:
// the staging buffer gets it when more than half full, otherwise a read goes
// first while the prefetch buffer has a free place.
module tce_peak_queue
  import tce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // pairs from the packer
  input  logic        write_valid,
  input  logic [77:0] write_data,

  // pairs to the triangulation
  output logic        pair_valid,
  output logic [77:0] pair_data,
  input  logic        pair_ready,

  // free places in the staging buffer and the store
  output logic [11:0] space,

  output logic        idle
);

  localparam int STAGING_WORDS = 4;
  localparam int FETCH_WORDS = 4;
  localparam int CAPACITY = QUEUE_WORDS + STAGING_WORDS;

  // staging buffer
  logic [STAGING_WORDS-1:0][PAIR_BITS-1:0] stage_q;
  logic [1:0]                              stage_write_q;
  logic [1:0]                              stage_read_q;
  logic [2:0]                              stage_count_q;

  // store pointers
  logic [QUEUE_ADDR_BITS-1:0] write_address_q;
  logic [QUEUE_ADDR_BITS-1:0] read_address_q;
  logic [QUEUE_ADDR_BITS:0]   queue_count_q;

  // prefetch buffer, with places counted from the read's issue
  logic [FETCH_WORDS-1:0][PAIR_BITS-1:0] fetch_q;
  logic [1:0]                            fetch_write_q;
  logic [1:0]                            fetch_read_q;
  logic [2:0]                            fetch_count_q;
  logic [2:0]                            fetch_reserved_q;

  // slot choice
  logic write_wanted;
  logic read_wanted;
  logic store_write;
  logic store_read;
  logic pop;

  assign write_wanted = stage_count_q != '0 && queue_count_q != 12'(QUEUE_WORDS);
  assign read_wanted = queue_count_q != '0 && fetch_reserved_q != 3'(FETCH_WORDS);
  assign store_write = write_wanted && (stage_count_q > 3'(STAGING_WORDS / 2) || !read_wanted);
  assign store_read = read_wanted && !store_write;
  assign pop = pair_valid && pair_ready;

  always_ff @(posedge clk) begin
    if (write_valid) begin
      stage_q[stage_write_q] <= write_data;
    end
  end

  // The slot choice comes late, so the counts are formed both ways from
  // the registers and the choice only selects.
  logic [QUEUE_ADDR_BITS:0] queue_count_up;
  logic [QUEUE_ADDR_BITS:0] queue_count_down;
  logic [11:0]              space_kept;
  logic [11:0]              space_freed;

  assign queue_count_up = queue_count_q + 12'd1;
  assign queue_count_down = queue_count_q - 12'd1;
  assign space_kept = write_valid ? space - 12'd1 : space;
  assign space_freed = write_valid ? space : space + 12'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_write_q <= '0;
      stage_read_q <= '0;
      stage_count_q <= '0;
      write_address_q <= '0;
      read_address_q <= '0;
      queue_count_q <= '0;
      space <= 12'(CAPACITY);
    end else begin
      stage_write_q <= stage_write_q + 2'(write_valid);
      stage_read_q <= stage_read_q + 2'(store_write);
      stage_count_q <= stage_count_q + 3'(write_valid) - 3'(store_write);
      if (store_write) begin
        write_address_q <= write_address_q + 11'd1;
        queue_count_q <= queue_count_up;
      end
      if (store_read) begin
        read_address_q <= read_address_q + 11'd1;
        queue_count_q <= queue_count_down;
      end
      space <= store_read ? space_freed : space_kept;
    end
  end

  // store
  logic                   store_enable_q;
  logic                   store_write_q;
  logic [10:0]            store_address_q;
  logic [PAIR_BITS-1:0]   store_data_q;
  logic [PAIR_BITS-1:0]   store_read_data;
  logic                   store_capture_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_enable_q <= 1'b0;
      store_write_q <= 1'b0;
      store_capture_q <= 1'b0;
    end else begin
      store_enable_q <= store_write || store_read;
      store_write_q <= store_write;
      store_capture_q <= store_enable_q && !store_write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (store_write || store_read) begin
      store_address_q <= store_write ? write_address_q : read_address_q;
    end
    if (store_write) begin
      store_data_q <= stage_q[stage_read_q];
    end
  end

  tce_sram_pair u_store (
    .clk        (clk),
    .enable     (store_enable_q),
    .write      (store_write_q),
    .address    (store_address_q),
    .write_data (store_data_q),
    .read_data  (store_read_data)
  );

  // prefetch
  always_ff @(posedge clk) begin
    if (store_capture_q) begin
      fetch_q[fetch_write_q] <= store_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_write_q <= '0;
      fetch_read_q <= '0;
      fetch_count_q <= '0;
      fetch_reserved_q <= '0;
    end else begin
      fetch_write_q <= fetch_write_q + 2'(store_capture_q);
      fetch_read_q <= fetch_read_q + 2'(pop);
      fetch_count_q <= fetch_count_q + 3'(store_capture_q) - 3'(pop);
      fetch_reserved_q <= fetch_reserved_q + 3'(store_read) - 3'(pop);
    end
  end

  assign pair_valid = fetch_count_q != '0;
  assign pair_data = fetch_q[fetch_read_q];

  assign idle = stage_count_q == '0 && queue_count_q == '0 && fetch_reserved_q == '0;

  // overflow and underflow
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_valid && space == '0))
        else $error("peak queue overflow");
      assert (!(write_valid && stage_count_q == 3'(STAGING_WORDS) && !store_write))
        else $error("staging buffer overflow");
      assert (!(store_write && queue_count_q == 12'(QUEUE_WORDS)))
        else $error("store written while full");
      assert (!(store_read && queue_count_q == '0))
        else $error("store read while empty");
      assert (!(store_capture_q && fetch_count_q == 3'(FETCH_WORDS)))
        else $error("prefetch buffer overflow");
    end
  end

endmodule
