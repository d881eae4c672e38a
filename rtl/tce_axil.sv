// AXI4-Lite slave for the configuration registers and tables.
// It takes one access at a time, a write before a read that arrives with it,
// and passes it to tce_cfg as a four-phase request. While the engine is in
// reset no address is taken, and an access already taken is answered with
// SLVERR unless its ack had arrived.
module tce_axil (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_in_reset,

  // write address
  input  logic [15:0] awaddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  awprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        awvalid,
  output logic        awready,

  // write data
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  input  logic        wvalid,
  output logic        wready,

  // write response
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,

  // read address
  input  logic [15:0] araddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  arprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        arvalid,
  output logic        arready,

  // read data
  output logic [31:0] rdata,
  output logic [1:0]  rresp,
  output logic        rvalid,
  input  logic        rready,

  // request to tce_cfg
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_data
);

  typedef enum logic [1:0] {
    COLLECT,
    REQUEST,
    RESPOND
  } state_t;

  state_t state;
  state_t state_next;

  logic awready_reg;
  logic wready_reg;
  logic arready_reg;
  logic address_held;
  logic data_held;
  logic address_held_next;
  logic data_held_next;
  logic aborted;
  logic response_error;

  logic address_accept;
  logic data_accept;
  logic read_accept;
  logic write_complete;
  logic response_accept;
  logic read_first;

  // handshakes
  assign awready = awready_reg & ~core_in_reset;
  assign wready = wready_reg;
  assign arready = arready_reg & ~core_in_reset;

  assign address_accept = awvalid & awready;
  assign data_accept = wvalid & wready;
  assign read_accept = arvalid & arready;
  assign write_complete = (address_held | address_accept) & (data_held | data_accept);
  assign response_accept = (bvalid & bready) | (rvalid & rready);

  // next state
  always_comb begin
    state_next = state;
    address_held_next = address_held | address_accept;
    data_held_next = data_held | data_accept;

    case (state)
      COLLECT: begin
        if (write_complete) begin
          address_held_next = 1'b0;
          data_held_next = 1'b0;
          state_next = (core_in_reset | aborted) ? RESPOND : REQUEST;
        end else if (read_accept) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (ack | core_in_reset) begin
          state_next = RESPOND;
        end
      end
      default: begin
        if (response_accept) begin
          state_next = COLLECT;
        end
      end
    endcase
  end

  // A read is taken only when no write is valid or half collected, and the
  // address ready signals are never high together, so a write always goes
  // first.
  assign read_first = arvalid & ~awvalid & ~wvalid & ~address_held_next & ~data_held_next;

  // control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= COLLECT;
      awready_reg <= 1'b1;
      wready_reg <= 1'b1;
      arready_reg <= 1'b0;
      address_held <= 1'b0;
      data_held <= 1'b0;
      aborted <= 1'b0;
      request <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      state <= state_next;
      address_held <= address_held_next;
      data_held <= data_held_next;
      awready_reg <= (state_next == COLLECT) & ~address_held_next & ~read_first;
      wready_reg <= (state_next == COLLECT) & ~data_held_next & ~read_first;
      arready_reg <= (state_next == COLLECT) & read_first;

      // a write address held across an engine reset fails when its data comes
      if (state == COLLECT && write_complete) begin
        aborted <= 1'b0;
      end else if (core_in_reset && address_held) begin
        aborted <= 1'b1;
      end

      if (state == COLLECT) begin
        request <= (write_complete & ~core_in_reset & ~aborted) | (~write_complete & read_accept);
      end else if (state == REQUEST && (ack || core_in_reset)) begin
        request <= 1'b0;
      end

      if (state == COLLECT && write_complete && (core_in_reset || aborted)) begin
        bvalid <= 1'b1;
      end else if (state == REQUEST && (ack || core_in_reset)) begin
        bvalid <= request_write;
        rvalid <= ~request_write;
      end else if (response_accept) begin
        bvalid <= 1'b0;
        rvalid <= 1'b0;
      end
    end
  end

  // request fields
  always_ff @(posedge clk) begin
    if (address_accept) begin
      request_address <= awaddr;
    end else if (read_accept) begin
      request_address <= araddr;
    end

    if (data_accept) begin
      request_data <= wdata;
      request_strobe <= wstrb;
    end

    if (state == COLLECT && (write_complete || read_accept)) begin
      request_write <= write_complete;
    end
  end

  // response, where an ack beats an engine reset seen in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_error <= 1'b0;
    end else if (state == COLLECT && write_complete && (core_in_reset || aborted)) begin
      response_error <= 1'b1;
    end else if (state == REQUEST && ack) begin
      response_error <= ack_error;
    end else if (state == REQUEST && core_in_reset) begin
      response_error <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == REQUEST && ack) begin
      rdata <= ack_data;
    end else if (state == REQUEST && core_in_reset) begin
      rdata <= '0;
    end
  end

  assign bresp = {response_error, 1'b0};
  assign rresp = {response_error, 1'b0};

endmodule
