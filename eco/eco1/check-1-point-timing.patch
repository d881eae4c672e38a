--- /dev/null
+++ b/tests/point_timing/tce_point_timing_side.sv
@@ -0,0 +1,130 @@
+// One engine of the point timing check, with its own pixel source, point
+// sink and AXI4-Lite master
+module tce_point_timing_side (
+  input  logic         clk,
+  input  logic         rst_n,
+  input  logic         axil_clk,
+  input  logic         axil_rst_n,
+  input  logic         pt_tready,
+  output logic [127:0] pt_tdata,
+  output logic         pt_tvalid,
+  output logic         pt_tlast,
+  output logic         pix_taken
+);
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  logic [63:0] pix_tdata;
+  logic        pix_tvalid;
+  logic        pix_tready;
+  logic        pix_tlast;
+  logic        pix_tuser;
+  logic        sink_ready;
+  logic [15:0] axil_awaddr;
+  logic [2:0]  axil_awprot;
+  logic        axil_awvalid;
+  logic        axil_awready;
+  logic [31:0] axil_wdata;
+  logic [3:0]  axil_wstrb;
+  logic        axil_wvalid;
+  logic        axil_wready;
+  logic [1:0]  axil_bresp;
+  logic        axil_bvalid;
+  logic        axil_bready;
+  logic [15:0] axil_araddr;
+  logic [2:0]  axil_arprot;
+  logic        axil_arvalid;
+  logic        axil_arready;
+  logic [31:0] axil_rdata;
+  logic [1:0]  axil_rresp;
+  logic        axil_rvalid;
+  logic        axil_rready;
+  logic [15:0] scan_out;
+
+  assign pix_taken = pix_tvalid && pix_tready;
+
+  tce u_tce (
+    .clk            (clk),
+    .rst_n          (rst_n),
+    .axil_clk       (axil_clk),
+    .axil_rst_n     (axil_rst_n),
+    .s_pix_tdata    (pix_tdata),
+    .s_pix_tvalid   (pix_tvalid),
+    .s_pix_tready   (pix_tready),
+    .s_pix_tlast    (pix_tlast),
+    .s_pix_tuser    (pix_tuser),
+    .m_pt_tdata     (pt_tdata),
+    .m_pt_tvalid    (pt_tvalid),
+    .m_pt_tready    (pt_tready),
+    .m_pt_tlast     (pt_tlast),
+    .s_axil_awaddr  (axil_awaddr),
+    .s_axil_awprot  (axil_awprot),
+    .s_axil_awvalid (axil_awvalid),
+    .s_axil_awready (axil_awready),
+    .s_axil_wdata   (axil_wdata),
+    .s_axil_wstrb   (axil_wstrb),
+    .s_axil_wvalid  (axil_wvalid),
+    .s_axil_wready  (axil_wready),
+    .s_axil_bresp   (axil_bresp),
+    .s_axil_bvalid  (axil_bvalid),
+    .s_axil_bready  (axil_bready),
+    .s_axil_araddr  (axil_araddr),
+    .s_axil_arprot  (axil_arprot),
+    .s_axil_arvalid (axil_arvalid),
+    .s_axil_arready (axil_arready),
+    .s_axil_rdata   (axil_rdata),
+    .s_axil_rresp   (axil_rresp),
+    .s_axil_rvalid  (axil_rvalid),
+    .s_axil_rready  (axil_rready),
+    .scan_en        (1'b0),
+    .scan_in        (16'd0),
+    .scan_out       (scan_out),
+    .test_mode      (1'b0)
+  );
+
+  tce_tb_source u_source (
+    .clk    (clk),
+    .tdata  (pix_tdata),
+    .tvalid (pix_tvalid),
+    .tready (pix_tready),
+    .tlast  (pix_tlast),
+    .tuser  (pix_tuser)
+  );
+
+  // The sink checks every beat and the hold rule. Its own ready is unused,
+  // since the bench drives pt_tready.
+  tce_tb_sink u_sink (
+    .clk     (clk),
+    .reset_n (rst_n),
+    .tdata   (pt_tdata),
+    .tvalid  (pt_tvalid),
+    .tready  (pt_tready),
+    .tlast   (pt_tlast),
+    .ready   (sink_ready)
+  );
+
+  tce_tb_axil u_axil (
+    .clk          (axil_clk),
+    .reset_n      (axil_rst_n),
+    .core_reset_n (rst_n),
+    .awaddr       (axil_awaddr),
+    .awprot       (axil_awprot),
+    .awvalid      (axil_awvalid),
+    .awready      (axil_awready),
+    .wdata        (axil_wdata),
+    .wstrb        (axil_wstrb),
+    .wvalid       (axil_wvalid),
+    .wready       (axil_wready),
+    .bresp        (axil_bresp),
+    .bvalid       (axil_bvalid),
+    .bready       (axil_bready),
+    .araddr       (axil_araddr),
+    .arprot       (axil_arprot),
+    .arvalid      (axil_arvalid),
+    .arready      (axil_arready),
+    .rdata        (axil_rdata),
+    .rresp        (axil_rresp),
+    .rvalid       (axil_rvalid),
+    .rready       (axil_rready)
+  );
+endmodule
--- /dev/null
+++ b/tests/point_timing/tce_point_timing_tb.sv
@@ -0,0 +1,714 @@
+// Point stream timing: an engine under test beside a reference engine
+module tce_point_timing_tb;
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam int ROW_BEATS = 1280;
+  localparam int FRAME_BEATS = 5120;
+  localparam int STRIPE_BEATS = 15 * FRAME_BEATS;
+  localparam int LINE_FRAME_FIRST = 11;
+  localparam int LINE_FRAMES = 4;
+  localparam int GRID_WORDS = 784;
+  localparam int PLANE_WORDS = 2048;
+  localparam int PRESENT_LIMIT = 96;
+
+  localparam logic [15:0] CTRL = 16'h0004;
+  localparam logic [15:0] MIN_CONTRAST = 16'h000C;
+  localparam logic [15:0] FIRST_ROW = 16'h0010;
+  localparam logic [15:0] GRID = 16'h2000;
+  localparam logic [15:0] PLANE = 16'h8000;
+  localparam logic [1:0] OKAY = 2'b00;
+
+  localparam int REFERENCE = 0;
+  localparam int TESTED = 1;
+
+  // clocks and resets
+  real period_ns = 0.943;
+  logic clk = 1'b0;
+  logic axil_clk = 1'b0;
+  logic rst_n = 1'b0;
+  logic axil_rst_n = 1'b0;
+  longint cycle = 0;
+
+  // Both clocks come from one process, so that every axil_clk edge falls on a clk rising edge.
+  initial begin
+    real high_ns;
+    if (!$value$plusargs("period_ns=%f", period_ns))
+      period_ns = 0.943;
+    high_ns = $floor(period_ns * 500.0) / 1000.0;
+    forever begin
+      #(period_ns - high_ns);
+      axil_clk = !axil_clk;
+      clk = 1'b1;
+      #(high_ns);
+      clk = 1'b0;
+    end
+  end
+
+  always @(posedge clk)
+    cycle <= cycle + 1;
+
+  // engines
+  logic         ref_tready = 1'b1;
+  logic [127:0] ref_tdata;
+  logic         ref_tvalid;
+  logic         ref_tlast;
+  logic         ref_pix_taken;
+  logic         dut_tready = 1'b1;
+  logic [127:0] dut_tdata;
+  logic         dut_tvalid;
+  logic         dut_tlast;
+  logic         dut_pix_taken;
+
+  tce_point_timing_side u_ref (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .axil_clk   (axil_clk),
+    .axil_rst_n (axil_rst_n),
+    .pt_tready  (ref_tready),
+    .pt_tdata   (ref_tdata),
+    .pt_tvalid  (ref_tvalid),
+    .pt_tlast   (ref_tlast),
+    .pix_taken  (ref_pix_taken)
+  );
+
+  tce_point_timing_side u_dut (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .axil_clk   (axil_clk),
+    .axil_rst_n (axil_rst_n),
+    .pt_tready  (dut_tready),
+    .pt_tdata   (dut_tdata),
+    .pt_tvalid  (dut_tvalid),
+    .pt_tlast   (dut_tlast),
+    .pix_taken  (dut_pix_taken)
+  );
+
+  // Patterns
+  // Each runs one or two segments, a segment being a case streamed as often
+  // as it takes to make its stripes. Drops of tready go where the segment's
+  // phases say.
+  localparam int PHASE_FRAME = 0;
+  localparam int PHASE_END = 1;
+  localparam int PHASE_FLUSH = 2;
+  localparam int PHASES = 3;
+  localparam string PHASE_NAME [PHASES] = '{"inside a line frame", "across a line frame's end",
+                                           "across the idle flush"};
+
+  typedef struct {
+    string name;
+    int stripes;
+    bit [PHASES-1:0] phases;
+  } segment_t;
+
+  string pattern = "workload";
+  string cases = "tests/cases";
+  int seed = 1;
+  segment_t segments [$];
+
+  function automatic void plan(string name);
+    case (name)
+      "workload": segments.push_back('{"workload", 1, '0});
+      // The frame end drops come first. s(k) counts every stall since
+      // reset, so the harmless stalls of the other drops would hide a
+      // later loss.
+      "drop": begin
+        segments.push_back('{"workload", 4, 3'b010});
+        segments.push_back('{"workload", 1, 3'b001});
+        segments.push_back('{"stripes", 3, 3'b100});
+      end
+      "waiting": begin
+        segments.push_back('{"workload", 1, '0});
+        segments.push_back('{"stripes", 3, '0});
+        segments.push_back('{"empty", 2, '0});
+      end
+      "random": begin
+        segments.push_back('{"workload", 1, '0});
+        segments.push_back('{"stripes", 3, '0});
+      end
+      default: $fatal(1, "point timing failed: no pattern %s", name);
+    endcase
+  endfunction
+
+  // case data
+  typedef struct {
+    int min_contrast;
+    int first_row;
+    int beats;
+    int points;
+    int stripes;
+  } case_t;
+
+  case_t case_of [$];
+  logic [63:0] grid [GRID_WORDS];
+  logic [77:0] plane [PLANE_WORDS];
+  int stripes_total = 0;
+  int beats_total = 0;
+  int points_total = 0;
+  bit [PHASES-1:0] stripe_phases [$];
+  longint limit_cycles = 0;
+
+  // failures
+  int errors = 0;
+
+  function automatic void fail(string text);
+    errors++;
+    if (errors <= 20)
+      $error("%s", text);
+  endfunction
+
+  // Stall rule
+  // The reference's transfer cycles are kept by beat. Beat k of the engine
+  // under test must come by the reference's cycle for it plus the cycles so
+  // far in which the engine under test had tvalid high and tready low.
+  longint reference_cycle [$];
+  longint stalls = 0;
+  int transferred [2] = '{0, 0};
+  int late_beats = 0;
+  int late_first_beat = -1;
+  longint late_first_by = 0;
+  int late_worst_beat = -1;
+  longint late_worst_by = 0;
+  int drop_phase_last = -1;
+  int late_after [3] = '{0, 0, 0};
+
+  always @(posedge clk) begin
+    longint bound;
+    int beat;
+    if (ref_tvalid && ref_tready) begin
+      reference_cycle.push_back(cycle);
+      transferred[REFERENCE]++;
+    end
+    if (dut_tvalid && dut_tready) begin
+      beat = transferred[TESTED];
+      if (beat < reference_cycle.size()) begin
+        bound = reference_cycle[beat] + stalls;
+        if (cycle > bound) begin
+          late_beats++;
+          if (drop_phase_last >= 0)
+            late_after[drop_phase_last]++;
+          if (late_first_beat < 0) begin
+            late_first_beat = beat;
+            late_first_by = cycle - bound;
+          end
+          if (cycle - bound > late_worst_by) begin
+            late_worst_beat = beat;
+            late_worst_by = cycle - bound;
+          end
+          if (late_beats <= 5)
+            fail($sformatf("stall rule: beat %0d came in cycle %0d, %0d cycles after t(k) + s(k) = %0d + %0d", beat,
+                           cycle, cycle - bound, reference_cycle[beat], stalls));
+        end
+      end
+      transferred[TESTED]++;
+    end
+    if (dut_tvalid && !dut_tready)
+      stalls++;
+  end
+
+  // Presentation rule
+  // Line frame n ends when its last pixel beat is accepted. From the next
+  // cycle on, every cycle with tvalid low counts until the beat with the
+  // n-th tlast is on the port.
+  localparam int WAITING_MAX = 16;
+  int frames_ended [2] = '{0, 0};
+  int frames_presented [2] = '{0, 0};
+  int tlasts [2] = '{0, 0};
+  int beats_taken [2] = '{0, 0};
+  int low_cycles [2][WAITING_MAX];
+  longint frame_end_cycle [2][WAITING_MAX];
+  int low_most [2] = '{0, 0};
+
+  function automatic bit line_frame_end(int beat);
+    int in_stripe = beat % STRIPE_BEATS;
+    return in_stripe >= LINE_FRAME_FIRST * FRAME_BEATS && in_stripe % FRAME_BEATS == FRAME_BEATS - 1;
+  endfunction
+
+  function automatic bit line_row_start(int beat);
+    int in_stripe = beat % STRIPE_BEATS;
+    return in_stripe >= LINE_FRAME_FIRST * FRAME_BEATS && in_stripe % ROW_BEATS == 0;
+  endfunction
+
+  function automatic string side_name(int side);
+    return side == REFERENCE ? "reference" : "engine under test";
+  endfunction
+
+  function automatic void present_step(int side, logic tvalid, logic tready, logic tlast, logic pix_taken);
+    int slot;
+    for (int n = frames_presented[side]; n < frames_ended[side]; n++) begin
+      slot = n % WAITING_MAX;
+      if (tlasts[side] > n || tvalid && tlast && tlasts[side] == n) begin
+        if (n == frames_presented[side])
+          frames_presented[side]++;
+      end else if (!tvalid) begin
+        low_cycles[side][slot]++;
+        if (low_cycles[side][slot] > low_most[side])
+          low_most[side] = low_cycles[side][slot];
+        if (low_cycles[side][slot] == PRESENT_LIMIT + 1)
+          fail($sformatf("presentation rule: %s, line frame %0d ended in cycle %0d, and by cycle %0d tvalid %s",
+                         side_name(side), n, frame_end_cycle[side][slot], cycle,
+                         $sformatf("was low in %0d cycles without its tlast beat", PRESENT_LIMIT + 1)));
+      end
+    end
+    if (pix_taken) begin
+      if (line_frame_end(beats_taken[side])) begin
+        if (frames_ended[side] - frames_presented[side] >= WAITING_MAX)
+          fail($sformatf("%s: more than %0d line frames wait for their tlast beat", side_name(side), WAITING_MAX));
+        slot = frames_ended[side] % WAITING_MAX;
+        low_cycles[side][slot] = 0;
+        frame_end_cycle[side][slot] = cycle;
+        frames_ended[side]++;
+      end
+      beats_taken[side]++;
+    end
+    if (tvalid && tready && tlast)
+      tlasts[side]++;
+  endfunction
+
+  always @(posedge clk) begin
+    present_step(REFERENCE, ref_tvalid, ref_tready, ref_tlast, ref_pix_taken);
+    present_step(TESTED, dut_tvalid, dut_tready, dut_tlast, dut_pix_taken);
+  end
+
+  // Flushes seen on the reference
+  // A flush moves the pipeline without input. It shows as a beat after 24
+  // or more cycles with tvalid low, or as three or more transfers in
+  // consecutive cycles, since entries otherwise come at most in pairs. The
+  // first such cycle after a line frame's end, and the last one after the
+  // start of a row in a line frame, are kept as offsets from that mark.
+  localparam int FLUSH_QUIET = 24;
+  localparam int FLUSH_RUN = 3;
+  localparam int END_WINDOW = 128;
+  int reference_beats = 0;
+  int reference_quiet = 0;
+  int reference_run = 0;
+  longint reference_frame_end = -1;
+  longint reference_row_start = -1;
+  longint flush_after_end = -1;
+  longint flush_after_row = -1;
+  longint flush_seen [$];
+  bit end_measured = 0;
+
+  always @(posedge clk) begin
+    longint flush;
+    flush = -1;
+    if (ref_pix_taken) begin
+      if (line_frame_end(reference_beats)) begin
+        reference_frame_end = cycle;
+        end_measured = 0;
+      end
+      if (line_row_start(reference_beats))
+        reference_row_start = cycle;
+      reference_beats++;
+    end
+    if (ref_tvalid && reference_quiet >= FLUSH_QUIET)
+      flush = cycle;
+    reference_quiet = ref_tvalid ? 0 : reference_quiet + 1;
+    reference_run = ref_tvalid && ref_tready ? reference_run + 1 : 0;
+    if (reference_run == FLUSH_RUN)
+      flush = cycle - (FLUSH_RUN - 1);
+    if (flush >= 0) begin
+      flush_seen.push_back(flush);
+      if (reference_frame_end >= 0 && !end_measured && flush - reference_frame_end < END_WINDOW) begin
+        flush_after_end = flush - reference_frame_end;
+        end_measured = 1;
+      end
+      if (reference_row_start >= 0)
+        flush_after_row = flush - reference_row_start;
+    end
+  end
+
+  // Consumer of the engine under test
+  // It sets tready a little after each edge, from what it counted at that
+  // edge and, in a drop, from the tvalid of the new cycle.
+  localparam int DROP_LENGTHS [15] = '{1, 2, 3, 4, 6, 8, 12, 16, 20, 23, 24, 25, 28, 32, 40};
+  localparam int DROP_STALL = 4;
+  localparam int DROP_WAIT_LIMIT = 2000;
+  localparam int FRAME_DROPS = 8;
+  localparam int FRAME_DROP_FIRST = 600;
+  localparam int FRAME_DROP_STEP = 560;
+
+  typedef struct {
+    int phase;
+    int length;
+    longint earliest;
+    longint due;
+    longint start;
+    longint last;
+    int idle;
+  } drop_t;
+
+  drop_t drops_waiting [$];
+  drop_t drops_ended [$];
+  int drops_planned [PHASES] = '{0, 0, 0};
+  int drops_done [PHASES] = '{0, 0, 0};
+  int drops_across [PHASES] = '{0, 0, 0};
+  int drop_idle_least [PHASES] = '{0, 0, 0};
+  int drop_idle_most [PHASES] = '{0, 0, 0};
+  int drop_low_least [PHASES] = '{0, 0, 0};
+  int drop_low_most [PHASES] = '{0, 0, 0};
+  longint hold_cycles = 0;
+  bit show_drops = 0;
+  longint random_low = 0;
+
+  // A drop across a flush starts its length and a margin before the flush is
+  // due, by the reference's last flush after the same kind of mark, and
+  // tready stays low until the stall has lasted from the due cycle on.
+  localparam int FLUSH_MARGIN = 8;
+
+  function automatic void plan_drop(int phase, longint mark, longint flush_after);
+    drop_t drop;
+    drop.phase = phase;
+    drop.length = DROP_LENGTHS[drops_planned[phase] % $size(DROP_LENGTHS)];
+    drop.due = phase == PHASE_FRAME ? mark + 1 : mark + flush_after;
+    drop.earliest = drop.due - (phase == PHASE_FRAME ? 0 : FLUSH_MARGIN + drop.length);
+    if (drop.earliest <= mark)
+      drop.earliest = mark + 1;
+    drops_planned[phase]++;
+    drops_waiting.push_back(drop);
+  endfunction
+
+  task automatic run_consumer();
+    int beats_seen = 0;
+    int in_frame;
+    bit seen_valid;
+    bit transfer;
+    int run_left = 0;
+    bit dropping = 0;
+    drop_t drop;
+    int low = 0;
+    int idle = 0;
+    int stall = 0;
+    if (pattern == "random")
+      void'($urandom(seed));
+    forever begin
+      @(posedge clk);
+      seen_valid = dut_tvalid;
+      transfer = dut_tvalid && dut_tready;
+
+      // drops due from the pixel marks of this edge
+      if (dut_pix_taken) begin
+        in_frame = beats_seen % FRAME_BEATS;
+        if (stripe_phases[beats_seen / STRIPE_BEATS][PHASE_FRAME] && beats_seen % STRIPE_BEATS >=
+            LINE_FRAME_FIRST * FRAME_BEATS && in_frame >= FRAME_DROP_FIRST &&
+            in_frame < FRAME_DROP_FIRST + FRAME_DROPS * FRAME_DROP_STEP && (in_frame - FRAME_DROP_FIRST) %
+            FRAME_DROP_STEP == 0)
+          plan_drop(PHASE_FRAME, cycle, 0);
+        if (stripe_phases[beats_seen / STRIPE_BEATS][PHASE_END] && line_frame_end(beats_seen) &&
+            flush_after_end >= 0)
+          plan_drop(PHASE_END, cycle, flush_after_end);
+        if (stripe_phases[beats_seen / STRIPE_BEATS][PHASE_FLUSH] && line_row_start(beats_seen) &&
+            flush_after_row >= 0)
+          plan_drop(PHASE_FLUSH, cycle, flush_after_row);
+        beats_seen++;
+      end
+
+      // the running drop
+      if (dropping) begin
+        low++;
+        if (!seen_valid)
+          idle++;
+        else if (cycle >= drop.due)
+          stall++;
+        if (low >= drop.length && stall >= DROP_STALL || low >= DROP_WAIT_LIMIT) begin
+          dropping = 0;
+          if (stall >= DROP_STALL) begin
+            drop.last = cycle;
+            drop.idle = idle;
+            drops_ended.push_back(drop);
+            drops_done[drop.phase]++;
+            if (drops_done[drop.phase] == 1 || idle < drop_idle_least[drop.phase])
+              drop_idle_least[drop.phase] = idle;
+            if (idle > drop_idle_most[drop.phase])
+              drop_idle_most[drop.phase] = idle;
+            if (drops_done[drop.phase] == 1 || low < drop_low_least[drop.phase])
+              drop_low_least[drop.phase] = low;
+            if (low > drop_low_most[drop.phase])
+              drop_low_most[drop.phase] = low;
+          end
+        end
+      end
+
+      #(0.1);
+      case (pattern)
+        "workload": begin
+          dut_tready = beats_seen % STRIPE_BEATS <= (LINE_FRAME_FIRST + LINE_FRAMES - 1) * FRAME_BEATS;
+          hold_cycles += !dut_tready;
+        end
+        "waiting": begin
+          dut_tready = seen_valid && !transfer;
+        end
+        "random": begin
+          if (run_left == 0) begin
+            dut_tready = $urandom_range(99) < 70;
+            run_left = $urandom_range(40, 1);
+          end
+          run_left--;
+          random_low += !dut_tready;
+        end
+        "drop": begin
+          if (!dropping && drops_waiting.size() > 0 && cycle >= drops_waiting[0].earliest && !dut_tvalid) begin
+            drop = drops_waiting.pop_front();
+            drop.start = cycle;
+            drop_phase_last = drop.phase;
+            dropping = 1;
+            low = 0;
+            idle = 0;
+            stall = 0;
+          end
+          dut_tready = !dropping;
+        end
+      endcase
+    end
+  endtask
+
+  // Case files
+  // Every case's expected points are read at the start. Its pixels are
+  // read when its segment starts, since the source holds four stripes.
+  task automatic read_case(input segment_t segment, output case_t data);
+    string folder = {cases, "/", segment.name};
+    logic [31:0] params [6];
+    for (int i = 0; i < 6; i++)
+      params[i] = 32'hFFFF_FFFF;
+    $readmemh({folder, "/params.hex"}, params);
+    if (params[5] === 32'hFFFF_FFFF)
+      $fatal(1, "point timing failed: %s/params.hex is missing or short", folder);
+    data = '{params[0], params[1], params[2], params[3], params[5]};
+    if (params[4] != 0 || data.beats != data.stripes * STRIPE_BEATS || segment.stripes % data.stripes != 0 ||
+        segment.stripes * STRIPE_BEATS > $size(u_ref.u_source.beats))
+      $fatal(1, "point timing failed: case %s has framing errors, or does not make %0d whole stripes in the source",
+             segment.name, segment.stripes);
+    $display("case %s: %0d stripes, %0d points, MIN_CONTRAST %0d, FIRST_ROW %0d", segment.name, segment.stripes,
+             data.points * segment.stripes / data.stripes, data.min_contrast, data.first_row);
+  endtask
+
+  task automatic read_cases();
+    case_t data;
+    logic [131:0] expected [$];
+    foreach (segments[i]) begin
+      read_case(segments[i], data);
+      case_of.push_back(data);
+      u_dut.u_sink.load({cases, "/", segments[i].name, "/points.hex"}, data.points);
+      if (u_dut.u_sink.errors > 0)
+        $fatal(1, "point timing failed: %s/%s/points.hex is missing or short", cases, segments[i].name);
+      for (int n = 0; n < segments[i].stripes / data.stripes; n++)
+        for (int k = 0; k < data.points; k++)
+          expected.push_back(u_dut.u_sink.points[k]);
+      for (int s = 0; s < segments[i].stripes; s++)
+        stripe_phases.push_back(segments[i].phases);
+      stripes_total += segments[i].stripes;
+      beats_total += segments[i].stripes * STRIPE_BEATS;
+    end
+    points_total = expected.size();
+    if (points_total == 0 || points_total > $size(u_ref.u_sink.points))
+      $fatal(1, "point timing failed: %0d points expected, more than the sink holds or none", points_total);
+    foreach (expected[k]) begin
+      u_ref.u_sink.points[k] = expected[k];
+      u_dut.u_sink.points[k] = expected[k];
+    end
+    u_ref.u_sink.total = points_total;
+    u_dut.u_sink.total = points_total;
+
+    for (int n = 0; n < GRID_WORDS; n++)
+      grid[n] = '1;
+    for (int l = 0; l < PLANE_WORDS; l++)
+      plane[l] = '1;
+    $readmemh({cases, "/tables/grid.hex"}, grid);
+    $readmemh({cases, "/tables/plane.hex"}, plane);
+    if (grid[GRID_WORDS - 1] === '1 || plane[PLANE_WORDS - 1] === '1)
+      $fatal(1, "point timing failed: %s/tables/grid.hex or plane.hex is missing or short", cases);
+  endtask
+
+  task automatic load_pixels(input int index);
+    int beats = case_of[index].beats;
+    u_ref.u_source.load({cases, "/", segments[index].name, "/pixels.hex"}, beats);
+    if (u_ref.u_source.errors > 0)
+      $fatal(1, "point timing failed: %s/%s/pixels.hex is missing or short", cases, segments[index].name);
+    for (int i = 0; i < segments[index].stripes * STRIPE_BEATS; i++) begin
+      u_ref.u_source.beats[i] = u_ref.u_source.beats[i % beats];
+      u_dut.u_source.beats[i] = u_ref.u_source.beats[i];
+    end
+  endtask
+
+  // Register writes go to both engines in the same cycle and must end
+  // together, so that the next one is offered in the same cycle too.
+  task automatic write_both(input logic [15:0] addr, input logic [31:0] data);
+    logic [1:0] resp [2];
+    realtime done [2];
+    fork
+      begin
+        u_ref.u_axil.write(addr, data, 4'hF, resp[REFERENCE]);
+        done[REFERENCE] = $realtime;
+      end
+      begin
+        u_dut.u_axil.write(addr, data, 4'hF, resp[TESTED]);
+        done[TESTED] = $realtime;
+      end
+    join
+    if (resp[REFERENCE] != OKAY || resp[TESTED] != OKAY)
+      fail($sformatf("write of 0x%08h to 0x%04h answered %b and %b", data, addr, resp[REFERENCE], resp[TESTED]));
+    if (done[REFERENCE] != done[TESTED])
+      fail($sformatf("write to 0x%04h ended at %.3f ns and %.3f ns", addr, done[REFERENCE], done[TESTED]));
+  endtask
+
+  task automatic load_tables();
+    for (int n = 0; n < GRID_WORDS; n++) begin
+      write_both(GRID + 16'(8 * n), grid[n][31:0]);
+      write_both(GRID + 16'(8 * n + 4), grid[n][63:32]);
+    end
+    for (int l = 0; l < PLANE_WORDS; l++) begin
+      write_both(PLANE + 16'(16 * l), plane[l][31:0]);
+      write_both(PLANE + 16'(16 * l + 4), plane[l][63:32]);
+      write_both(PLANE + 16'(16 * l + 8), {18'd0, plane[l][77:64]});
+    end
+  endtask
+
+  // Segments
+  // A segment's stripes follow each other with no gap, and the sources of
+  // both engines start each segment in the same cycle once both have taken
+  // every beat of the one before. The case's registers are written before
+  // its first stripe. When a case repeats, FIRST_ROW is written again once
+  // the stripe before has taken its first beat.
+  task automatic run_segments();
+    int first = 0;
+    foreach (segments[i]) begin
+      wait (beats_taken[REFERENCE] == first && beats_taken[TESTED] == first);
+      load_pixels(i);
+      write_both(MIN_CONTRAST, case_of[i].min_contrast);
+      write_both(FIRST_ROW, case_of[i].first_row);
+      @(posedge clk);
+      u_ref.u_source.start(0, segments[i].stripes * STRIPE_BEATS, 0);
+      u_dut.u_source.start(0, segments[i].stripes * STRIPE_BEATS, 0);
+      if (i == 0)
+        write_both(CTRL, 32'h1);
+      for (int s = case_of[i].stripes; s < segments[i].stripes; s += case_of[i].stripes) begin
+        wait (beats_taken[REFERENCE] > first + (s - 1) * STRIPE_BEATS &&
+              beats_taken[TESTED] > first + (s - 1) * STRIPE_BEATS);
+        write_both(FIRST_ROW, case_of[i].first_row);
+        if (beats_taken[REFERENCE] >= first + s * STRIPE_BEATS || beats_taken[TESTED] >= first + s * STRIPE_BEATS)
+          fail($sformatf("stripe %0d of case %s started before FIRST_ROW was written", s, segments[i].name));
+      end
+      first += segments[i].stripes * STRIPE_BEATS;
+    end
+  endtask
+
+  // Watchdog, and a stream that stops once every pixel is in
+  localparam int STOPPED_CYCLES = 20000;
+  longint last_transfer = 0;
+
+  always @(posedge clk) begin
+    if (dut_tvalid && dut_tready || ref_tvalid && ref_tready)
+      last_transfer = cycle;
+    if (limit_cycles > 0 && cycle == limit_cycles) begin
+      fail($sformatf("no end after %0d cycles: %0d and %0d of %0d beats accepted, %0d and %0d of %0d points", cycle,
+                     beats_taken[REFERENCE], beats_taken[TESTED], beats_total, transferred[REFERENCE],
+                     transferred[TESTED], points_total));
+      finish();
+    end
+    if (beats_taken[REFERENCE] == beats_total && beats_taken[TESTED] == beats_total &&
+        cycle - last_transfer == STOPPED_CYCLES) begin
+      fail($sformatf("every pixel beat accepted, and no point beat for %0d cycles after %0d and %0d of %0d",
+                     STOPPED_CYCLES, transferred[REFERENCE], transferred[TESTED], points_total));
+      finish();
+    end
+  end
+
+  function automatic string drop_summary();
+    string text = "";
+    for (int phase = 0; phase < PHASES; phase++) begin
+      if (drops_planned[phase] == 0)
+        continue;
+      text = {text, $sformatf("; %0d of %0d drops %s, tready low %0d to %0d cycles with %0d to %0d idle, %s",
+                              drops_done[phase], drops_planned[phase], PHASE_NAME[phase], drop_low_least[phase],
+                              drop_low_most[phase], drop_idle_least[phase], drop_idle_most[phase],
+                              $sformatf("%0d across a flush, %0d late beats after them", drops_across[phase],
+                                        late_after[phase]))};
+    end
+    return text;
+  endfunction
+
+  task automatic finish();
+    int stream_errors = u_ref.u_sink.errors + u_dut.u_sink.errors + u_ref.u_source.errors + u_dut.u_source.errors;
+    int mismatches = u_ref.u_sink.mismatches + u_dut.u_sink.mismatches;
+    int axil_errors = u_ref.u_axil.errors + u_dut.u_axil.errors;
+    string late = "";
+    if (transferred[REFERENCE] != points_total || transferred[TESTED] != points_total)
+      fail($sformatf("%0d and %0d point beats transferred, %0d expected", transferred[REFERENCE],
+                     transferred[TESTED], points_total));
+    if (beats_taken[REFERENCE] != beats_total || beats_taken[TESTED] != beats_total)
+      fail($sformatf("%0d and %0d pixel beats accepted, %0d sent", beats_taken[REFERENCE], beats_taken[TESTED],
+                     beats_total));
+    for (int side = 0; side < 2; side++)
+      if (frames_presented[side] != LINE_FRAMES * stripes_total || frames_ended[side] != LINE_FRAMES * stripes_total)
+        fail($sformatf("%s: %0d line frames ended and %0d gave their tlast beat, %0d expected", side_name(side),
+                       frames_ended[side], frames_presented[side], LINE_FRAMES * stripes_total));
+    if (stream_errors + mismatches + axil_errors > 0)
+      fail($sformatf("%0d point mismatches, %0d stream errors, %0d AXI4-Lite errors", mismatches, stream_errors,
+                     axil_errors));
+    foreach (drops_ended[i]) begin
+      bit across = 0;
+      foreach (flush_seen[j])
+        if (flush_seen[j] >= drops_ended[i].start && flush_seen[j] <= drops_ended[i].last)
+          across = 1;
+      drops_across[drops_ended[i].phase] += across;
+      if (show_drops)
+        $display("drop %0d %s: length %0d, earliest %0d, cycles %0d to %0d, %0d idle, %s", i,
+                 PHASE_NAME[drops_ended[i].phase], drops_ended[i].length, drops_ended[i].earliest,
+                 drops_ended[i].start, drops_ended[i].last, drops_ended[i].idle, across ? "across a flush" : "");
+    end
+    for (int phase = 0; phase < PHASES; phase++)
+      if (drops_done[phase] != drops_planned[phase] || drops_across[phase] != drops_done[phase] && phase != PHASE_FRAME)
+        fail($sformatf("%0d of %0d drops %s done, %0d of them across a flush", drops_done[phase],
+                       drops_planned[phase], PHASE_NAME[phase], drops_across[phase]));
+    foreach (segments[i])
+      for (int phase = 0; phase < PHASES; phase++)
+        if (segments[i].phases[phase] && drops_planned[phase] == 0)
+          fail($sformatf("no drop %s was planned", PHASE_NAME[phase]));
+    if (pattern == "workload" && hold_cycles == 0 || pattern == "random" && random_low == 0 ||
+        pattern == "waiting" && stalls == 0)
+      fail($sformatf("pattern %s never held tready low", pattern));
+    if (late_beats > 0)
+      late = $sformatf(", first beat %0d by %0d cycles, worst beat %0d by %0d", late_first_beat, late_first_by,
+                       late_worst_beat, late_worst_by);
+    $display("point timing %s %s: %0d beats, %0d stall cycles%s; stall rule: %0d beats late%s; %s%s", pattern,
+             errors == 0 ? "passed" : "failed", transferred[TESTED], stalls,
+             pattern == "random" ? $sformatf(" from seed %0d", seed) : "", late_beats, late,
+             $sformatf("presentation rule: tvalid low in at most %0d cycles of %0d (reference %0d); %0d mismatches",
+                       low_most[TESTED], PRESENT_LIMIT, low_most[REFERENCE], mismatches), drop_summary());
+    if (errors > 0)
+      $error("point timing failed: %s, %0d errors", pattern, errors);
+    $finish;
+  endtask
+
+  initial begin
+    if (!$value$plusargs("pattern=%s", pattern))
+      pattern = "workload";
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("cases=%s", cases));
+    show_drops = $test$plusargs("show_drops");
+    plan(pattern);
+    read_cases();
+    limit_cycles = 100000 + 90000 * stripes_total;
+    fork
+      run_consumer();
+    join_none
+
+    repeat (8) @(posedge clk);
+    #(0.2);
+    rst_n = 1'b1;
+    axil_rst_n = 1'b1;
+    repeat (4) @(posedge clk);
+    u_ref.u_axil.armed = 1;
+    u_dut.u_axil.armed = 1;
+    u_ref.u_sink.armed = 1;
+    u_dut.u_sink.armed = 1;
+
+    load_tables();
+    run_segments();
+
+    wait (transferred[REFERENCE] >= points_total && transferred[TESTED] >= points_total && !(pattern == "drop" &&
+          drops_waiting.size() > 0));
+    repeat (200) @(posedge clk);
+    finish();
+  end
+endmodule
