// SRAM clock check, bound into the SRAM wrappers beside the locked bench.
//
// For every macro, each cycle of the wrapper's ungated clk (from one rising
// edge to the next) must hold exactly one rising edge at the macro's clk pin
// if the macro's ce_in was high at the cycle's ungated rising edge, and none
// if it was low: no edge without an access and no access without an edge.
// Every cycle of the run is checked, in reset and after it too. Each
// monitor prints its macro's cycles, accesses, edges and duty (accesses over
// cycles), and the last monitor to finish prints the check's verdict.
//
// A rising edge is any change of the pin to 1, also from x, and a change
// to x or z is an unknown value. ce_in is sampled by the ungated edge's
// own process, before the flops of that edge update, as the macro samples
// it. A cycle whose ce_in is unknown may show an unknown pin, as the gate
// follows its enable, but no edge, and is allowed only at power-up, before
// ce_in has been known once; the cycles of both kinds count in the duty.
// An edge at the same time as an ungated rising edge belongs to that edge's
// cycle, so that no ordering of the processes within a time step matters.

package tce_sram_clock_pkg;
  int registered = 0;
  int finished = 0;
  int failed_macros = 0;
  longint mismatches = 0;
  longint cycles = -1;
  longint unequal_cycles = 0;
  longint accesses = 0;
  longint edges = 0;
  longint unknown_cycles = 0;
  longint reset_cycles = -1;
  longint resets = -1;
  longint first_accesses = 0;
endpackage

