// Rising edges of every clock gate's output inside the workload window of the top-level testbench.
package gate_monitor_pkg;
  int monitors = 0;
endpackage

module gate_edge_monitor (
  input logic clk,
  input logic gclk
);
  timeunit 1ns;
  timeprecision 1ps;

  // The testbench prints the window ends in whole ns, rounded from clock edge times, so an edge
  // up to half a ns outside either end still belongs to the window.
  real    start_ns = -1.0;
  real    end_ns = -1.0;
  longint edges = 0;
  longint clock_edges = 0;
  longint unknown_edges = 0;            // rises of gclk to X

  function automatic bit in_window();
    return start_ns >= 0.0 && $realtime >= start_ns - 0.5 && $realtime <= end_ns + 0.5;
  endfunction

  initial begin
    void'($value$plusargs("gating_start_ns=%f", start_ns));
    void'($value$plusargs("gating_end_ns=%f", end_ns));
    gate_monitor_pkg::monitors++;
  end

  always @(posedge gclk) begin
    if (in_window()) begin
      if (gclk === 1'b1) edges++;
      else unknown_edges++;
    end
  end

  always @(posedge clk) begin
    if (in_window() && clk === 1'b1) clock_edges++;
  end

  final begin
    $display("GATE-EDGES %m %0d %0d", edges, clock_edges);
    if (unknown_edges != 0) $display("GATE-UNKNOWN %m %0d", unknown_edges);
  end
endmodule

module gating_report;
  timeunit 1ns;
  timeprecision 1ps;

  real start_ns = -1.0;
  real end_ns = -1.0;

  initial begin
    void'($value$plusargs("gating_start_ns=%f", start_ns));
    void'($value$plusargs("gating_end_ns=%f", end_ns));
  end

  final begin
    $display("GATE-MONITORS %0d", gate_monitor_pkg::monitors);
    if (start_ns >= 0.0 && end_ns > start_ns) $display("GATE-WINDOW %.3f %.3f", start_ns, end_ns);
  end
endmodule

bind clock_gate gate_edge_monitor u_edge_monitor (.clk(clk), .gclk(gclk));
bind dulcimer_imm_tb gating_report u_gating_report ();
