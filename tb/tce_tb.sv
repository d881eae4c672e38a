// Ericeira-TCE top-level testbench
module tce_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ROW_BEATS = 1280;
  localparam int FRAME_BEATS = 5120;
  localparam int STRIPE_BEATS = 15 * FRAME_BEATS;
  localparam int GRID_WORDS = 784;
  localparam int PLANE_WORDS = 2048;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] MIN_CONTRAST = 16'h000C;
  localparam logic [15:0] FIRST_ROW = 16'h0010;
  localparam logic [15:0] BASE_ROW = 16'h0014;
  localparam logic [15:0] GRID = 16'h2000;
  localparam logic [15:0] PLANE = 16'h8000;
  localparam logic [31:0] ID_VALUE = 32'h7CE0_0001;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] LOST = 2'b11;

  // clocks and resets
  real period_ns = 0.943;
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  // The pins fall at time zero, so that the synchronizers' asynchronous clear also acts on a random start.
  logic rst_n = 1'b1;
  logic axil_rst_n = 1'b1;
  longint cycle = 0;

  // Both clocks come from one process, so that every axil_clk edge falls on a clk rising edge.
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      axil_clk = !axil_clk;
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // design
  logic [63:0]  pix_tdata;
  logic         pix_tvalid;
  logic         pix_tready;
  logic         pix_tlast;
  logic         pix_tuser;
  logic [127:0] pt_tdata;
  logic         pt_tvalid;
  logic         pt_tready;
  logic         pt_tlast;
  logic         sink_ready;
  logic         point_hold = 1'b0;
  logic [15:0]  axil_awaddr;
  logic [2:0]   axil_awprot;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [15:0]  axil_araddr;
  logic [2:0]   axil_arprot;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [15:0]  scan_out;

  assign pt_tready = sink_ready && !point_hold;

  tce dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_pix_tdata    (pix_tdata),
    .s_pix_tvalid   (pix_tvalid),
    .s_pix_tready   (pix_tready),
    .s_pix_tlast    (pix_tlast),
    .s_pix_tuser    (pix_tuser),
    .m_pt_tdata     (pt_tdata),
    .m_pt_tvalid    (pt_tvalid),
    .m_pt_tready    (pt_tready),
    .m_pt_tlast     (pt_tlast),
    .s_axil_awaddr  (axil_awaddr),
    .s_axil_awprot  (axil_awprot),
    .s_axil_awvalid (axil_awvalid),
    .s_axil_awready (axil_awready),
    .s_axil_wdata   (axil_wdata),
    .s_axil_wstrb   (axil_wstrb),
    .s_axil_wvalid  (axil_wvalid),
    .s_axil_wready  (axil_wready),
    .s_axil_bresp   (axil_bresp),
    .s_axil_bvalid  (axil_bvalid),
    .s_axil_bready  (axil_bready),
    .s_axil_araddr  (axil_araddr),
    .s_axil_arprot  (axil_arprot),
    .s_axil_arvalid (axil_arvalid),
    .s_axil_arready (axil_arready),
    .s_axil_rdata   (axil_rdata),
    .s_axil_rresp   (axil_rresp),
    .s_axil_rvalid  (axil_rvalid),
    .s_axil_rready  (axil_rready),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .test_mode      (1'b0)
  );

  tce_tb_source u_source (
    .clk     (clk),
    .tdata   (pix_tdata),
    .tvalid  (pix_tvalid),
    .tready  (pix_tready),
    .tlast   (pix_tlast),
    .tuser   (pix_tuser)
  );

  tce_tb_sink u_sink (
    .clk     (clk),
    .reset_n (rst_n),
    .tdata   (pt_tdata),
    .tvalid  (pt_tvalid),
    .tready  (pt_tready),
    .tlast   (pt_tlast),
    .ready   (sink_ready)
  );

  tce_tb_axil u_axil (
    .clk          (axil_clk),
    .reset_n      (axil_rst_n),
    .core_reset_n (rst_n),
    .awaddr       (axil_awaddr),
    .awprot       (axil_awprot),
    .awvalid      (axil_awvalid),
    .awready      (axil_awready),
    .wdata        (axil_wdata),
    .wstrb        (axil_wstrb),
    .wvalid       (axil_wvalid),
    .wready       (axil_wready),
    .bresp        (axil_bresp),
    .bvalid       (axil_bvalid),
    .bready       (axil_bready),
    .araddr       (axil_araddr),
    .arprot       (axil_arprot),
    .arvalid      (axil_arvalid),
    .arready      (axil_arready),
    .rdata        (axil_rdata),
    .rresp        (axil_rresp),
    .rvalid       (axil_rvalid),
    .rready       (axil_rready)
  );

  // case data
  string cases = "tests/cases";
  logic [31:0] params [6];
  logic [63:0] grid [GRID_WORDS];
  logic [77:0] plane [PLANE_WORDS];
  int min_contrast = 0;
  int first_row = 0;
  int beats_total = 0;
  int points_total = 0;
  int frame_error = 0;
  int stripes_total = 0;

  // run state
  string test = "workload";
  string step_name = "start";
  int errors = 0;
  bit armed = 0;
  longint limit_cycles = 400000;

  // Stream counters live here, so that a hold starts and ends on the exact edge.
  int pix_count = 0;
  longint pix_first = -1;
  longint pix_last = -1;
  int pt_count = 0;
  int hold_at_beat = -1;
  int release_at_beat = -1;
  longint release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
  longint window_end = -1;
  int window_points = 0;
  int window_gaps = 0;
  int gap_offsets [8];
  int count_epoch = 0;
  int seen_epoch = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (seen_epoch != count_epoch) begin
      seen_epoch = count_epoch;
      pix_count = 0;
      pix_first = -1;
      pix_last = -1;
      pt_count = 0;
      release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
      window_end = -1;
      window_points = 0;
      window_gaps = 0;
    end
    if (pix_tvalid && pix_tready) begin
      if (pix_count == 0)
        pix_first = cycle;
      pix_last = cycle;
      if (pix_count == hold_at_beat)
        point_hold <= 1'b1;
      if (pix_count == release_at_beat) begin
        point_hold <= 1'b0;
        release_cycle = cycle + 1;
      end
      pix_count++;
    end
    if (cycle >= release_cycle && window_end < 0 && !(pt_tvalid && pt_tready)) begin
      if (window_gaps < 8)
        gap_offsets[window_gaps] = int'(cycle - release_cycle);
      window_gaps++;
    end
    if (pt_tvalid && pt_tready) begin
      if (cycle >= release_cycle)
        window_points++;
      if (pt_count == points_total - 1)
        window_end = cycle;
      pt_count++;
    end
  end

  // no handshake while rst_n is low
  always @(posedge clk) begin
    if (armed && !rst_n && (pix_tready || pt_tvalid))
      error($sformatf("s_pix_tready %b, m_pt_tvalid %b while rst_n is low", pix_tready, pt_tvalid));
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle == limit_cycles) begin
      $display("[%0t] watchdog: no end after %0d cycles, in step '%s' (%0d beats, %0d points)", $realtime, cycle,
               step_name, pix_count, u_sink.received);
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  function automatic void error(string text);
    errors++;
    if (errors <= 30)
      $display("[%0t] error in step '%s': %s", $realtime, step_name, text);
  endfunction

  function automatic void step(string name);
    step_name = name;
    $display("[%0t] cycle %0d: %s", $realtime, cycle, name);
  endfunction

  function automatic string resp_name(logic [1:0] resp);
    case (resp)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      LOST: return "no response";
      default: return $sformatf("%b", resp);
    endcase
  endfunction

  // register access
  task automatic read_reg(input logic [15:0] addr, output logic [31:0] data);
    u_axil.access(u_axil.OP_READ, addr, '0, '0, OKAY, 0, '0, step_name);
    data = u_axil.got_rdata;
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] value, input string name);
    u_axil.access(u_axil.OP_READ, addr, '0, '0, OKAY, 1, value, name);
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data);
    u_axil.access(u_axil.OP_WRITE, addr, data, 4'hF, OKAY, 0, '0, step_name);
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              input logic [1:0] want);
    u_axil.access(u_axil.OP_WRITE, addr, data, strb, want, 0, '0, step_name);
  endtask

  // A refused read must return 0, so the data is checked whatever the response.
  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value, input logic [1:0] want);
    u_axil.access(u_axil.OP_READ, addr, '0, '0, want, 1, value, step_name);
  endtask

  // tables
  function automatic logic [31:0] table_part(logic [15:0] addr);
    int index;
    if (addr < PLANE) begin
      index = (addr - GRID) >> 3;
      return addr[2] ? grid[index][63:32] : grid[index][31:0];
    end
    index = (addr - PLANE) >> 4;
    case (addr[3:2])
      2'd0: return plane[index][31:0];
      2'd1: return plane[index][63:32];
      default: return {18'd0, plane[index][77:64]};
    endcase
  endfunction

  task automatic load_tables();
    logic [1:0] resp;
    int refused = 0;
    step("load the ray grid and plane table");
    for (int n = 0; n < GRID_WORDS; n++) begin
      for (int part = 0; part < 2; part++) begin
        u_axil.write(GRID + 16'(8 * n + 4 * part), table_part(GRID + 16'(8 * n + 4 * part)), 4'hF, resp);
        refused += resp != OKAY;
      end
    end
    for (int l = 0; l < PLANE_WORDS; l++) begin
      for (int part = 0; part < 3; part++) begin
        u_axil.write(PLANE + 16'(16 * l + 4 * part), table_part(PLANE + 16'(16 * l + 4 * part)), 4'hF, resp);
        refused += resp != OKAY;
      end
    end
    if (refused > 0)
      error($sformatf("%0d table writes were not answered OKAY while the engine was stopped", refused));
  endtask

  task automatic check_tables(input int samples);
    logic [15:0] addr;
    for (int i = 0; i < samples; i++) begin
      addr = GRID + 16'(8 * $urandom_range(GRID_WORDS - 1) + 4 * $urandom_range(1));
      expect_read(addr, table_part(addr), OKAY);
      addr = PLANE + 16'(16 * $urandom_range(PLANE_WORDS - 1) + 4 * $urandom_range(2));
      expect_read(addr, table_part(addr), OKAY);
    end
  endtask

  // case files
  task automatic load_case(input string name);
    string folder = {cases, "/", name};
    string tables = name == "geometry" ? folder : {cases, "/tables"};
    step($sformatf("load case %s", folder));
    for (int i = 0; i < 6; i++)
      params[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "/params.hex"}, params);
    if (params[5] === 32'hFFFF_FFFF) begin
      $display("error: %s/params.hex is missing or short", folder);
      $display("BENCH FAIL case files");
      $finish;
    end
    min_contrast = params[0];
    first_row = params[1];
    beats_total = params[2];
    points_total = params[3];
    frame_error = params[4];
    stripes_total = params[5];
    $display("case %s: MIN_CONTRAST %0d, FIRST_ROW %0d, %0d beats, %0d points, FRAME_ERROR %0d, %0d stripes", name,
             min_contrast, first_row, beats_total, points_total, frame_error, stripes_total);
    u_source.load({folder, "/pixels.hex"}, beats_total);
    u_sink.load({folder, "/points.hex"}, points_total);
    for (int n = 0; n < GRID_WORDS; n++)
      grid[n] = '1;
    for (int l = 0; l < PLANE_WORDS; l++)
      plane[l] = '1;
    $readmemh({tables, "/grid.hex"}, grid);
    $readmemh({tables, "/plane.hex"}, plane);
    if (grid[GRID_WORDS - 1] === '1 || plane[PLANE_WORDS - 1] === '1)
      error($sformatf("%s/grid.hex or %s/plane.hex is missing or short", tables, tables));
  endtask

  // resets
  localparam int CORE_RESET_MIN = 4;
  localparam int AXIL_RESET_MIN = 4;

  // In the reset_min run both pins are held from power-up for their minimum lengths only, so that a run from a
  // random start of the design tests those lengths.
  task automatic reset_both();
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    u_source.abort();
    u_axil.abort();
    if (test == "reset_min") begin
      fork
        begin
          repeat (CORE_RESET_MIN) @(posedge clk);
          #(0.2);
          rst_n = 1'b1;
        end
        begin
          repeat (AXIL_RESET_MIN) @(posedge axil_clk);
          #(0.2);
          axil_rst_n = 1'b1;
        end
      join
    end else begin
      repeat (8) @(posedge clk);
      #(0.2);
      rst_n = 1'b1;
      axil_rst_n = 1'b1;
    end
    repeat (4) @(posedge clk);
  endtask

  // Pulls the chosen resets at their minimum length, phase_ns after the call, and returns when the last pin rises.
  // Each pin is low across exactly its minimum number of rising edges.
  task automatic pull_min_resets(input bit core, input bit axil, input real phase_ns);
    #(phase_ns);
    if (core) begin
      rst_n = 1'b0;
      u_source.abort();
    end
    if (axil) begin
      axil_rst_n = 1'b0;
      u_axil.abort();
    end
    #(CORE_RESET_MIN * period_ns);
    if (core)
      rst_n = 1'b1;
    if (axil) begin
      #((2 * AXIL_RESET_MIN - CORE_RESET_MIN) * period_ns);
      axil_rst_n = 1'b1;
    end
  endtask

  // Waits for a clk edge that is (parity 1) or is not (parity 0) also a rising edge of axil_clk.
  task automatic clk_edge_of_parity(input bit parity);
    @(posedge clk);
    #(0.05);
    while (axil_clk != parity) begin
      @(posedge clk);
      #(0.05);
    end
  endtask

  // rst_n falls delay_ns from now and rises low_ns later
  task automatic pull_core_reset(input real delay_ns, input real low_ns);
    #(delay_ns);
    $display("rst_n falls with pixel tvalid %b tready %b, point tvalid %b tready %b", pix_tvalid, pix_tready,
             pt_tvalid, pt_tready);
    rst_n = 1'b0;
    u_source.abort();
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic pull_axil_reset(input real delay_ns, input real low_ns);
    #(delay_ns);
    axil_rst_n = 1'b0;
    u_axil.abort();
    #(low_ns);
    axil_rst_n = 1'b1;
  endtask

  task automatic check_reset_values();
    logic [15:0] addr [6] = '{ID, CTRL, STATUS, MIN_CONTRAST, FIRST_ROW, BASE_ROW};
    logic [31:0] value [6] = '{ID_VALUE, 32'h0, 32'h1, 32'd256, 32'h0, 32'h0};
    for (int i = 0; i < 6; i++)
      expect_reg(addr[i], value[i], "register after reset");
  endtask

  function automatic logic [31:0] contrast_value(int value);
    return (value & 32'hFFF) < 64 ? 32'd64 : value & 32'hFFF;
  endfunction

  task automatic configure();
    write_reg(MIN_CONTRAST, min_contrast);
    write_reg(FIRST_ROW, first_row);
    expect_reg(MIN_CONTRAST, contrast_value(min_contrast), "MIN_CONTRAST");
    expect_reg(FIRST_ROW, first_row & 32'h1FFF, "FIRST_ROW");
  endtask

  task automatic bring_up(input string name);
    load_case(name);
    step("reset");
    reset_both();
    armed = 1;
    u_axil.armed = 1;
    u_sink.armed = 1;
    check_reset_values();
    load_tables();
    check_tables(8);
    configure();
  endtask

  // streams
  task automatic restart_streams(input int gaps);
    @(posedge clk);
    count_epoch++;
    u_sink.restart();
    u_source.start(0, beats_total, gaps);
  endtask

  task automatic start_run(input int gaps);
    restart_streams(gaps);
    write_reg(CTRL, 32'h1);
  endtask

  task automatic wait_idle();
    logic [31:0] data;
    for (int poll = 0; poll < 2000; poll++) begin
      read_reg(STATUS, data);
      if (data[0])
        return;
      repeat (16) @(posedge axil_clk);
    end
    error("STATUS.IDLE never came back");
  endtask

  task automatic wait_points(input longint timeout);
    longint start = cycle;
    while (u_sink.received < points_total) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        error($sformatf("%0d of %0d beats accepted and %0d of %0d points received after %0d cycles", pix_count,
                        beats_total, u_sink.received, points_total, timeout));
        return;
      end
      if (pix_count == beats_total && u_sink.received < points_total && u_source.quiet == 0 && !pt_tvalid
          && cycle - pix_last > 20000) begin
        error($sformatf("every beat accepted, but only %0d of %0d points came", u_sink.received, points_total));
        return;
      end
    end
    if (beats_total % STRIPE_BEATS == 0)
      wait_idle();
    repeat (64) @(posedge clk);
    if (pix_count != beats_total)
      error($sformatf("%0d beats accepted, %0d sent", pix_count, beats_total));
    if (u_sink.received != points_total)
      error($sformatf("%0d points received, %0d expected", u_sink.received, points_total));
  endtask

  // Registers after a number of stripes since rst_n, all started with FIRST_ROW at base.
  task automatic check_rows(input int stripes, input int base);
    logic [12:0] slot [2];
    slot[0] = 0;
    slot[1] = 0;
    for (int s = 0; s < stripes; s++)
      slot[s & 1] = 13'(base + 4 * s);
    expect_reg(FIRST_ROW, {19'd0, 13'(base + 4 * stripes)}, "FIRST_ROW");
    expect_reg(BASE_ROW, {3'd0, slot[1], 3'd0, slot[0]}, "BASE_ROW");
    if (beats_total % STRIPE_BEATS == 0)
      expect_reg(STATUS, {29'd0, 1'(stripes), 1'(frame_error), 1'b1}, "STATUS");
  endtask

  task automatic hold_until_stall(input int quiet, input longint longest);
    longint start = cycle;
    while (u_source.quiet < quiet && cycle - start < longest && pix_count < beats_total)
      @(posedge clk);
    settle();
    $display("output held for %0d cycles, released at beat %0d with %0d points out (input %s)", cycle - start,
             pix_count, u_sink.received, u_source.quiet >= quiet ? string'("stalled") : string'("not stalled"));
    point_hold <= 1'b0;
  endtask

  // Inputs that the sequencer changes after waiting for an edge change a little after it.
  task automatic settle();
    #(0.1);
  endtask

  // final verdict
  task automatic finish();
    int total = errors + u_source.errors + u_sink.errors + u_axil.errors;
    $display("%0d point beats compared, %0d mismatches, %0d errors", u_sink.compared, u_sink.mismatches, total);
    if (u_sink.mismatches > 0)
      $display("first point mismatch at beat %0d of its stream", u_sink.first_bad);
    if (total == 0 && u_sink.mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors, %0d point mismatches", test, total, u_sink.mismatches);
    $finish;
  endtask

  // sustained workload and the two figures
  task automatic run_workload();
    real pixels_per_cycle;
    real points_per_cycle;
    limit_cycles = 400000;
    step("stream the stripe, output held in the last line frame");
    hold_at_beat = 14 * FRAME_BEATS;
    release_at_beat = STRIPE_BEATS - 1;
    start_run(0);
    wait_points(300000);
    check_rows(1, first_row);

    pixels_per_cycle = 4.0 * pix_count / (pix_last - pix_first + 1);
    points_per_cycle = window_end < 0 ? 0.0 : 1.0 * window_points / (window_end - release_cycle + 1);
    $display("%0d beats over cycles %0d to %0d, %0d points over cycles %0d to %0d", pix_count, pix_first, pix_last,
             window_points, release_cycle, window_end);
    $display("FIGURE pixels_per_cycle %.4f", pixels_per_cycle);
    $display("FIGURE points_per_cycle %.4f", points_per_cycle);
    if (pixels_per_cycle < 4.0)
      error($sformatf("pixels_per_cycle %.4f is below 4.0", pixels_per_cycle));
    if (points_per_cycle < 1.0) begin
      string offsets = "";
      for (int i = 0; i < window_gaps && i < 8; i++)
        offsets = {offsets, $sformatf(" %0d", gap_offsets[i])};
      error($sformatf("points_per_cycle %.4f is below 1.0: %0d cycles without a point, the first at%s cycles %s",
                      points_per_cycle, window_gaps, offsets, "after the release"));
    end
  endtask

  // one case, straight through
  task automatic run_case();
    limit_cycles = 200000 + 150000 * 3;
    step("stream the case");
    start_run(0);
    wait_points(160000 * stripes_total);
    check_rows(stripes_total, first_row);
  endtask

  // rst_n alone in mid-traffic
  task automatic after_core_reset();
    // The first access is presented on the first axil_clk edge after rst_n rises.
    write_reg(MIN_CONTRAST, 32'h80);
    expect_reg(MIN_CONTRAST, 32'h80, "MIN_CONTRAST after the first write");
    write_reg(MIN_CONTRAST, 32'd256);
    check_reset_values();
    check_tables(6);
  endtask


  task automatic run_reset_core();
    logic [1:0] resp;
    limit_cycles = 800000;

    step("rst_n while a pixel beat and a register write are in flight");
    start_run(0);
    while (pix_count < 2000)
      @(posedge clk);
    u_axil.post(u_axil.OP_WRITE, FIRST_ROW, 32'h0AA, 4'hF, FIRST_ROW);
    wait (u_axil.aw_done && u_axil.w_done);
    @(posedge clk);
    if (!(pix_tvalid && pix_tready))
      $display("note: no pixel handshake in the cycle before the reset");
    fork
      pull_core_reset(0.1, 12 * period_ns);
      begin
        // a new access while the engine is in reset waits for it
        #(6 * period_ns);
        u_axil.finish();
        resp = u_axil.got_bresp;
        expect_read(ID, ID_VALUE, OKAY);
      end
    join
    if (resp == LOST)
      error("the write in flight at rst_n got no response");
    $display("write in flight at rst_n answered %s", resp_name(resp));
    after_core_reset();

    step("rst_n between the address and the data of a write");
    u_axil.post(u_axil.OP_AW, FIRST_ROW, '0, '0, FIRST_ROW);
    u_axil.finish();
    pull_core_reset(0.2, 6 * period_ns);
    repeat (4) @(posedge axil_clk);
    u_axil.post(u_axil.OP_W, '0, 32'h0CC, 4'hF, '0);
    u_axil.finish();
    u_axil.post(u_axil.OP_B, '0, '0, '0, '0);
    u_axil.finish();
    if (u_axil.got_bresp != SLVERR)
      error($sformatf("a write whose address came before rst_n and data after it answered %s",
                      resp_name(u_axil.got_bresp)));
    expect_reg(FIRST_ROW, 32'h0, "FIRST_ROW after a write cut by rst_n");

    step("rst_n with both streams stalled and a read in flight");
    configure();
    start_run(0);
    while (pix_count < 11 * FRAME_BEATS + 700)
      @(posedge clk);
    settle();
    point_hold <= 1'b1;
    begin
      longint start = cycle;
      while (u_source.quiet < 64 && cycle - start < 40000)
        @(posedge clk);
    end
    $display("input %s at beat %0d, %0d points out, m_pt_tvalid %b",
             u_source.quiet >= 64 ? string'("stalled") : string'("running"), pix_count, u_sink.received, pt_tvalid);
    settle();
    u_axil.post(u_axil.OP_READ, STATUS, '0, '0, STATUS);
    wait (u_axil.ar_done);
    @(posedge clk);
    pull_core_reset(period_ns - 0.05, 10 * period_ns);
    point_hold <= 1'b0;
    u_axil.finish();
    if (u_axil.got_rresp == LOST)
      error("the read in flight at rst_n got no response");
    $display("read in flight at rst_n answered %s", resp_name(u_axil.got_rresp));
    after_core_reset();

    step("rst_n with both streams moving and a write response held");
    configure();
    u_sink.ready_percent = 80;
    start_run(30);
    while (pix_count < 12 * FRAME_BEATS + 300 || u_sink.received < 50)
      @(posedge clk);
    settle();
    u_axil.bready = 1'b0;
    u_axil.post(u_axil.OP_WRITE, FIRST_ROW, 32'h0BB, 4'hF, FIRST_ROW);
    wait (axil_bvalid);
    @(posedge clk);
    for (int i = 0; i < 20000 && !(pt_tvalid && pt_tready && pix_tvalid && pix_tready); i++)
      @(posedge clk);
    pull_core_reset(0.47, 10 * period_ns);
    u_axil.bready = 1'b1;
    u_sink.ready_percent = 100;
    u_axil.finish();
    if (u_axil.got_bresp != OKAY)
      error($sformatf("a write answered before rst_n was then given %s", resp_name(u_axil.got_bresp)));
    after_core_reset();

    // The engine leaves reset on the second clk edge after the pin rises. The write is presented on the first,
    // second or third axil_clk edge after the rise, with the rise in either half of an axil_clk cycle, so one
    // of them comes in the first cycle after the engine leaves reset. The first beat of a white frame waits from
    // that cycle on, and must not be taken while RUN is 0.
    step("first accesses after rst_n at its minimum length");
    for (int parity = 0; parity < 2; parity++) begin
      for (int offset = 0; offset < 3; offset++) begin
        logic [31:0] row = 32'h0400 + 32'(16 * parity + offset);
        clk_edge_of_parity(1'(parity));
        count_epoch++;
        u_sink.restart();
        pull_min_resets(1'b1, 1'b0, 0.2);
        fork
          begin
            @(posedge clk);
            settle();
            u_source.start(0, beats_total, 0);
          end
          begin
            repeat (offset) @(posedge axil_clk);
            u_axil.post(u_axil.OP_WRITE, FIRST_ROW, row, 4'hF, FIRST_ROW);
            u_axil.finish();
          end
        join
        if (u_axil.got_bresp != OKAY)
          error($sformatf("a write presented %0d axil_clk edges after rst_n rose answered %s", offset + 1,
                          resp_name(u_axil.got_bresp)));
        expect_reg(FIRST_ROW, row, "FIRST_ROW written first after rst_n");
        if (pix_count != 0 || !pix_tvalid)
          error($sformatf("%0d beats taken after rst_n with RUN at 0, tvalid %b", pix_count, pix_tvalid));
      end
    end

    step("run the waiting white frame after rst_n");
    configure();
    write_reg(CTRL, 32'h1);
    wait_points(300000);
    check_rows(1, first_row);
  endtask

  // axil_rst_n alone while the engine streams
  task automatic axil_reset_then_check(input real delay_ns, input logic [31:0] row);
    pull_axil_reset(delay_ns, 6 * 2 * period_ns);
    u_axil.finish();
    u_axil.bready = 1'b1;
    u_axil.rready = 1'b1;
    expect_read(FIRST_ROW, row, OKAY);
  endtask

  task automatic run_reset_axil();
    logic [31:0] row;
    limit_cycles = 500000;
    step("stream the stripe");
    start_run(0);
    while (pix_count < 1000)
      @(posedge clk);
    row = 32'h0100;
    write_reg(FIRST_ROW, row);

    step("axil_rst_n after the write address alone");
    u_axil.post(u_axil.OP_AW, FIRST_ROW, '0, '0, FIRST_ROW);
    u_axil.finish();
    axil_reset_then_check(0.2, row);

    step("axil_rst_n after the write data alone");
    u_axil.post(u_axil.OP_W, '0, 32'h0555, 4'hF, '0);
    u_axil.finish();
    axil_reset_then_check(2 * period_ns - 0.05, row);
    row = 32'h0666;
    write_reg(FIRST_ROW, row);
    expect_reg(FIRST_ROW, row, "FIRST_ROW after a full write");

    step("axil_rst_n after address and data, before the response");
    u_axil.post(u_axil.OP_WRITE, FIRST_ROW, 32'h0777, 4'hF, FIRST_ROW);
    wait (u_axil.aw_done && u_axil.w_done);
    row = 32'h0777;
    axil_reset_then_check(0.05, row);

    step("axil_rst_n while the write response waits for bready");
    u_axil.bready = 1'b0;
    u_axil.post(u_axil.OP_WRITE, FIRST_ROW, 32'h0888, 4'hF, FIRST_ROW);
    wait (axil_bvalid);
    @(posedge axil_clk);
    row = 32'h0888;
    axil_reset_then_check(period_ns + 0.02, row);

    step("axil_rst_n after the read address, before the data");
    u_axil.rready = 1'b0;
    u_axil.post(u_axil.OP_AR, '0, '0, '0, MIN_CONTRAST);
    u_axil.finish();
    axil_reset_then_check(0.05, row);

    step("axil_rst_n while the read data waits for rready");
    u_axil.rready = 1'b0;
    u_axil.post(u_axil.OP_READ, '0, '0, '0, CTRL);
    wait (axil_rvalid);
    @(posedge axil_clk);
    axil_reset_then_check(0.3, row);

    // The slave leaves reset on the second axil_clk edge after the pin rises. The write is presented on the first,
    // second or third edge after the rise, with the rise in either half of an axil_clk cycle.
    step("first accesses after axil_rst_n at its minimum length");
    for (int parity = 0; parity < 2; parity++) begin
      for (int offset = 0; offset < 3; offset++) begin
        row = 32'h0900 + 32'(16 * parity + offset);
        clk_edge_of_parity(1'(parity));
        pull_min_resets(1'b0, 1'b1, 0.2);
        repeat (offset) @(posedge axil_clk);
        expect_write(FIRST_ROW, row, 4'hF, OKAY);
        expect_reg(FIRST_ROW, row, "FIRST_ROW written first after axil_rst_n");
      end
    end

    step("registers kept across axil_rst_n");
    expect_reg(CTRL, 32'h1, "CTRL");
    expect_reg(MIN_CONTRAST, contrast_value(min_contrast), "MIN_CONTRAST");
    if (pix_count >= beats_total - 2000)
      error("the stripe ended before the resets were done");
    wait_points(300000);
    expect_reg(BASE_ROW, {19'd0, 13'(first_row)}, "BASE_ROW");
  endtask

  // resets at their minimum length in every cycle of one access
  task automatic run_reset_min();
    localparam int NODE = 100;
    logic [1:0] resp;
    logic [1:0] check;
    logic [31:0] data;
    logic [63:0] word;
    logic [63:0] fresh;
    logic [31:0] high;
    logic [31:0] low;
    longint start;
    int length;
    bit accepted;
    bit answered;
    int effects [3];
    string reset_names [3] = '{"rst_n", "axil_rst_n", "both resets"};
    limit_cycles = 1000000;

    step("time one table write");
    word = grid[NODE];
    write_reg(GRID + 16'(8 * NODE), word[31:0]);
    u_axil.align();
    start = cycle;
    write_reg(GRID + 16'(8 * NODE + 4), word[63:32]);
    length = int'(cycle - start) + 2;
    $display("a table write takes %0d clk cycles from its request to its response", length - 2);

    for (int variant = 0; variant < 3; variant++) begin
      effects[variant] = 0;
      for (int kind = 0; kind < 2; kind++) begin
        for (int delay = 0; delay <= length; delay++) begin
          step($sformatf("%s at minimum length, %0d cycles into a table %s", reset_names[variant], delay,
                         kind == 0 ? string'("write") : string'("read")));
          fresh = {32'h0001_0000 + 32'(256 * variant + 16 * kind + delay), 32'h0002_0000 + 32'(delay)};
          if (kind == 0)
            write_reg(GRID + 16'(8 * NODE), fresh[31:0]);
          u_axil.align();
          if (kind == 0)
            u_axil.post(u_axil.OP_WRITE, GRID + 16'(8 * NODE + 4), fresh[63:32], 4'hF, '0);
          else
            u_axil.post(u_axil.OP_READ, '0, '0, '0, GRID + 16'(8 * NODE + 4 * (delay & 1)));
          repeat (delay) @(posedge clk);
          #(0.25 * period_ns);
          accepted = kind == 0 ? u_axil.aw_done && u_axil.w_done : u_axil.ar_done;
          answered = kind == 0 ? u_axil.b_done : u_axil.r_done;
          if (variant != 1) begin
            rst_n = 1'b0;
            u_source.abort();
          end
          if (variant != 0) begin
            axil_rst_n = 1'b0;
            u_axil.abort();
          end
          #(4 * period_ns);
          rst_n = 1'b1;
          if (variant != 0) begin
            #(4 * period_ns);
            axil_rst_n = 1'b1;
          end
          u_axil.finish();
          resp = kind == 0 ? u_axil.got_bresp : u_axil.got_rresp;
          data = u_axil.got_rdata;

          // first access after the reset reads the word back
          u_axil.read(GRID + 16'(8 * NODE + 4), high, check);
          if (check != OKAY)
            error($sformatf("table read in the first cycle after the reset answered %s", resp_name(check)));
          u_axil.read(GRID + 16'(8 * NODE), low, check);
          if (variant == 0 && resp == LOST)
            error("an access in flight at rst_n got no response");
          if (variant != 0 && !answered && resp != LOST)
            error("an access cut by axil_rst_n was answered");
          if (kind == 0) begin
            if ({high, low} != word && {high, low} != fresh)
              error($sformatf("grid word reads 0x%08h_%08h, neither the old 0x%016h nor the new 0x%016h", high, low,
                              word, fresh));
            else if (variant == 0 && resp == OKAY && {high, low} != fresh)
              error("a write answered OKAY around rst_n had no effect");
            else if (variant == 0 && resp == SLVERR && {high, low} != word)
              error($sformatf("a write answered SLVERR around rst_n took effect (%s before the reset)",
                              accepted ? string'("address and data accepted") : string'("not both accepted")));
            else if (variant == 1 && accepted && {high, low} != fresh)
              error("a write with address and data accepted before axil_rst_n had no effect");
            else if (variant == 1 && !accepted && {high, low} != word)
              error("a write not accepted before axil_rst_n took effect");
            if ({high, low} == fresh) begin
              word = fresh;
              effects[variant]++;
            end
          end else if (variant == 0 && resp == OKAY && data != ((delay & 1) != 0 ? word[63:32] : word[31:0])) begin
            error($sformatf("a read answered OKAY around rst_n returned 0x%08h", data));
          end
          if (variant != 1)
            check_reset_values();
        end
      end
    end
    $display("writes that took effect: %0d around rst_n, %0d around axil_rst_n, %0d around both", effects[0],
             effects[1], effects[2]);

    step("restore the grid word");
    write_reg(GRID + 16'(8 * NODE), grid[NODE][31:0]);
    write_reg(GRID + 16'(8 * NODE + 4), grid[NODE][63:32]);
    check_reset_values();
    check_tables(4);

    // Random states: each reset at its minimum length at a random beat of a stripe with gaps and backpressure, a
    // random cycle into a register access and a random phase of clk. The engine then streams a whole stripe that
    // is compared with the model, after axil_rst_n alone the stripe that it was in.
    u_sink.ready_percent = 70;
    for (int variant = 2; variant >= 0; variant--) begin
      int beat = $urandom_range(STRIPE_BEATS - 3000, 1000);
      int delay = $urandom_range(7);
      real phase_ns = period_ns * $urandom_range(95, 5) / 100.0;
      logic [31:0] row = 32'h0C00 + 32'(variant);
      step($sformatf("%s at minimum length, beat %0d of a stripe with gaps and backpressure, %0d cycles into a %s",
                     reset_names[variant], beat, delay, variant == 0 ? string'("read of ID") :
                     string'("write of FIRST_ROW")));
      configure();
      start_run(30);
      while (pix_count < beat)
        @(posedge clk);
      u_axil.align();
      if (variant == 0)
        u_axil.post(u_axil.OP_READ, '0, '0, '0, ID);
      else
        u_axil.post(u_axil.OP_WRITE, FIRST_ROW, row, 4'hF, FIRST_ROW);
      repeat (delay) @(posedge clk);
      accepted = variant == 0 ? u_axil.ar_done : u_axil.aw_done && u_axil.w_done;
      answered = variant == 0 ? u_axil.r_done : u_axil.b_done;
      pull_min_resets(variant != 1, variant != 0, phase_ns);
      u_axil.finish();
      resp = variant == 0 ? u_axil.got_rresp : u_axil.got_bresp;
      data = u_axil.got_rdata;
      $display("access %s before the reset, answered %s", accepted ? string'("accepted") : string'("not accepted"),
               resp_name(resp));
      if (variant == 0) begin
        if (resp == LOST)
          error("a read in flight at rst_n got no response");
        else if (resp == OKAY && data != ID_VALUE || resp == SLVERR && data != 0)
          error($sformatf("a read of ID around rst_n answered %s with 0x%08h", resp_name(resp), data));
      end
      if (variant == 1) begin
        if (!answered && resp != LOST)
          error("a write cut by axil_rst_n was answered");
        wait_points(400000);
        expect_reg(FIRST_ROW, accepted ? row : 32'(first_row + 4), "FIRST_ROW after a write around axil_rst_n");
        expect_reg(BASE_ROW, {19'd0, 13'(first_row)}, "BASE_ROW");
      end else begin
        check_reset_values();
        check_tables(4);
      end
    end
    u_sink.ready_percent = 100;

    step("run the stripe");
    configure();
    start_run(0);
    wait_points(300000);
    check_rows(1, first_row);
  endtask

  // dense peaks, output open and then held
  task automatic run_dense();
    limit_cycles = 700000;
    step("stream with the output open");
    start_run(0);
    wait_points(400000);
    check_rows(1, first_row);
    $display("input rate with the output open: %.4f pixels per cycle", 4.0 * pix_count / (pix_last - pix_first + 1));

    step("again, with m_pt_tready held low from the first point");
    write_reg(FIRST_ROW, first_row);
    restart_streams(0);
    wait (pt_tvalid);
    settle();
    point_hold <= 1'b1;
    begin
      int longest = 0;
      repeat (20000) begin
        @(posedge clk);
        longest = u_source.quiet > longest ? u_source.quiet : longest;
      end
      $display("output held for 20000 cycles from the first point, input stalled for up to %0d cycles at beat %0d",
               longest, pix_count);
      if (longest < 1000)
        error("the input did not stall while the output was held");
    end
    settle();
    point_hold <= 1'b0;
    wait_points(400000);
    expect_reg(BASE_ROW, {3'd0, 13'(first_row), 3'd0, 13'(first_row)}, "BASE_ROW");
    expect_reg(STATUS, {29'd0, 1'b0, 1'(frame_error), 1'b1}, "STATUS");
  endtask

  // three stripes, output held across the first boundary
  task automatic run_stripes();
    limit_cycles = 900000;
    step("three stripes, output held from the last line frame of the first");
    hold_at_beat = 14 * FRAME_BEATS;
    start_run(0);
    while (!point_hold)
      @(posedge clk);
    hold_until_stall(2000, 200000);
    wait_points(700000);
    check_rows(stripes_total, first_row);
  endtask

  // framing errors and gaps in the pixel stream
  task automatic run_framing();
    logic [31:0] data;
    limit_cycles = 200000 + 300000 * 3;
    step("stream with gaps of 0 to 3 cycles");
    start_run(30);
    wait_points(250000 * stripes_total);
    if (beats_total % STRIPE_BEATS == 0)
      check_rows(stripes_total, first_row);
    read_reg(STATUS, data);
    if (data[1] != 1'(frame_error))
      error($sformatf("STATUS.FRAME_ERROR is %b, expected %0d", data[1], frame_error));

    step("FRAME_ERROR is cleared by writing 1 only");
    write_reg(STATUS, 32'hFFFF_FFFD);
    read_reg(STATUS, data);
    if (data[1] != 1'(frame_error))
      error("writing 0 to FRAME_ERROR changed it");
    write_reg(STATUS, 32'h2);
    read_reg(STATUS, data);
    if (data[1])
      error("FRAME_ERROR still set after writing 1 to it");
  endtask

  // registers and tables, stopped and running
  task automatic run_tables();
    logic [1:0] resp;
    logic [31:0] data;
    logic [31:0] value;
    logic [15:0] addr;
    logic [15:0] unmapped [10];
    int outcome [3];
    limit_cycles = 600000;

    step("byte strobes on FIRST_ROW and CTRL");
    write_reg(FIRST_ROW, 32'h0000_1234);
    expect_write(FIRST_ROW, 32'hFFFF_FFFF, 4'b0001, OKAY);
    expect_reg(FIRST_ROW, 32'h0000_12FF, "FIRST_ROW after a write of byte 0");
    expect_write(FIRST_ROW, 32'h0000_0A00, 4'b0010, OKAY);
    expect_reg(FIRST_ROW, 32'h0000_0AFF, "FIRST_ROW after a write of byte 1");
    expect_write(FIRST_ROW, 32'h0000_0000, 4'b1100, OKAY);
    expect_write(FIRST_ROW, 32'h0000_0000, 4'b0000, OKAY);
    expect_reg(FIRST_ROW, 32'h0000_0AFF, "FIRST_ROW after writes of bytes 2 and 3");
    expect_write(FIRST_ROW, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_reg(FIRST_ROW, 32'h0000_1FFF, "FIRST_ROW after writing all ones");
    expect_write(CTRL, 32'h1, 4'b1110, OKAY);
    expect_reg(CTRL, 32'h0, "CTRL after a write without byte 0");

    step("read-only registers ignore writes");
    u_axil.write(ID, 32'h0, 4'hF, resp);
    expect_reg(ID, ID_VALUE, "ID after a write");
    u_axil.write(BASE_ROW, 32'hFFFF_FFFF, 4'hF, resp);
    expect_reg(BASE_ROW, 32'h0, "BASE_ROW after a write");
    u_axil.write(STATUS, 32'hFFFF_FFFD, 4'hF, resp);
    expect_reg(STATUS, 32'h1, "STATUS after a write");

    step("MIN_CONTRAST floor");
    for (int i = 0; i < 8; i++) begin
      value = i == 0 ? 0 : i == 1 ? 63 : i == 2 ? 64 : i == 3 ? 65 : i == 4 ? 32'hFFF : i == 5 ? 32'h1003F :
              i == 6 ? 32'hABCD_E040 : 32'd1;
      write_reg(MIN_CONTRAST, value);
      expect_reg(MIN_CONTRAST, contrast_value(value), $sformatf("MIN_CONTRAST after writing 0x%0h", value));
    end

    step("unmapped addresses");
    unmapped = '{16'h0018, 16'h001C, 16'h0100, 16'h1FFC, 16'h3880, 16'h3884, 16'h7FFC, 16'h800C, 16'hFFFC, 16'h4000};
    write_reg(GRID + 16'(8 * 5), 32'h0000_5A5A);
    foreach (unmapped[i]) begin
      expect_write(unmapped[i], 32'hDEAD_BEEF, 4'hF, SLVERR);
      u_axil.read(unmapped[i], data, resp);
      if (resp != SLVERR)
        error($sformatf("read of unmapped 0x%04h answered %s", unmapped[i], resp_name(resp)));
    end
    write_reg(GRID + 16'(8 * 5 + 4), grid[5][63:32]);
    expect_read(GRID + 16'(8 * 5), 32'h0000_5A5A, OKAY);
    expect_reg(FIRST_ROW, 32'h1FFF, "FIRST_ROW after unmapped writes");
    expect_reg(MIN_CONTRAST, 32'd64, "MIN_CONTRAST after unmapped writes");
    expect_reg(CTRL, 32'h0, "CTRL after unmapped writes");

    step("table writes with partial strobes");
    write_reg(GRID + 16'(8 * 6), 32'h0000_1111);
    expect_write(GRID + 16'(8 * 6 + 4), 32'h0000_2222, 4'b0111, SLVERR);
    expect_read(GRID + 16'(8 * 6 + 4), grid[6][63:32], OKAY);
    expect_read(GRID + 16'(8 * 6), grid[6][31:0], OKAY);
    expect_write(GRID + 16'(8 * 6), 32'h0000_3333, 4'b0011, SLVERR);
    expect_write(PLANE + 16'(16 * 7 + 8), 32'h0000_0001, 4'b1110, SLVERR);
    expect_read(PLANE + 16'(16 * 7 + 8), {18'd0, plane[7][77:64]}, OKAY);
    write_reg(GRID + 16'(8 * 6 + 4), 32'h0000_4444);
    expect_read(GRID + 16'(8 * 6), 32'h0000_1111, OKAY);
    expect_read(GRID + 16'(8 * 6 + 4), 32'h0000_4444, OKAY);

    step("the staging register is shared and kept after a commit");
    write_reg(PLANE + 16'(16 * 9), 32'h0A0A_0A0A);
    write_reg(PLANE + 16'(16 * 9 + 4), 32'h0B0B_0B0B);
    write_reg(PLANE + 16'(16 * 9 + 8), 32'h0000_0C0C);
    write_reg(PLANE + 16'(16 * 10 + 8), 32'h0000_0D0D);
    expect_read(PLANE + 16'(16 * 10), 32'h0A0A_0A0A, OKAY);
    expect_read(PLANE + 16'(16 * 10 + 4), 32'h0B0B_0B0B, OKAY);
    expect_read(PLANE + 16'(16 * 10 + 8), 32'h0000_0D0D, OKAY);
    write_reg(GRID + 16'(8 * 11), 32'h1212_1212);
    write_reg(PLANE + 16'(16 * 12 + 8), 32'h0000_1313);
    expect_read(PLANE + 16'(16 * 12), 32'h1212_1212, OKAY);
    expect_read(PLANE + 16'(16 * 12 + 4), 32'h0B0B_0B0B, OKAY);
    write_reg(GRID + 16'(8 * 11 + 4), 32'h1414_1414);
    expect_read(GRID + 16'(8 * 11), 32'h1212_1212, OKAY);

    step("a write and a read in the same cycle");
    u_axil.post(u_axil.OP_BOTH, FIRST_ROW, 32'h0321, 4'hF, FIRST_ROW);
    u_axil.finish();
    if (u_axil.got_bresp != OKAY || u_axil.got_rresp != OKAY || u_axil.got_rdata != 32'h0321)
      error($sformatf("a read together with a write of 0x321 returned 0x%08h (%s, %s)", u_axil.got_rdata,
                      resp_name(u_axil.got_bresp), resp_name(u_axil.got_rresp)));
    u_axil.post(u_axil.OP_BOTH, GRID + 16'(8 * 6 + 4), 32'h0000_5555, 4'hF, GRID + 16'(8 * 6 + 4));
    u_axil.finish();
    if (u_axil.got_rdata != 32'h0000_5555)
      error($sformatf("a table read together with its write returned 0x%08h", u_axil.got_rdata));

    step("restore the table words");
    for (int n = 5; n <= 12; n++) begin
      write_reg(GRID + 16'(8 * n), grid[n][31:0]);
      write_reg(GRID + 16'(8 * n + 4), grid[n][63:32]);
      write_reg(PLANE + 16'(16 * n), plane[n][31:0]);
      write_reg(PLANE + 16'(16 * n + 4), plane[n][63:32]);
      write_reg(PLANE + 16'(16 * n + 8), {18'd0, plane[n][77:64]});
    end
    for (int n = 5; n <= 12; n++) begin
      expect_read(GRID + 16'(8 * n), grid[n][31:0], OKAY);
      expect_read(GRID + 16'(8 * n + 4), grid[n][63:32], OKAY);
      expect_read(PLANE + 16'(16 * n + 8), {18'd0, plane[n][77:64]}, OKAY);
    end
    configure();

    step("tables refused while RUN is set before the stripe");
    write_reg(CTRL, 32'h1);
    expect_read(GRID + 16'(8 * 20), 32'h0, SLVERR);
    expect_write(GRID + 16'(8 * 20), 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_write(GRID + 16'(8 * 20 + 4), 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_reg(STATUS, 32'h1, "STATUS with RUN set before the stripe");

    step("tables refused while the stripe streams, registers served");
    restart_streams(0);
    while (pix_count < 30000)
      @(posedge clk);
    expect_read(PLANE + 16'(16 * 30 + 4), 32'h0, SLVERR);
    expect_write(PLANE + 16'(16 * 30), 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_write(PLANE + 16'(16 * 30 + 8), 32'hFFFF_FFFF, 4'hF, SLVERR);
    read_reg(STATUS, data);
    if (data[0] || !data[2])
      error($sformatf("STATUS reads 0x%08h in mid-stripe, expected IDLE 0 and PARITY 1", data));
    expect_reg(BASE_ROW, {19'd0, 13'(first_row)}, "BASE_ROW in mid-stripe");
    expect_reg(FIRST_ROW, {19'd0, 13'(first_row + 4)}, "FIRST_ROW in mid-stripe");

    step("RUN cleared in mid-stripe, tables refused while it drains");
    write_reg(CTRL, 32'h0);
    expect_read(GRID + 16'(8 * 21 + 4), 32'h0, SLVERR);
    expect_write(GRID + 16'(8 * 21), 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_write(GRID + 16'(8 * 21 + 4), 32'hFFFF_FFFF, 4'hF, SLVERR);
    while (pix_count < 14 * FRAME_BEATS)
      @(posedge clk);
    expect_read(PLANE + 16'(16 * 31 + 8), 32'h0, SLVERR);
    wait_points(300000);
    check_rows(1, first_row);

    step("tables served again, and untouched by the refused writes");
    expect_read(GRID + 16'(8 * 20), grid[20][31:0], OKAY);
    expect_read(GRID + 16'(8 * 20 + 4), grid[20][63:32], OKAY);
    expect_read(GRID + 16'(8 * 21), grid[21][31:0], OKAY);
    expect_read(GRID + 16'(8 * 21 + 4), grid[21][63:32], OKAY);
    expect_read(PLANE + 16'(16 * 30), plane[30][31:0], OKAY);
    expect_read(PLANE + 16'(16 * 30 + 8), {18'd0, plane[30][77:64]}, OKAY);

    step("no stripe starts while RUN is 0");
    begin
      int earlier = pix_count;
      u_source.start(0, 1, 0);
      repeat (400) @(posedge clk);
      if (pix_count != earlier)
        error("a stripe started with RUN at 0");
    end
    pull_core_reset(0.3, 6 * period_ns);
    after_core_reset();

    // The write lands in the clk domain some cycles after its handshake, so the first beat is swept across it.
    step("FIRST_ROW written as a stripe starts");
    outcome = '{0, 0, 0};
    for (int delay = 0; delay < 16; delay++) begin
      logic [31:0] base;
      logic [31:0] row;
      write_reg(FIRST_ROW, 32'h0200 + 32'(8 * delay));
      write_reg(CTRL, 32'h1);
      @(posedge clk);
      count_epoch++;
      u_axil.align();
      u_axil.post(u_axil.OP_WRITE, FIRST_ROW, 32'h0800 + 32'(8 * delay), 4'hF, FIRST_ROW);
      repeat (delay) @(posedge clk);
      u_source.start(0, 4, 0);
      u_axil.finish();
      if (u_axil.got_bresp != OKAY)
        error($sformatf("FIRST_ROW write answered %s", resp_name(u_axil.got_bresp)));
      for (int i = 0; i < 1000 && pix_count == 0; i++)
        @(posedge clk);
      if (pix_count == 0)
        error($sformatf("first beat presented %0d cycles after the FIRST_ROW write was never taken", delay));
      repeat (8) @(posedge clk);
      read_reg(BASE_ROW, base);
      read_reg(FIRST_ROW, row);
      if (base[12:0] == 13'h0800 + 13'(8 * delay) && row == 32'h0804 + 32'(8 * delay))
        outcome[0]++;
      else if (base[12:0] == 13'h0200 + 13'(8 * delay) && row == 32'h0800 + 32'(8 * delay))
        outcome[1]++;
      else begin
        outcome[2]++;
        error($sformatf("first beat %0d cycles after the FIRST_ROW write: slot 0x%0h, FIRST_ROW 0x%0h", delay,
                        base[12:0], row));
      end
      pull_core_reset(0.3, 6 * period_ns);
    end
    $display("FIRST_ROW written around a stripe start: %0d before the copy, %0d at or after it, %0d wrong",
             outcome[0], outcome[1], outcome[2]);
    if (outcome[0] == 0 || outcome[1] == 0)
      error("the sweep did not reach both sides of the stripe start");
    check_reset_values();
  endtask

  // the queue filled to its admission limit
  task automatic run_queue();
    limit_cycles = 500000;
    step("stream with the output held until the input stalls");
    settle();
    point_hold <= 1'b1;
    start_run(0);
    hold_until_stall(512, 200000);
    wait_points(400000);
    check_rows(stripes_total, first_row);
  endtask

  // random backpressure and gaps over the geometry stripe, whose own tables spread D over its whole range
  task automatic run_random();
    limit_cycles = 600000;
    step("stream with random gaps and backpressure");
    u_sink.ready_percent = 60;
    start_run(30);
    wait_points(400000);
    check_rows(1, first_row);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("test %s, clk period %.3f ns", test, period_ns);
    case (test)
      "dense", "stripes", "empty", "framing", "threshold", "queue": bring_up(test);
      "random": bring_up("geometry");
      default: bring_up("workload");
    endcase
    case (test)
      "workload": run_workload();
      "reset_core": run_reset_core();
      "reset_axil": run_reset_axil();
      "reset_min": run_reset_min();
      "dense": run_dense();
      "stripes": run_stripes();
      "empty": run_case();
      "framing": run_framing();
      "threshold": run_case();
      "tables": run_tables();
      "queue": run_queue();
      "random": run_random();
      default: error($sformatf("unknown test %s", test));
    endcase
    finish();
  end
endmodule
