// Macro clock gate check

`timescale 1ns/1ps

// Count the bound checks
package macro_gate_check_pkg;

  int checkers = 0;

endpackage

// Check one gated macro clock against its port's accesses in every clock
module macro_gate_check #(
  parameter string PORT = "port"
) (
  input logic clk,
  input logic rst_n,
  input logic test_enable,
  input logic access,
  input logic gated_clk
);

  // Model the core reset as rst_n delayed by its synchronizer's stages
  // The synchronizer is a plain shift register of clk with no asynchronous set, so the reset
  // both rises and falls three rising edges after rst_n is sampled, also when rst_n falls in traffic.
  localparam int RESET_STAGES = 3;

  bit [RESET_STAGES-1:0] rst_n_history = '0;
  int      samples = 0;
  bit      judged = 1'b0;
  bit      open = 1'b0;
  realtime clock_edge = -1.0;
  realtime gated_edge = -1.0;
  int      gated_edges = 0;
  longint  clocks = 0;
  longint  accesses = 0;
  string   test_name = "workload";

  initial begin
    macro_gate_check_pkg::checkers++;
    void'($value$plusargs("test=%s", test_name));
  end

  // Take the access, the test enable and the modelled core reset as they stood before the edge
  always @(posedge clk) begin
    judged = samples >= RESET_STAGES;
    open = access || test_enable || !rst_n_history[RESET_STAGES-1];
    rst_n_history = {rst_n_history[RESET_STAGES-2:0], rst_n};
    samples++;
    clock_edge = $realtime;
  end

  // Count the gated clock's rising edges, which fall in the clock's own time step in either order,
  // so they are matched to the clock edge by time
  always @(posedge gated_clk) begin
    gated_edges++;
    gated_edge = $realtime;
  end

  // Judge the high phase that has just ended
  always @(negedge clk) begin
    if (judged) begin
      clocks++;
      if (access)
        accesses++;
      if (gated_edges > 1 || (gated_edges == 1 && gated_edge != clock_edge))
        $error("macro_gate_check: %s clock rose off the clock edge at %0.3f ns (%m)", PORT, gated_edge);
      else if (!open && gated_edges != 0)
        $error("macro_gate_check: %s clock pulsed without an access at %0.3f ns (%m)", PORT, clock_edge);
      else if (open && gated_edges == 0)
        $error("macro_gate_check: %s clock missed an access, reset or test enable at %0.3f ns (%m)", PORT, clock_edge);
    end
    gated_edges = 0;
  end

  // Fail the workload run if it never accessed the port, since its gate was then checked one way only
  // Other runs may leave a port idle.
  final
    if (test_name == "workload" && accesses == 0)
      $error("macro_gate_check: %s port was not accessed in %0d judged clocks of the workload run (%m)",
             PORT, clocks);

endmodule

// Fail a run in which the checks were not bound to every macro port
module macro_gate_count #(
  parameter int EXPECTED = 36
) ();

  final
    if (macro_gate_check_pkg::checkers != EXPECTED)
      $error("macro_gate_check: %0d macro ports checked, expected %0d", macro_gate_check_pkg::checkers, EXPECTED);

endmodule

// Bind the checks into the macro models, which stand as instances in the RTL and in the flat mutated design
bind meshlet_decoder_tb macro_gate_count #(.EXPECTED(36)) u_macro_gate_count ();

bind fakeregfile_128x64 macro_gate_check #(.PORT("position bank read")) u_read_gate_check (
  .clk         (meshlet_decoder_tb.clk),
  .rst_n       (meshlet_decoder_tb.rst_n),
  .test_enable (meshlet_decoder_tb.scan_en),
  .access      (ren_in),
  .gated_clk   (rclk)
);

bind fakeregfile_128x64 macro_gate_check #(.PORT("position bank write")) u_write_gate_check (
  .clk         (meshlet_decoder_tb.clk),
  .rst_n       (meshlet_decoder_tb.rst_n),
  .test_enable (meshlet_decoder_tb.scan_en),
  .access      (wen_in),
  .gated_clk   (wclk)
);

bind fakeram_256x128 macro_gate_check #(.PORT("connectivity macro")) u_gate_check (
  .clk         (meshlet_decoder_tb.clk),
  .rst_n       (meshlet_decoder_tb.rst_n),
  .test_enable (meshlet_decoder_tb.scan_en),
  .access      (ce_in),
  .gated_clk   (clk)
);
