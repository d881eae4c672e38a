// Point stream sink and checker of the testbench
module tce_tb_sink (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [127:0] tdata,
  input  logic         tvalid,
  input  logic         tready,
  input  logic         tlast,
  output logic         ready
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 1 << 17;

  // {3'b000, tlast, tdata}, with 3'b111 above the last point of the file
  logic [131:0] points [DEPTH];
  int total = 0;

  int errors = 0;
  int mismatches = 0;
  int first_bad = -1;
  bit armed = 0;
  int received = 0;
  int compared = 0;
  int ready_percent = 100;

  logic stalled = 1'b0;
  logic [127:0] held_data = '0;
  logic held_last = 1'b0;

  initial ready = 1'b1;

  task automatic load(input string path, input int expected);
    for (int i = 0; i < DEPTH; i++)
      points[i] = {3'b111, 129'd0};
    $readmemh(path, points);
    total = 0;
    while (total < DEPTH && points[total][131:129] == 3'b000)
      total++;
    if (total != expected) begin
      errors++;
      $display("error: %s holds %0d points, params say %0d", path, total, expected);
    end
  endtask

  task automatic restart();
    received = 0;
  endtask

  function automatic string describe(logic [128:0] beat);
    logic [31:0] tag = beat[127:96];
    if (tag == 32'hFFFF_FFFF)
      return $sformatf("no_point x %0d y %0d z %0d tlast %b", $signed(beat[31:0]), $signed(beat[63:32]),
                       $signed(beat[95:64]), beat[128]);
    return $sformatf("row %0d line %0d position %0d x %0d y %0d z %0d tlast %b", tag[31:30], tag[29:19], tag[18:0],
                     $signed(beat[31:0]), $signed(beat[63:32]), $signed(beat[95:64]), beat[128]);
  endfunction

  always @(posedge clk) begin
    if (!reset_n) begin
      stalled = 1'b0;
    end else if (armed) begin
      if (stalled && (!tvalid || tdata != held_data || tlast != held_last)) begin
        errors++;
        $display("[%0t] point stream error: tvalid, tdata or tlast changed while tready was low", $realtime);
      end
      if (tvalid && tready) begin
        if (received >= total) begin
          errors++;
          if (errors <= 20)
            $display("[%0t] point mismatch: extra point beat %0d, %s", $realtime, received, describe({tlast, tdata}));
        end else begin
          compared++;
          if ({tlast, tdata} != points[received][128:0]) begin
            mismatches++;
            if (first_bad < 0)
              first_bad = received;
            if (mismatches <= 10)
              $display("[%0t] point mismatch at beat %0d: got %s, expected %s", $realtime, received,
                       describe({tlast, tdata}), describe(points[received][128:0]));
          end
        end
        received++;
      end
      stalled = tvalid && !tready;
      held_data = tdata;
      held_last = tlast;
    end
    ready <= $urandom_range(99) < ready_percent;
  end
endmodule
