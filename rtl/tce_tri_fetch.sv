// Registers in front of and behind the four grid banks and the plane table,
// and the table port. The pipeline reads the grid into stage 4 and the plane
// into stage 9, only on advancing cycles. Read data is also kept in a hold
// register in the cycle after each read, so a stall right after a read loses
// nothing, and table reads are answered from it.
module tce_tri_fetch (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              advance,

  // pipeline reads, asserted one cycle ahead
  input  logic              grid_read_next,
  input  logic [3:0][7:0]   grid_index_next,
  input  logic              plane_read_next,
  input  logic [10:0]       line_next,

  // table port
  input  logic              tbl_request,
  input  logic              tbl_write,
  input  logic              tbl_plane,
  input  logic [10:0]       tbl_address,
  input  logic [77:0]       tbl_write_data,
  output logic [77:0]       tbl_read_data,
  output logic              tbl_done,

  // grid banks
  output logic [3:0]        grid_enable,
  output logic              grid_write,
  output logic [3:0][7:0]   grid_address,
  output logic [63:0]       grid_write_data,
  input  logic [3:0][63:0]  grid_read_data,

  // plane table
  output logic              plane_enable,
  output logic              plane_write,
  output logic [10:0]       plane_address,
  output logic [77:0]       plane_write_data,
  input  logic [77:0]       plane_read_data,

  // stage 5 nodes and stage 11 plane
  output logic [3:0][62:0]  node,
  output logic [77:0]       plane
);

  logic [4:0]       table_column;
  logic [4:0]       table_row;
  logic [1:0]       table_bank;
  logic [7:0]       table_index;
  logic             table_step1;
  logic             table_step2;

  logic             grid_read_q;
  logic [3:0][63:0] grid_hold;
  logic             plane_read_q;
  logic [77:0]      plane_hold;
  logic [77:0]      plane_capture;

  // table address to bank and index
  assign table_column = tbl_address[4:0];
  assign table_row = tbl_address[9:5];
  assign table_bank = {table_row[0], table_column[0]};
  assign table_index = {table_row[4:1], 4'd0} - {3'd0, table_row[4:1], 1'b0} + {4'd0, table_column[4:1]};

  // grid inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_enable <= 4'd0;
      grid_write <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (tbl_request) begin
          grid_enable[b] <= ~tbl_plane & (table_bank == 2'(b));
        end else begin
          grid_enable[b] <= grid_read_next;
        end
      end
      grid_write <= tbl_request & tbl_write & ~tbl_plane;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (tbl_request) begin
        grid_address[b] <= table_index;
      end else if (advance) begin
        grid_address[b] <= grid_index_next[b];
      end
    end
    if (tbl_request) begin
      grid_write_data <= tbl_write_data[63:0];
    end
  end

  // plane inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_enable <= 1'b0;
      plane_write <= 1'b0;
    end else begin
      plane_enable <= tbl_request ? tbl_plane : plane_read_next;
      plane_write <= tbl_request & tbl_write & tbl_plane;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_request) begin
      plane_address <= tbl_address;
      plane_write_data <= tbl_write_data;
    end else if (advance) begin
      plane_address <= line_next;
    end
  end

  // read capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_read_q <= 1'b0;
      plane_read_q <= 1'b0;
    end else begin
      grid_read_q <= (grid_enable != 4'd0) & ~grid_write;
      plane_read_q <= plane_enable & ~plane_write;
    end
  end

  always_ff @(posedge clk) begin
    if (grid_read_q) begin
      grid_hold <= grid_read_data;
    end
    if (plane_read_q) begin
      plane_hold <= plane_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int b = 0; b < 4; b++) begin
        node[b] <= grid_read_q ? grid_read_data[b][62:0] : grid_hold[b][62:0];
      end
      plane_capture <= plane_read_q ? plane_read_data : plane_hold;
    end
  end

  // The plane table sits on the far edge of the block, so its data takes a
  // register station before the dot product.
  always_ff @(posedge clk) begin
    if (advance) begin
      plane <= plane_capture;
    end
  end

  // table handshake
  // A write is done on the edge that loads the macro's write enable, so a
  // core reset can't land between the write and its acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_step1 <= 1'b0;
      table_step2 <= 1'b0;
      tbl_done <= 1'b0;
    end else begin
      table_step1 <= tbl_request & ~tbl_write;
      table_step2 <= table_step1;
      tbl_done <= tbl_request & tbl_write | table_step2;
    end
  end

  assign tbl_read_data = tbl_plane ? plane_hold : {14'd0, grid_hold[table_bank]};

endmodule
