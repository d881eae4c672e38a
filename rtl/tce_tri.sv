// Triangulation pipeline from the peak queue to the point stream.
// Entries go through 31 stages, one per cycle, all moving together on one
// registered advance, set a cycle ahead while the output buffer has room and
// a new entry comes in. Stage 0 splits
// pairs, 1 to 5 form the row, cell and fractions and read the grid, 6 to 11
// interpolate the ray while the plane is read, 12 to 16 take the dot product,
// 17 to 24 the reciprocal, and 25 to 30 scale and clamp the point.
module tce_tri
  import tce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  pair_valid,
  input  logic [PAIR_BITS-1:0]  pair_data,
  output logic                  pair_ready,

  input  logic [ROW_BITS-1:0]   base_row0,
  input  logic [ROW_BITS-1:0]   base_row1,
  output logic                  stripe_done,
  output logic                  idle,

  output logic [127:0]          m_tdata,
  output logic                  m_tvalid,
  input  logic                  m_tready,
  output logic                  m_tlast,

  input  logic                  tbl_request,
  input  logic                  tbl_write,
  input  logic                  tbl_plane,
  input  logic [10:0]           tbl_address,
  input  logic [PLANE_BITS-1:0] tbl_write_data,
  output logic [PLANE_BITS-1:0] tbl_read_data,
  output logic                  tbl_done
);

  localparam int LAST_STAGE = 30;

  // point tag and flags
  typedef struct packed {
    logic        no_point;
    logic        last;
    logic [1:0]  row;
    logic [10:0] line;
    logic [18:0] position;
  } tag_t;

  localparam int STARVE_LIMIT = 24;

  logic                   advance;
  logic                   advance_next;
  logic                   room_next;
  logic                   feed_next;
  logic                   occupied;
  logic [4:0]             starve;
  logic                   starved;
  logic                   newest_last;
  logic                   newest_last_next;
  logic                   entry_taken;
  logic                   entry_taken_last;
  logic                   output_moving;
  logic                   flushing;
  logic [LAST_STAGE:1]    valid;

  logic [18:0]            entry_position;
  logic [10:0]            entry_line;
  logic [1:0]             entry_row;
  logic                   entry_last;
  logic                   entry_no_point;
  logic                   entry_parity;
  logic                   entry_valid;
  logic                   entry_busy;
  logic                   output_busy;
  tag_t                   tag0;
  tag_t                   tag7;
  tag_t                   tag30;

  logic [3:0][7:0]        grid_index;
  logic [15:0]            fx;
  logic [15:0]            fy;
  logic                   cx_odd;
  logic                   cy_odd;

  logic [3:0]             grid_enable;
  logic                   grid_write;
  logic [3:0][7:0]        grid_address;
  logic [63:0]            grid_write_data;
  logic [3:0][63:0]       grid_read_data;
  logic                   plane_enable;
  logic                   plane_write;
  logic [10:0]            plane_address;
  logic [PLANE_BITS-1:0]  plane_write_data;
  logic [PLANE_BITS-1:0]  plane_read_data;

  logic [3:0][62:0]       node;
  logic [PLANE_BITS-1:0]  plane;
  logic [2:0][18:0]       normal;
  logic [2:0][20:0]       ray11;
  logic [2:0][20:0]       ray26;
  logic [20:0]            w24;
  logic [23:0]            m;
  logic [14:0]            s0;
  logic [4:0]             shift16;
  logic                   negative16;
  logic [4:0]             shift28;
  logic                   negative28;
  logic [23:0]            s2;
  logic [2:0][31:0]       coordinate;
  logic [127:0]           point;

  // valid per stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[LAST_STAGE-1:1], entry_valid};
    end
  end

  assign idle = ~(entry_busy | entry_valid | (valid != '0) | output_busy);

  // The pipeline advances only when a new entry comes in, so no hole enters
  // it while the queue keeps up. A hole frozen inside by a stall at the
  // output would cost a cycle without a point after the release. Entries
  // left inside are flushed at once after a frame's last entry, or after
  // STARVE_LIMIT cycles without input, but only while the output moves, so
  // that a held output never freezes the holes of a flush.
  assign occupied = entry_valid | (valid != '0) | entry_taken;
  assign starved = (starve == 5'(STARVE_LIMIT));
  assign newest_last_next = entry_taken ? entry_taken_last : newest_last;
  assign flushing = occupied & output_moving & (newest_last_next | starved);
  assign advance_next = room_next & (feed_next | flushing);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starve <= 5'd0;
    end else if (feed_next | ~occupied) begin
      starve <= 5'd0;
    end else if (!starved) begin
      starve <= starve + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_last <= 1'b0;
      output_moving <= 1'b0;
    end else begin
      newest_last <= newest_last_next;
      output_moving <= m_tready | ~m_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= advance_next;
    end
  end

  // stage 0
  tce_tri_entry u_entry (
    .clk         (clk),
    .rst_n       (rst_n),
    .advance     (advance),
    .pair_valid  (pair_valid),
    .pair_data   (pair_data),
    .pair_ready  (pair_ready),
    .position    (entry_position),
    .line        (entry_line),
    .row         (entry_row),
    .last        (entry_last),
    .no_point    (entry_no_point),
    .parity      (entry_parity),
    .entry_valid (entry_valid),
    .present_next (feed_next),
    .taken       (entry_taken),
    .taken_last  (entry_taken_last),
    .busy        (entry_busy)
  );

  assign tag0 = '{
    no_point: entry_no_point,
    last:     entry_last,
    row:      entry_row,
    line:     entry_line,
    position: entry_position
  };

  tce_tri_delay #(
    .WIDTH ($bits(tag_t)),
    .DEPTH (7)
  ) u_tag_delay7 (
    .clk     (clk),
    .advance (advance),
    .d       (tag0),
    .q       (tag7)
  );

  tce_tri_delay #(
    .WIDTH ($bits(tag_t)),
    .DEPTH (LAST_STAGE - 7)
  ) u_tag_delay30 (
    .clk     (clk),
    .advance (advance),
    .d       (tag7),
    .q       (tag30)
  );

  // stages 1 to 5
  tce_tri_cell u_cell (
    .clk         (clk),
    .rst_n       (rst_n),
    .advance     (advance),
    .position    (entry_position),
    .row         (entry_row),
    .parity      (entry_parity),
    .frame_end   (entry_valid & entry_last & (entry_line[1:0] == 2'd3)),
    .base_row0   (base_row0),
    .base_row1   (base_row1),
    .stripe_done (stripe_done),
    .grid_index  (grid_index),
    .fx          (fx),
    .fy          (fy),
    .cx_odd      (cx_odd),
    .cy_odd      (cy_odd)
  );

  // grid read into stage 4, plane read into stage 9
  tce_tri_fetch u_fetch (
    .clk              (clk),
    .rst_n            (rst_n),
    .advance          (advance),
    .grid_read_next   (advance_next & (advance ? valid[2] : valid[3])),
    .grid_index_next  (grid_index),
    .plane_read_next  (advance_next & (advance ? valid[7] : valid[8])),
    .line_next        (tag7.line),
    .tbl_request      (tbl_request),
    .tbl_write        (tbl_write),
    .tbl_plane        (tbl_plane),
    .tbl_address      (tbl_address),
    .tbl_write_data   (tbl_write_data),
    .tbl_read_data    (tbl_read_data),
    .tbl_done         (tbl_done),
    .grid_enable      (grid_enable),
    .grid_write       (grid_write),
    .grid_address     (grid_address),
    .grid_write_data  (grid_write_data),
    .grid_read_data   (grid_read_data),
    .plane_enable     (plane_enable),
    .plane_write      (plane_write),
    .plane_address    (plane_address),
    .plane_write_data (plane_write_data),
    .plane_read_data  (plane_read_data),
    .node             (node),
    .plane            (plane)
  );

  // grid bank 2 (j & 1) + (i & 1) holds node (i, j) at (j >> 1) 14 + (i >> 1)
  for (genvar b = 0; b < 4; b++) begin : gen_grid
    tce_sram_grid u_grid (
      .clk        (clk),
      .enable     (grid_enable[b]),
      .write      (grid_write),
      .address    (grid_address[b]),
      .write_data (grid_write_data),
      .read_data  (grid_read_data[b])
    );
  end

  tce_sram_pair u_plane (
    .clk        (clk),
    .enable     (plane_enable),
    .write      (plane_write),
    .address    (plane_address),
    .write_data (plane_write_data),
    .read_data  (plane_read_data)
  );

  // stages 6 to 11
  tce_tri_ray u_ray (
    .clk     (clk),
    .advance (advance),
    .node    (node),
    .fx      (fx),
    .fy      (fy),
    .cx_odd  (cx_odd),
    .cy_odd  (cy_odd),
    .ray     (ray11)
  );

  // stages 12 to 16
  assign normal = {plane[39:21], plane[58:40], plane[77:59]};

  tce_tri_dot u_dot (
    .clk      (clk),
    .advance  (advance),
    .ray      (ray11),
    .normal   (normal),
    .m        (m),
    .s0       (s0),
    .shift    (shift16),
    .negative (negative16)
  );

  tce_tri_delay #(
    .WIDTH (21),
    .DEPTH (13)
  ) u_w_delay (
    .clk     (clk),
    .advance (advance),
    .d       (plane[20:0]),
    .q       (w24)
  );

  tce_tri_delay #(
    .WIDTH (63),
    .DEPTH (15)
  ) u_ray_delay (
    .clk     (clk),
    .advance (advance),
    .d       (ray11),
    .q       (ray26)
  );

  tce_tri_delay #(
    .WIDTH (6),
    .DEPTH (12)
  ) u_shift_delay (
    .clk     (clk),
    .advance (advance),
    .d       ({negative16, shift16}),
    .q       ({negative28, shift28})
  );

  // stages 17 to 24
  tce_tri_recip u_recip (
    .clk     (clk),
    .advance (advance),
    .m       (m),
    .s0      (s0),
    .s2      (s2)
  );

  // stages 25 to 30
  tce_tri_scale u_scale (
    .clk        (clk),
    .advance    (advance),
    .w          (w24),
    .s2         (s2),
    .ray        (ray26),
    .shift      (shift28),
    .negative   (negative28),
    .coordinate (coordinate)
  );

  // point beat
  always_comb begin
    if (tag30.no_point) begin
      point = {32'hffff_ffff, 96'd0};
    end else begin
      point = {tag30.row, tag30.line, tag30.position, coordinate[2], coordinate[1], coordinate[0]};
    end
  end

  tce_tri_output u_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .write        (valid[LAST_STAGE]),
    .write_data   (point),
    .write_last   (tag30.last | tag30.no_point),
    .advance      (advance),
    .room_next    (room_next),
    .busy         (output_busy),
    .m_tdata      (m_tdata),
    .m_tvalid     (m_tvalid),
    .m_tready     (m_tready),
    .m_tlast      (m_tlast)
  );

endmodule
