`timescale 1ns/1ps

package gate_activity_pkg;

  localparam int PORTS = 4;                                // clk_smp, clk_est, pclk, scan_clk

  bit      window = 1'b0;
  realtime port_rise [PORTS] = '{default: -1.0};

endpackage

module gate_activity_window (
  input logic clk_smp,
  input logic clk_est,
  input logic pclk,
  input logic scan_clk,
  input logic rst_smp_n,
  input logic rst_est_n,
  input logic presetn
);

  import gate_activity_pkg::*;

  realtime opened = -1.0;
  int      openings = 0;
  longint  port_edges [PORTS] = '{default: 0};

  // WINDOW
  always @(rst_smp_n or rst_est_n or presetn) begin
    if (rst_smp_n === 1'b1 && rst_est_n === 1'b1 && presetn === 1'b1) begin
      if (!window) begin
        openings++;
        if (opened < 0) begin
          opened = $realtime;
        end
      end
      window = 1'b1;
    end else begin
      window = 1'b0;
    end
  end

  // PORT EDGES
  always @(posedge clk_smp) begin
    port_rise[0] = $realtime;
    if (window) port_edges[0]++;
  end

  always @(posedge clk_est) begin
    port_rise[1] = $realtime;
    if (window) port_edges[1]++;
  end

  always @(posedge pclk) begin
    port_rise[2] = $realtime;
    if (window) port_edges[2]++;
  end

  always @(posedge scan_clk) begin
    port_rise[3] = $realtime;
    if (window) port_edges[3]++;
  end

  final begin
    $display("GATE_WINDOW %0.3f %0.3f %0d %0d %0d %0d %0d", opened, $realtime, openings,
             port_edges[0], port_edges[1], port_edges[2], port_edges[3]);
  end

endmodule

module gate_activity_counter (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  import gate_activity_pkg::*;

  longint  edges = 0;
  longint  pulses = 0;
  longint  latched = 0;                                    // enable held by the latch at the edge
  longint  coincident [PORTS] = '{default: 0};
  logic    held = 1'b0;
  realtime edge_time;

  // LATCH MODEL
  always @(clk or enable or test_enable) begin
    if (!clk) begin
      held = enable | test_enable;
    end
  end

  // EDGES AND PULSES
  always @(posedge gated_clk) begin
    if (window) pulses++;
  end

  // The gate's clock arrives through the root switch and multiplexer, so its edge and the port edge fall in
  // the same time step in either order. The port comparison waits 1 ps, after every port edge time is stored.
  always @(posedge clk) begin
    if (window) begin
      edges++;
      if (held) latched++;
      edge_time = $realtime;
      #0.001;
      for (int p = 0; p < PORTS; p++) begin
        if (port_rise[p] == edge_time) coincident[p]++;
      end
    end
  end

  final begin
    $display("GATE_ACTIVITY %m %0d %0d %0d %0d %0d %0d %0d", edges, pulses, latched,
             coincident[0], coincident[1], coincident[2], coincident[3]);
  end

endmodule

// BINDINGS
bind fornacite_ce gate_activity_window gate_activity_window (
  .clk_smp   (clk_smp),
  .clk_est   (clk_est),
  .pclk      (pclk),
  .scan_clk  (scan_clk),
  .rst_smp_n (rst_smp_n),
  .rst_est_n (rst_est_n),
  .presetn   (presetn)
);

bind fce_clock_gate gate_activity_counter gate_activity_counter (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);
