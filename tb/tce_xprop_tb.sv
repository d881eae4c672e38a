// Four-state run from power-up: no control output may be unknown after reset
module tce_xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 0.943;
  localparam int RESET_CYCLES = 4;
  localparam int CHECKED_CYCLES = 400;

  // axil_clk is clk divided by two, with rising edges aligned
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  initial begin
    forever begin
      #(PERIOD_NS / 2);
      clk = 1'b1;
      axil_clk = !axil_clk;
      #(PERIOD_NS / 2);
      clk = 1'b0;
    end
  end

  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  // Every input is known from time zero. The bench answers every response
  // at once and sends no pixels.
  logic [15:0] axil_awaddr = '0;
  logic        axil_awvalid = 1'b0;
  logic [31:0] axil_wdata = '0;
  logic        axil_wvalid = 1'b0;
  logic [15:0] axil_araddr = '0;
  logic        axil_arvalid = 1'b0;

  logic         pix_tready;
  logic [127:0] pt_tdata;
  logic         pt_tvalid;
  logic         pt_tlast;
  logic         axil_awready;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic [15:0]  scan_out;

  tce dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_pix_tdata    (64'd0),
    .s_pix_tvalid   (1'b0),
    .s_pix_tready   (pix_tready),
    .s_pix_tlast    (1'b0),
    .s_pix_tuser    (1'b0),
    .m_pt_tdata     (pt_tdata),
    .m_pt_tvalid    (pt_tvalid),
    .m_pt_tready    (1'b1),
    .m_pt_tlast     (pt_tlast),
    .s_axil_awaddr  (axil_awaddr),
    .s_axil_awprot  (3'd0),
    .s_axil_awvalid (axil_awvalid),
    .s_axil_awready (axil_awready),
    .s_axil_wdata   (axil_wdata),
    .s_axil_wstrb   (4'hF),
    .s_axil_wvalid  (axil_wvalid),
    .s_axil_wready  (axil_wready),
    .s_axil_bresp   (axil_bresp),
    .s_axil_bvalid  (axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (axil_araddr),
    .s_axil_arprot  (3'd0),
    .s_axil_arvalid (axil_arvalid),
    .s_axil_arready (axil_arready),
    .s_axil_rdata   (axil_rdata),
    .s_axil_rresp   (axil_rresp),
    .s_axil_rvalid  (axil_rvalid),
    .s_axil_rready  (1'b1),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .test_mode      (1'b0)
  );

  // control outputs, by name
  localparam int OUTPUTS = 11;
  localparam string NAMES [OUTPUTS] = '{"s_pix_tready", "m_pt_tvalid", "m_pt_tlast", "s_axil_awready",
                                        "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid",
                                        "s_axil_bresp", "s_axil_rresp", "scan_out"};
  logic [OUTPUTS-1:0] unknown;
  assign unknown = {$isunknown(scan_out), $isunknown(axil_rresp), $isunknown(axil_bresp), $isunknown(axil_rvalid),
                    $isunknown(axil_arready), $isunknown(axil_bvalid), $isunknown(axil_wready),
                    $isunknown(axil_awready), $isunknown(pt_tlast), $isunknown(pt_tvalid), $isunknown(pix_tready)};

  // Both resets are held for their minimum length, 4 cycles of their own
  // clock from time zero, and released between edges.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge axil_clk);
    @(negedge clk);
    axil_rst_n = 1'b1;
  end

  // One register write and one read a quarter of the way through. Both
  // must be answered, so that every handshake output has toggled.
  bit write_answered = 1'b0;
  bit read_answered = 1'b0;

  initial begin
    wait (axil_rst_n);
    repeat (CHECKED_CYCLES / 4) @(posedge axil_clk);
    axil_awaddr <= 16'h000C;
    axil_wdata <= 32'd300;
    axil_awvalid <= 1'b1;
    axil_wvalid <= 1'b1;
    fork
      begin
        do @(posedge axil_clk); while (!axil_awready);
        axil_awvalid <= 1'b0;
      end
      begin
        do @(posedge axil_clk); while (!axil_wready);
        axil_wvalid <= 1'b0;
      end
    join
    do @(posedge axil_clk); while (!axil_bvalid);
    write_answered = 1'b1;
    axil_araddr <= 16'h0008;
    axil_arvalid <= 1'b1;
    do @(posedge axil_clk); while (!axil_arready);
    axil_arvalid <= 1'b0;
    do @(posedge axil_clk); while (!axil_rvalid);
    read_answered = 1'b1;
  end

  // Every output is checked on every clk cycle from the release of the
  // reset of its own domain. scan_out is checked with the later of the two.
  localparam logic [OUTPUTS-1:0] CORE_OUTPUTS = 11'b000_0000_0111;
  int first_seen [OUTPUTS];
  int count [OUTPUTS];
  int checked [OUTPUTS];

  initial begin
    int failures;
    wait (rst_n);
    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < OUTPUTS; i++) begin
        if (CORE_OUTPUTS[i] ? !rst_n : !(rst_n && axil_rst_n))
          continue;
        checked[i]++;
        if (unknown[i]) begin
          if (count[i] == 0)
            first_seen[i] = cycle;
          count[i]++;
        end
      end
    end

    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (count[i] > 0) begin
        $display("%s unknown in %0d of %0d cycles after reset, first %0d cycles after rst_n",
                 NAMES[i], count[i], checked[i], first_seen[i]);
        failures++;
      end
    end
    if (!write_answered || !read_answered)
      $error("xprop failed: the register write or read got no response");
    else if (!axil_rst_n || failures > 0)
      $error("xprop failed: %0d control outputs unknown after reset", failures);
    else
      $display("xprop passed: %0d control outputs known in every cycle after reset, %0d clk cycles", OUTPUTS, CHECKED_CYCLES);
    $finish;
  end

endmodule
