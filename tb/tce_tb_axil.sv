// AXI4-Lite master and protocol monitor of the testbench
module tce_tb_axil (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        core_reset_n,
  output logic [15:0] awaddr,
  output logic [2:0]  awprot,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [15:0] araddr,
  output logic [2:0]  arprot,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] LOST = 2'b11;
  localparam int TIMEOUT = 4000;

  int errors = 0;
  bit armed = 0;

  // channel state, also read by the sequencer
  int epoch = 0;
  bit aw_done = 0;
  bit w_done = 0;
  bit b_done = 0;
  bit ar_done = 0;
  bit r_done = 0;

  initial begin
    awaddr = '0;
    awprot = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b1;
    araddr = '0;
    arprot = '0;
    arvalid = 1'b0;
    rready = 1'b1;
  end

  function automatic void error(string text);
    errors++;
    if (errors <= 20) $display("[%0t] AXI error: %s", $realtime, text);
  endfunction

  // Requests go to one process below, so that the handshake code is compiled once.
  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_BOTH = 2;
  localparam int OP_AW = 3;
  localparam int OP_W = 4;
  localparam int OP_AR = 5;
  localparam int OP_B = 6;

  int posted = 0;
  int served = 0;
  int op = OP_WRITE;
  logic [15:0] op_addr = '0;
  logic [15:0] op_read_addr = '0;
  logic [31:0] op_data = '0;
  logic [3:0] op_strb = '0;
  logic [1:0] got_bresp = LOST;
  logic [1:0] got_rresp = LOST;
  logic [31:0] got_rdata = '0;

  // expected outcome, checked by the process when the access ends
  bit check_resp = 0;
  logic [1:0] want_resp = OKAY;
  bit check_data = 0;
  logic [31:0] want_data = '0;
  string label = "";

  // Starts an access without waiting for it. The previous one must have finished.
  task automatic post(input int kind, input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                      input logic [15:0] read_addr);
    if (served != posted)
      error("an access was posted while another was in progress");
    op = kind;
    op_addr = addr;
    op_data = data;
    op_strb = strb;
    op_read_addr = read_addr;
    aw_done = 0;
    w_done = 0;
    b_done = 0;
    ar_done = 0;
    r_done = 0;
    got_bresp = LOST;
    got_rresp = LOST;
    got_rdata = '0;
    check_resp = 0;
    check_data = 0;
    posted++;
  endtask

  task automatic finish();
    wait (served == posted);
  endtask

  // One access, checked against its expected response and, for reads, data.
  task automatic access(input int kind, input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                        input logic [1:0] resp, input bit compare, input logic [31:0] value, input string name);
    post(kind, addr, data, strb, addr);
    check_resp = 1;
    want_resp = resp;
    check_data = compare;
    want_data = value;
    label = name;
    finish();
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       output logic [1:0] resp);
    post(OP_WRITE, addr, data, strb, addr);
    finish();
    resp = got_bresp;
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    post(OP_READ, addr, '0, '0, addr);
    finish();
    data = got_rdata;
    resp = got_rresp;
  endtask

  function automatic string resp_name(logic [1:0] resp);
    case (resp)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      LOST: return "DECERR or no response";
      default: return $sformatf("%b", resp);
    endcase
  endfunction

  function automatic void check_outcome();
    string what = op == OP_READ ? $sformatf("read of 0x%04h", op_read_addr) :
                  $sformatf("write of 0x%08h (strobes %b) to 0x%04h", op_data, op_strb, op_addr);
    logic [1:0] resp = op == OP_READ ? got_rresp : got_bresp;
    string prefix = label == "" ? string'("") : {label, ": "};
    if (check_resp && resp != want_resp)
      error($sformatf("%s%s answered %s, expected %s", prefix, what, resp_name(resp), resp_name(want_resp)));
    else if (check_data && got_rdata !== want_data)
      error($sformatf("%s%s returned 0x%08h, expected 0x%08h", prefix, what, got_rdata, want_data));
  endfunction

  // Withdraws every request at axil_rst_n, as a master in reset does.
  task automatic abort();
    epoch++;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
  endtask

  // Inputs change DRIVE_NS after an edge and are sampled on the edge, which keeps the bench's processes out of
  // a race with the slave's flops.
  localparam realtime DRIVE_NS = 0.1;
  realtime drive_time = -1.0;

  task automatic align();
    if ($realtime != drive_time) begin
      @(posedge clk);
      #(DRIVE_NS);
      drive_time = $realtime;
    end
  endtask

  initial begin
    int my_epoch;
    bit need_aw, need_w, need_b, need_ar, need_r;
    bit aw_hit, w_hit, b_hit, ar_hit, r_hit;
    bit finished;
    forever begin
      wait (posted != served);
      my_epoch = epoch;
      align();
      if (epoch == my_epoch) begin
        need_aw = op == OP_WRITE || op == OP_BOTH || op == OP_AW;
        need_w = op == OP_WRITE || op == OP_BOTH || op == OP_W;
        need_b = op == OP_WRITE || op == OP_BOTH || op == OP_B;
        need_ar = op == OP_READ || op == OP_BOTH || op == OP_AR;
        need_r = op == OP_READ || op == OP_BOTH;
        if (need_aw) begin
          awaddr = op_addr;
          awprot = 3'(op_addr);
          awvalid = 1'b1;
        end
        if (need_w) begin
          wdata = op_data;
          wstrb = op_strb;
          wvalid = 1'b1;
        end
        if (need_ar) begin
          araddr = op_read_addr;
          arprot = 3'(op_read_addr >> 2);
          arvalid = 1'b1;
        end
        finished = 0;
        for (int wait_edges = 0; wait_edges < TIMEOUT && !finished; wait_edges++) begin
          @(posedge clk);
          aw_hit = awvalid && awready;
          w_hit = wvalid && wready;
          b_hit = bvalid && bready;
          ar_hit = arvalid && arready;
          r_hit = rvalid && rready;
          if (aw_hit) aw_done = 1;
          if (w_hit) w_done = 1;
          if (ar_hit) ar_done = 1;
          if (b_hit) begin
            b_done = 1;
            got_bresp = bresp;
          end
          if (r_hit) begin
            r_done = 1;
            got_rresp = rresp;
            got_rdata = rdata;
          end
          #(DRIVE_NS);
          drive_time = $realtime;
          if (epoch != my_epoch)
            break;
          if (aw_hit) begin
            awvalid = 1'b0;
            need_aw = 0;
          end
          if (w_hit) begin
            wvalid = 1'b0;
            need_w = 0;
          end
          if (ar_hit) begin
            arvalid = 1'b0;
            need_ar = 0;
          end
          if (b_hit)
            need_b = 0;
          if (r_hit)
            need_r = 0;
          finished = !(need_aw || need_w || need_b || need_ar || need_r);
        end
        if (!finished && epoch == my_epoch)
          error($sformatf("access %0d to 0x%04h never finished (aw %b w %b b %b ar %b r %b)", op, op_addr, aw_done,
                          w_done, b_done, ar_done, r_done));
        else if (finished)
          check_outcome();
      end
      served = posted;
    end
  end

  // protocol monitor
  logic b_stalled = 1'b0;
  logic r_stalled = 1'b0;
  logic [1:0] b_held = '0;
  logic [1:0] r_held_resp = '0;
  logic [31:0] r_held_data = '0;
  int aw_open = 0;
  int w_open = 0;
  int ar_open = 0;
  int core_low_edges = 0;

  // The slave sees rst_n through a synchronizer, so it may still take new accesses on the first three edges
  // after the pin falls.
  always @(posedge clk) begin
    core_low_edges <= core_reset_n ? 0 : core_low_edges + 1;
    if (armed && core_low_edges >= 3 && (awvalid && awready || arvalid && arready))
      error("new access accepted while the engine is in reset");
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      if (armed && (awready || wready || arready || bvalid || rvalid))
        error($sformatf("awready %b, wready %b, arready %b, bvalid %b, rvalid %b while axil_rst_n is low", awready,
                        wready, arready, bvalid, rvalid));
      b_stalled = 1'b0;
      r_stalled = 1'b0;
      aw_open = 0;
      w_open = 0;
      ar_open = 0;
    end else if (armed) begin
      if (b_stalled && (!bvalid || bresp != b_held))
        error("bvalid or bresp changed before bready");
      if (r_stalled && (!rvalid || rresp != r_held_resp || rdata != r_held_data))
        error("rvalid, rresp or rdata changed before rready");

      if (awvalid && awready) begin
        if (aw_open > 0)
          error("second write address accepted before the first write was answered");
        aw_open++;
      end
      if (wvalid && wready) begin
        if (w_open > 0)
          error("second write data accepted before the first write was answered");
        w_open++;
      end
      if (arvalid && arready) begin
        if (ar_open > 0)
          error("second read address accepted before the first read was answered");
        ar_open++;
      end
      if (bvalid && bready) begin
        if (aw_open == 0 || w_open == 0)
          error("write response without an accepted write");
        aw_open = aw_open > 0 ? aw_open - 1 : 0;
        w_open = w_open > 0 ? w_open - 1 : 0;
      end
      if (rvalid && rready) begin
        if (ar_open == 0)
          error("read response without an accepted read");
        ar_open = ar_open > 0 ? ar_open - 1 : 0;
      end

      b_stalled = bvalid && !bready;
      b_held = bresp;
      r_stalled = rvalid && !rready;
      r_held_resp = rresp;
      r_held_data = rdata;
    end
  end
endmodule
