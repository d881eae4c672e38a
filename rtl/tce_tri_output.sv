// Output buffer of the point stream.
// The port registers are loaded from a three-entry buffer. The pipeline may
// advance in the next cycle only while the buffer has room for the point that
// this cycle may write and the one after it, counting no drain, so the raw
// m_tready reaches only the port registers and the buffer's read side.
module tce_tri_output (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write,
  input  logic [127:0] write_data,
  input  logic         write_last,

  input  logic         advance,
  output logic         room_next,
  output logic         busy,

  output logic [127:0] m_tdata,
  output logic         m_tvalid,
  input  logic         m_tready,
  output logic         m_tlast
);

  localparam int DEPTH = 3;

  logic [128:0] buffer [DEPTH];
  logic [1:0]   write_slot;
  logic [1:0]   read_slot;
  logic [1:0]   count;
  logic         present;
  logic         take;
  logic         move;
  logic         stored;
  logic [128:0] next_beat;

  assign present = (count != 2'd0);
  assign take = ~m_tvalid | m_tready;
  assign move = take & present;
  assign stored = write & advance;

  // buffer
  always_ff @(posedge clk) begin
    if (stored) begin
      buffer[write_slot] <= {write_last, write_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 2'd0;
      read_slot <= 2'd0;
      count <= 2'd0;
    end else begin
      if (stored) begin
        write_slot <= (write_slot == 2'(DEPTH - 1)) ? 2'd0 : write_slot + 2'd1;
      end
      if (move) begin
        read_slot <= (read_slot == 2'(DEPTH - 1)) ? 2'd0 : read_slot + 2'd1;
      end
      count <= count + {1'b0, stored} - {1'b0, move};
    end
  end

  // port registers
  always_comb begin
    case (read_slot)
      2'd1: next_beat = buffer[1];
      2'd2: next_beat = buffer[2];
      default: next_beat = buffer[0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (move) begin
      m_tdata <= next_beat[127:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_tlast <= 1'b0;
    end else if (move) begin
      m_tlast <= next_beat[128];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_tvalid <= 1'b0;
    end else if (take) begin
      m_tvalid <= present;
    end
  end

  // room one cycle ahead
  assign room_next = ({1'b0, count} + {2'd0, stored}) < 3'(DEPTH);

  assign busy = present | m_tvalid;

endmodule
