// Scan shift through every chain of the stitched netlist
module tce_scan_tb;
  timeunit 1ns;
  timeprecision 10ps;

  localparam int CHAINS = 16;
  localparam int EXTRA_BITS = 96;
  localparam int MAX_LENGTH = 4096;
  localparam int REPORTED = 5;

  // Both clocks run at the 10 ns of shift mode, rising together.
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  always #5 clk = !clk;
  always #5 axil_clk = !axil_clk;

  // The scan inputs stay unknown until the pattern starts, so that no known
  // bit reaches an output before the pattern's first one.
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;

  tce u_tce (
    .clk            (clk),
    .rst_n          (1'b1),
    .axil_clk       (axil_clk),
    .axil_rst_n     (1'b1),
    .s_pix_tdata    (64'd0),
    .s_pix_tvalid   (1'b0),
    .s_pix_tready   (),
    .s_pix_tlast    (1'b0),
    .s_pix_tuser    (1'b0),
    .m_pt_tdata     (),
    .m_pt_tvalid    (),
    .m_pt_tready    (1'b0),
    .m_pt_tlast     (),
    .s_axil_awaddr  (16'd0),
    .s_axil_awprot  (3'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (16'd0),
    .s_axil_arprot  (3'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .test_mode      (1'b1)
  );

  // Chain lengths and inversions as traced from the netlist
  int length [CHAINS];
  bit inverts [CHAINS];
  int longest = 0;

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      int value;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", i), length[i]))
        $fatal(1, "no length for chain %0d", i);
      if (!$value$plusargs($sformatf("chain_inverts_%0d=%%d", i), value))
        $fatal(1, "no inversion for chain %0d", i);
      if (length[i] < 1 || length[i] > MAX_LENGTH)
        $fatal(1, "chain %0d: length %0d out of range", i, length[i]);
      inverts[i] = value[0];
      if (length[i] > longest)
        longest = length[i];
    end
  end

  // A random bit goes into every chain on each falling edge. The bit sent
  // at shift s must come out at shift s + length. Until the first one
  // arrives, the output still shows the flops' unknown start state.
  bit sent [CHAINS][$];
  int checked [CHAINS];
  int wrong [CHAINS];
  int early [CHAINS];

  initial begin
    int seed;
    int shifts;
    int failures;
    int flops;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    @(negedge clk);
    for (shifts = 0; shifts <= longest + EXTRA_BITS; shifts++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (shifts >= length[i]) begin
          logic expected;
          expected = sent[i][shifts - length[i]] ^ inverts[i];
          checked[i]++;
          if (scan_out[i] !== expected) begin
            if (wrong[i] < REPORTED)
              $display("chain %0d: shift %0d: scan_out %b, expected %b", i, shifts, scan_out[i], expected);
            wrong[i]++;
          end
        end else if (!$isunknown(scan_out[i])) begin
          if (early[i] < REPORTED)
            $display("chain %0d: shift %0d: scan_out %b before the first bit can arrive", i, shifts, scan_out[i]);
          early[i]++;
        end
        sent[i].push_back(1'($urandom));
        scan_in[i] = sent[i][shifts];
      end
      @(negedge clk);
    end

    failures = 0;
    flops = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %2d: %4d flops, %s, %0d bits checked, %0d wrong, %0d early",
               i, length[i], inverts[i] ? "inverting" : "not inverting", checked[i], wrong[i], early[i]);
      failures += wrong[i] + early[i];
      flops += length[i];
    end
    if (failures > 0)
      $error("scan shift failed: %0d bits wrong or early", failures);
    else
      $display("scan shift passed: %0d chains, %0d flops, at least %0d bits checked on each", CHAINS, flops, EXTRA_BITS + 1);
    $finish;
  end

endmodule
