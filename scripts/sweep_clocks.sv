// ----------------------------------------------------------------------
// sweep_clocks.sv: clock periods seen at the design's ports
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// The seed sweep compares these periods with those it asked for, so a
// bench that ignores a period plusarg fails instead of running the
// default clock. The line comes from a final block, after the verdict.
module sweep_clocks (
  input wire clk_dfi,
  input wire clk_noc
);

  int      dfi_intervals [longint];
  int      noc_intervals [longint];
  realtime dfi_last = -1.0;
  realtime noc_last = -1.0;

  always @(posedge clk_dfi) begin
    if (dfi_last >= 0.0) dfi_intervals[longint'(($realtime - dfi_last) * 1000.0)]++;
    dfi_last = $realtime;
  end

  always @(posedge clk_noc) begin
    if (noc_last >= 0.0) noc_intervals[longint'(($realtime - noc_last) * 1000.0)]++;
    noc_last = $realtime;
  end

  // Most frequent interval in ps, 0 for a clock that never ran
  function automatic longint usual(int intervals [longint]);
    longint found = 0;
    foreach (intervals[interval])
      if (!intervals.exists(found) || intervals[interval] > intervals[found]) found = interval;
    return found;
  endfunction

  final $display("SWEEP clocks clk_dfi %0d ps, clk_noc %0d ps", usual(dfi_intervals), usual(noc_intervals));

endmodule

bind normanby_arb sweep_clocks sweep_clocks (.clk_dfi(clk_dfi), .clk_noc(clk_noc));
