// Pixel stream source of the testbench
module tce_tb_source (
  input  logic        clk,
  output logic [63:0] tdata,
  output logic        tvalid,
  input  logic        tready,
  output logic        tlast,
  output logic        tuser
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 4 * 76800;

  // {2'b00, tuser, tlast, tdata}, with 2'b11 above the last beat of the file
  logic [67:0] beats [DEPTH];
  int total = 0;

  int errors = 0;
  bit enable = 0;
  int next = 0;
  int limit = 0;
  int accepted = 0;
  int gap_percent = 0;
  int gap_left = 0;
  int quiet = 0;

  initial begin
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
    tuser = 1'b0;
  end

  task automatic load(input string path, input int expected);
    for (int i = 0; i < DEPTH; i++)
      beats[i] = {2'b11, 66'd0};
    $readmemh(path, beats);
    total = 0;
    while (total < DEPTH && beats[total][67:66] == 2'b00)
      total++;
    if (total != expected) begin
      errors++;
      $display("error: %s holds %0d beats, params say %0d", path, total, expected);
    end
  endtask

  // Presents beats first to stop - 1. A beat already presented stays until it is taken.
  task automatic start(input int first, input int stop, input int gaps);
    next = first;
    limit = stop;
    accepted = 0;
    quiet = 0;
    gap_left = 0;
    gap_percent = gaps;
    enable = 1;
  endtask

  // DMA restart at a reset, the only time a presented beat is withdrawn
  task automatic abort();
    enable = 0;
    tvalid = 1'b0;
  endtask

  always @(posedge clk) begin
    if (tvalid && tready) begin
      accepted++;
      next++;
      quiet = 0;
      if (gap_percent > 0 && $urandom_range(99) < gap_percent)
        gap_left = $urandom_range(3, 1);
    end else if (tvalid) begin
      quiet++;
    end

    if (!enable) begin
      tvalid <= 1'b0;
    end else if (tvalid && !tready) begin
      tvalid <= 1'b1;
    end else if (gap_left > 0) begin
      gap_left--;
      tvalid <= 1'b0;
    end else if (next < limit) begin
      tvalid <= 1'b1;
      tuser <= beats[next][65];
      tlast <= beats[next][64];
      tdata <= beats[next][63:0];
    end else begin
      tvalid <= 1'b0;
    end
  end
endmodule
