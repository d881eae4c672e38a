// Control registers and table access on the core clock.
// The request address from tce_axil is decoded into registers one cycle
// before the request is served, and a request is served only after it has
// been seen low once since reset, so one left over from before an engine
// reset is never served. Table words are built in a staging register shared
// by both tables and reach the memories through the table port of tce_tri.
module tce_cfg
  import tce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // request from tce_axil
  input  logic        request,
  input  logic        request_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] request_address,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] request_data,
  input  logic [3:0]  request_strobe,
  output logic        ack,
  output logic        ack_error,
  output logic [31:0] ack_data,

  // engine control and status
  output logic        run,
  output logic [11:0] min_contrast,
  output logic [12:0] base_row0,
  output logic [12:0] base_row1,
  input  logic        stripe_start,
  input  logic        stripe_parity,
  input  logic        frame_error,
  input  logic        front_idle,
  input  logic        tri_idle,

  // table port
  output logic        tbl_request,
  output logic        tbl_write,
  output logic        tbl_plane,
  output logic [10:0] tbl_address,
  output logic [77:0] tbl_write_data,
  input  logic [77:0] tbl_read_data,
  input  logic        tbl_done
);

  localparam logic [31:0] DESIGN_ID = 32'h7CE0_0001;
  localparam logic [9:0] GRID_WORDS = 10'(GRID_NODES * GRID_NODES);

  typedef enum logic [1:0] {
    WAIT_REQUEST,
    WAIT_TABLE,
    HOLD_ACK
  } state_t;

  state_t state;

  logic armed;
  logic decoded;
  logic abandoned;
  logic [31:0] staged_high;

  logic [ROW_BITS-1:0] first_row;
  logic frame_error_flag;
  logic parity;

  // inputs from the engine
  logic stripe_start_reg;
  logic stripe_parity_reg;
  logic frame_error_reg;
  logic idle_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stripe_start_reg <= 1'b0;
      frame_error_reg <= 1'b0;
      idle_reg <= 1'b1;
    end else begin
      stripe_start_reg <= stripe_start;
      frame_error_reg <= frame_error;
      idle_reg <= front_idle & tri_idle;
    end
  end

  always_ff @(posedge clk) begin
    stripe_parity_reg <= stripe_parity;
  end

  // grid node n = 28 j + i goes to {j, i}, with j = n / 28 (exact for
  // n < 784) and i = n - 28 j, which in five bits is n + 4 j
  logic [9:0] node;
  // verilator lint_off UNUSEDSIGNAL
  logic [14:0] row_product;
  // verilator lint_on UNUSEDSIGNAL
  logic [4:0] grid_row;
  logic [4:0] grid_column;

  assign node = request_address[12:3];
  assign row_product = node[9:2] * 8'd147;
  assign grid_row = row_product[14:10];
  assign grid_column = node[4:0] + {grid_row[2:0], 2'b00};

  // Address decode. The registers follow the request address while no
  // access is in progress and hold during a table access, so they also
  // drive the table port.
  logic is_register;
  logic is_grid;
  logic is_plane;
  logic last_part;
  logic [2:0] register_index;
  logic [1:0] read_part;

  always_ff @(posedge clk) begin
    if (state == WAIT_REQUEST) begin
      is_register <= request_address[15:5] == '0 && request_address[4:2] <= 3'd5;
      is_grid <= request_address[15:13] == 3'b001 && node < GRID_WORDS;
      is_plane <= request_address[15] && request_address[3:2] != 2'b11;
      last_part <= request_address[15] ? request_address[3] : request_address[2];
      register_index <= request_address[4:2];
      read_part <= request_address[15] ? request_address[3:2] : {1'b0, request_address[2]};
      tbl_address <= request_address[15] ? request_address[14:4] : {1'b0, grid_row, grid_column};
      tbl_write <= request_write;
    end
  end

  assign tbl_plane = is_plane;

  // serve
  logic table_open;
  logic refused;
  logic serve;
  logic answer_now;
  logic table_access;
  logic stage_write;

  assign table_open = ~run & idle_reg & (~request_write | (&request_strobe));
  assign refused = ~is_register & ~((is_grid | is_plane) & table_open);
  assign serve = state == WAIT_REQUEST && armed && decoded && request;

  // registers, staging writes and refusals are answered at once
  assign answer_now = serve & (refused | is_register | (request_write & ~last_part));
  assign table_access = serve & ~answer_now;
  assign stage_write = answer_now & ~refused & ~is_register;

  // register read and byte merge
  logic [31:0] register_value;
  logic [ROW_BITS-1:0] byte_mask;
  logic [ROW_BITS-1:0] written;
  logic register_write;
  logic write_ctrl;
  logic write_status;
  logic write_min_contrast;
  logic write_first_row;

  always_comb begin
    case (register_index)
      3'd0: register_value = DESIGN_ID;
      3'd1: register_value = {31'd0, run};
      3'd2: register_value = {29'd0, parity, frame_error_flag, idle_reg};
      3'd3: register_value = {20'd0, min_contrast};
      3'd4: register_value = {19'd0, first_row};
      3'd5: register_value = {3'd0, base_row1, 3'd0, base_row0};
      default: register_value = '0;
    endcase
  end

  // no writable field reaches past bit 12
  assign byte_mask = {{5{request_strobe[1]}}, {8{request_strobe[0]}}};
  assign written = (register_value[ROW_BITS-1:0] & ~byte_mask) | (request_data[ROW_BITS-1:0] & byte_mask);

  assign register_write = serve & is_register & request_write;
  assign write_ctrl = register_write && register_index == 3'd1;
  assign write_status = register_write && register_index == 3'd2;
  assign write_min_contrast = register_write && register_index == 3'd3;
  assign write_first_row = register_write && register_index == 3'd4;

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      min_contrast <= MIN_CONTRAST_RESET;
      first_row <= '0;
      base_row0 <= '0;
      base_row1 <= '0;
      frame_error_flag <= 1'b0;
      parity <= 1'b0;
    end else begin
      if (write_ctrl) begin
        run <= written[0];
      end

      if (write_min_contrast) begin
        min_contrast <= written[11:0] < MIN_CONTRAST_FLOOR ? MIN_CONTRAST_FLOOR : written[11:0];
      end

      // a software write beats the advance, and the slot takes the old value
      if (write_first_row) begin
        first_row <= written;
      end else if (stripe_start_reg) begin
        first_row <= first_row + ROW_BITS'(ROWS);
      end

      if (stripe_start_reg && !stripe_parity_reg) begin
        base_row0 <= first_row;
      end

      if (stripe_start_reg && stripe_parity_reg) begin
        base_row1 <= first_row;
      end

      if (stripe_start_reg) begin
        parity <= ~parity;
      end

      // a new error wins over a clear in the same cycle
      if (frame_error_reg) begin
        frame_error_flag <= 1'b1;
      end else if (write_status && request_strobe[0] && request_data[1]) begin
        frame_error_flag <= 1'b0;
      end
    end
  end

  // request sequencing
  logic table_done_kept;

  assign table_done_kept = state == WAIT_TABLE && tbl_done && request && !abandoned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_REQUEST;
      armed <= 1'b0;
      decoded <= 1'b0;
      abandoned <= 1'b0;
      tbl_request <= 1'b0;
    end else begin
      if (!request) begin
        armed <= 1'b1;
      end

      decoded <= state == WAIT_REQUEST && request;

      // a request that falls during a table access was dropped by an AXI reset
      if (state == WAIT_REQUEST) begin
        abandoned <= 1'b0;
      end else if (!request) begin
        abandoned <= 1'b1;
      end

      tbl_request <= table_access;

      case (state)
        WAIT_REQUEST: begin
          if (answer_now) begin
            state <= HOLD_ACK;
          end else if (table_access) begin
            state <= WAIT_TABLE;
          end
        end
        WAIT_TABLE: begin
          if (tbl_done) begin
            state <= table_done_kept ? HOLD_ACK : WAIT_REQUEST;
          end
        end
        default: begin
          if (!request) begin
            state <= WAIT_REQUEST;
          end
        end
      endcase
    end
  end

  // The ack is set from the state before the edge and cleared only by the
  // falling request, never by the engine reset. An access that took effect at
  // the edge where the reset arrived is then still seen and answered OKAY.
  always_ff @(posedge clk) begin
    if (!request) begin
      ack <= 1'b0;
    end else if (answer_now || table_done_kept) begin
      ack <= 1'b1;
    end
  end

  // response data
  always_ff @(posedge clk) begin
    if (serve) begin
      ack_error <= refused;
      ack_data <= (refused || request_write || !is_register) ? '0 : register_value;
    end else if (state == WAIT_TABLE && tbl_done) begin
      case (read_part)
        2'd0: ack_data <= tbl_read_data[31:0];
        2'd1: ack_data <= tbl_read_data[63:32];
        default: ack_data <= {18'd0, tbl_read_data[77:64]};
      endcase
    end
  end

  // The low staged part lives in bits 31:0 of the write data register, which
  // no commit changes. The plane's +4 part needs its own register because a
  // grid commit fills bits 63:32.
  always_ff @(posedge clk) begin
    if (stage_write && !read_part[0]) begin
      tbl_write_data[31:0] <= request_data;
    end

    if (stage_write && read_part[0]) begin
      staged_high <= request_data;
    end

    if (table_access && request_write) begin
      tbl_write_data[63:32] <= is_plane ? staged_high : request_data;
      tbl_write_data[77:64] <= is_plane ? request_data[13:0] : 14'd0;
    end
  end

endmodule
