// Base row, grid cell and fractions of a peak, stages 1 to 5.
// The row comes from the base-row slot of the entry's stripe parity. The cell
// divisions use the reciprocal multiplies of the specification, and the node
// indices of the four banks are formed from the cell for the grid read.
module tce_tri_cell (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,

  input  logic [18:0] position,
  input  logic [1:0]  row,
  input  logic        parity,
  input  logic        frame_end,
  input  logic [12:0] base_row0,
  input  logic [12:0] base_row1,
  output logic        stripe_done,

  // node index in each bank, from the stage 2 cell
  output logic [3:0][7:0] grid_index,

  // stage 5
  output logic [15:0] fx,
  output logic [15:0] fy,
  output logic        cx_odd,
  output logic        cy_odd
);

  localparam logic [12:0] LAST_Y = 13'd5183;

  // stage 1
  logic [12:0] base;
  logic [13:0] row_sum;
  logic [12:0] y1;
  logic [4:0]  cx1;
  logic [18:0] px1;

  // stage 2
  logic [4:0]  cy2;
  logic [4:0]  cx2;
  logic [13:0] rx2;
  logic [12:0] y2;

  // stage 3
  logic [15:0] fx3;
  logic [7:0]  ry3;
  logic        cx_odd3;
  logic        cy_odd3;

  // stage 4
  logic [15:0] fx4;
  logic [15:0] fy4;
  logic        cx_odd4;
  logic        cy_odd4;

  // base row
  assign base = parity ? base_row1 : base_row0;
  assign row_sum = {1'b0, base} + {12'd0, row};

  // Cells are at most 26 in both directions, because positions stay below
  // 27 x 12288 and rows below 27 x 192, so they are kept in 5 bits.
  always_ff @(posedge clk) begin
    if (advance) begin
      y1 <= (row_sum > {1'b0, LAST_Y}) ? LAST_Y : row_sum[12:0];
      cx1 <= 5'(({8'd0, position[18:12]} * 15'd171) >> 9);
      px1 <= position;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stripe_done <= 1'b0;
    end else begin
      stripe_done <= advance & frame_end;
    end
  end

  // cell row and column fraction
  always_ff @(posedge clk) begin
    if (advance) begin
      cy2 <= 5'(({8'd0, y1[12:6]} * 15'd171) >> 9);
      cx2 <= cx1;
      rx2 <= 14'(px1 - {1'b0, cx1, 13'd0} - {2'd0, cx1, 12'd0});
      y2 <= y1;
    end
  end

  // node index per bank
  for (genvar b = 0; b < 4; b++) begin : gen_index
    localparam bit ROW_ODD = (b >> 1) != 0;
    localparam bit COLUMN_ODD = (b & 1) != 0;
    logic [3:0] node_column;
    logic [3:0] node_row;

    assign node_column = cx2[4:1] + {3'd0, cx2[0] & ~COLUMN_ODD};
    assign node_row = cy2[4:1] + {3'd0, cy2[0] & ~ROW_ODD};
    assign grid_index[b] = {node_row, 4'd0} - {3'd0, node_row, 1'b0} + {4'd0, node_column};
  end

  // fractions
  always_ff @(posedge clk) begin
    if (advance) begin
      fx3 <= 16'(({15'd0, rx2} * 29'd21845) >> 12);
      ry3 <= 8'(y2 - {1'b0, cy2, 7'd0} - {2'd0, cy2, 6'd0});
      cx_odd3 <= cx2[0];
      cy_odd3 <= cy2[0];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      fx4 <= fx3;
      fy4 <= 16'(({15'd0, ry3} * 23'd21845) >> 6);
      cx_odd4 <= cx_odd3;
      cy_odd4 <= cy_odd3;
      fx <= fx4;
      fy <= fy4;
      cx_odd <= cx_odd4;
      cy_odd <= cy_odd4;
    end
  end

endmodule