module tce_sram_clock_monitor #(
  parameter string MACRO = "u_ram"
) (
  input logic clk,      // the wrapper's ungated clock
  input logic ram_clk,  // the macro's clk pin
  input logic ce_in,    // the macro's enable
  input logic reset_n   // the design's core reset, for the report only
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SHOWN = 10;

  string name;
  longint cycles = 0;
  longint accesses = 0;
  longint edges = 0;
  longint unknown_cycles = 0;
  longint mismatches = 0;
  longint reset_cycles = 0;
  longint resets = 0;
  longint first_accesses = 0;

  // changes of the pin that no cycle has taken yet, oldest first
  realtime rise_times [$];
  realtime unknown_times [$];
  logic last_pin = 1'b0;

  // the cycle being counted
  bit started = 0;
  longint cycle = 0;
  realtime cycle_start = 0.0;
  logic access = 1'b0;
  bit known_once = 0;
  bit in_reset = 0;

  // The macro's path below the design's top, from this instance's path:
  // tce_tb.dut.<wrapper path>.<this instance> gives <wrapper path>.MACRO.
  function automatic string macro_path(string path);
    int dots [$];
    for (int i = 0; i < path.len(); i++)
      if (path[i] == ".")
        dots.push_back(i);
    if (dots.size() < 3)
      return {path, ".", MACRO};
    return {path.substr(dots[1] + 1, dots[dots.size() - 1] - 1), ".", MACRO};
  endfunction

  initial begin
    name = macro_path($sformatf("%m"));
    tce_sram_clock_pkg::registered++;
  end

  always @(ram_clk) begin
    if (ram_clk === 1'b1 && last_pin !== 1'b1)
      rise_times.push_back($realtime);
    else if (ram_clk !== 1'b0 && ram_clk !== 1'b1)
      unknown_times.push_back($realtime);
    last_pin = ram_clk;
  end

  function automatic void mismatch(string text);
    mismatches++;
    if (mismatches <= SHOWN)
      $error("sram_clock mismatch: %s, cycle %0d at %0.3f ns: %s", name, cycle, cycle_start, text);
  endfunction

  // Takes the pin's changes before the time limit and checks them against
  // the access of the cycle that they fall in.
  function automatic void close_cycle(realtime limit);
    int rises;
    int unknowns;
    rises = 0;
    unknowns = 0;
    while (rise_times.size() > 0 && rise_times[0] < limit) begin
      void'(rise_times.pop_front());
      rises++;
    end
    while (unknown_times.size() > 0 && unknown_times[0] < limit) begin
      void'(unknown_times.pop_front());
      unknowns++;
    end
    edges += rises;
    if (!started) begin
      if (rises > 0)
        mismatch($sformatf("%0d clk edge%s before the first edge of the ungated clock: edge without access", rises,
                           rises == 1 ? "" : "s"));
      if (unknowns > 0)
        mismatch("clk pin unknown before the first edge of the ungated clock");
      return;
    end
    if (access === 1'b1) begin
      if (rises == 0)
        mismatch($sformatf("ce_in 1, no clk edge%s: access without edge", unknowns > 0 ? ", clk pin unknown" : ""));
      else if (rises > 1)
        mismatch($sformatf("ce_in 1, %0d clk edges: edge without access", rises));
      else if (unknowns > 0)
        mismatch("ce_in 1, clk edge with the clk pin unknown in the cycle");
    end else if (access === 1'b0) begin
      if (rises > 0)
        mismatch($sformatf("ce_in 0, %0d clk edge%s: edge without access", rises, rises > 1 ? "s" : ""));
      if (unknowns > 0)
        mismatch("ce_in 0, clk pin unknown: edge without access");
    end else begin
      if (known_once)
        mismatch($sformatf("ce_in %b after it was known, %0d clk edge%s", access, rises, rises == 1 ? "" : "s"));
      else if (rises > 0)
        mismatch($sformatf("ce_in %b at power-up, %0d clk edge%s: edge without access", access, rises,
                           rises == 1 ? "" : "s"));
    end
  endfunction

  always @(posedge clk) begin
    close_cycle($realtime);
    started = 1;
    cycle++;
    cycle_start = $realtime;
    access = ce_in;
    cycles++;
    if (access === 1'b1)
      accesses++;
    if (access === 1'b0 || access === 1'b1)
      known_once = 1;
    else
      unknown_cycles++;
    // reset, and the first cycle after each
    if (reset_n !== 1'b1) begin
      reset_cycles++;
      in_reset = 1;
    end else if (in_reset) begin
      in_reset = 0;
      resets++;
      if (access === 1'b1)
        first_accesses++;
    end
  end

  final begin
    string verdict;
    // The last cycle ends with the run. If the run ends at the time of an
    // ungated edge, that edge's cycle has not had its time step out, and is
    // left out with the pin's changes at that time.
    if (started && $realtime == cycle_start) begin
      cycles--;
      if (access === 1'b1)
        accesses--;
      if (access !== 1'b0 && access !== 1'b1)
        unknown_cycles--;
      $display("sram_clock %s: the cycle of the ungated edge at %0.3f ns, the end of the run, is not counted", name,
               cycle_start);
    end else begin
      close_cycle($realtime + 1.0);
    end
    if (cycles == 0)
      mismatch("no cycle of the ungated clock was seen");
    if (edges != accesses && mismatches == 0)
      mismatch($sformatf("%0d edges and %0d accesses over the run", edges, accesses));
    $display("sram_clock %s: %0d cycles, %0d accesses, %0d edges, duty %.8f, %0d unknown, %0d mismatches", name, cycles,
             accesses, edges, cycles > 0 ? real'(accesses) / real'(cycles) : 0.0, unknown_cycles, mismatches);

    if (tce_sram_clock_pkg::cycles < 0) begin
      tce_sram_clock_pkg::cycles = cycles;
      tce_sram_clock_pkg::reset_cycles = reset_cycles;
      tce_sram_clock_pkg::resets = resets;
    end else if (cycles != tce_sram_clock_pkg::cycles) begin
      tce_sram_clock_pkg::unequal_cycles++;
    end
    tce_sram_clock_pkg::accesses += accesses;
    tce_sram_clock_pkg::edges += edges;
    tce_sram_clock_pkg::unknown_cycles += unknown_cycles;
    tce_sram_clock_pkg::first_accesses += first_accesses;
    tce_sram_clock_pkg::mismatches += mismatches;
    if (mismatches > 0)
      tce_sram_clock_pkg::failed_macros++;
    tce_sram_clock_pkg::finished++;

    if (tce_sram_clock_pkg::finished == tce_sram_clock_pkg::registered) begin
      int expected;
      if (!$value$plusargs("sram_clock_macros=%d", expected))
        expected = 18;
      if (tce_sram_clock_pkg::registered != expected)
        $error("sram_clock: %0d macros monitored, %0d expected", tce_sram_clock_pkg::registered, expected);
      if (tce_sram_clock_pkg::unequal_cycles > 0)
        $error("sram_clock: the macros' ungated clocks counted different numbers of cycles");
      verdict = tce_sram_clock_pkg::mismatches == 0 && tce_sram_clock_pkg::registered == expected &&
                tce_sram_clock_pkg::unequal_cycles == 0 ? "passed" : "failed";
      $display("sram_clock checked %0d cycles of each macro, %0d in core reset, %0d first cycles after a core reset (%0d accesses in them), %0d macro cycles with ce_in unknown",
               tce_sram_clock_pkg::cycles, tce_sram_clock_pkg::reset_cycles, tce_sram_clock_pkg::resets,
               tce_sram_clock_pkg::first_accesses, tce_sram_clock_pkg::unknown_cycles);
      $display("sram_clock %s: %0d macros, %0d accesses, %0d edges, %0d mismatches in %0d macros", verdict,
               tce_sram_clock_pkg::registered, tce_sram_clock_pkg::accesses, tce_sram_clock_pkg::edges,
               tce_sram_clock_pkg::mismatches, tce_sram_clock_pkg::failed_macros);
    end
  end
endmodule

// The core reset comes from the design's top, for the report alone.
bind tce_sram_bank tce_sram_clock_monitor #(.MACRO("u_ram")) u_sram_clock (
  .clk     (clk),
  .ram_clk (u_ram.clk),
  .ce_in   (u_ram.ce_in),
  .reset_n (tce_tb.dut.core_reset_n)
);

bind tce_sram_grid tce_sram_clock_monitor #(.MACRO("u_ram")) u_sram_clock (
  .clk     (clk),
  .ram_clk (u_ram.clk),
  .ce_in   (u_ram.ce_in),
  .reset_n (tce_tb.dut.core_reset_n)
);

bind tce_sram_pair tce_sram_clock_monitor #(.MACRO("u_ram_hi")) u_sram_clock_hi (
  .clk     (clk),
  .ram_clk (u_ram_hi.clk),
  .ce_in   (u_ram_hi.ce_in),
  .reset_n (tce_tb.dut.core_reset_n)
);

bind tce_sram_pair tce_sram_clock_monitor #(.MACRO("u_ram_lo")) u_sram_clock_lo (
  .clk     (clk),
  .ram_clk (u_ram_lo.clk),
  .ce_in   (u_ram_lo.ce_in),
  .reset_n (tce_tb.dut.core_reset_n)
);
