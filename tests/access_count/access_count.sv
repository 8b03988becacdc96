// Macro port access counts

`timescale 1ns/1ps

// Count one port's accesses and the rising edges of its gated clock
module macro_port_count (
  input logic clk,
  input logic reset,
  input logic test_enable,
  input logic enable,
  input logic gated_clk
);

  longint clocks = 0;
  longint reset_clocks = 0;
  longint accesses = 0;
  longint open_clocks = 0;
  longint edges = 0;
  longint window_clocks = 0;
  longint window_accesses = 0;
  longint window_edges = 0;
  bit     released = 1'b0;

  // Take each clock's enables as they stood before its edge
  always @(posedge clk) begin
    clocks++;
    if (reset)
      reset_clocks++;
    if (enable)
      accesses++;
    if (enable || reset || test_enable)
      open_clocks++;
    if (!reset)
      released = 1'b1;
    if (released) begin
      window_clocks++;
      if (enable)
        window_accesses++;
    end
  end

  // The gated edge falls in the same time step as the clock's, in either order, so the release is
  // judged from the reset itself as well
  always @(posedge gated_clk) begin
    edges++;
    if (released || !reset)
      window_edges++;
  end

  final
    $display("access_count: port %m clocks %0d reset_clocks %0d accesses %0d open_clocks %0d edges %0d window_clocks %0d window_accesses %0d window_edges %0d",
             clocks, reset_clocks, accesses, open_clocks, edges, window_clocks, window_accesses, window_edges);

endmodule

// Count the block's clocks, its clock period and the reset release
module run_clock_count (
  input logic clk,
  input logic rst_n,
  input logic core_reset
);

  longint  clocks = 0;
  longint  window_clocks = 0;
  realtime last_edge = -1.0;
  realtime shortest = 0.0;
  realtime longest = 0.0;
  realtime pin_release = -1.0;
  realtime core_release = -1.0;

  always @(posedge rst_n)
    if (pin_release < 0.0)
      pin_release = $realtime;

  always @(posedge clk) begin
    clocks++;
    if (last_edge >= 0.0) begin
      if (shortest == 0.0 || $realtime - last_edge < shortest)
        shortest = $realtime - last_edge;
      if ($realtime - last_edge > longest)
        longest = $realtime - last_edge;
    end
    last_edge = $realtime;
    if (!core_reset && core_release < 0.0)
      core_release = $realtime;
    if (core_release >= 0.0)
      window_clocks++;
  end

  final
    $display("access_count: run end_ns %0.3f clocks %0d window_clocks %0d period_min_ns %0.4f period_max_ns %0.4f rst_n_release_ns %0.3f core_release_ns %0.3f",
             $realtime, clocks, window_clocks, shortest, longest, pin_release, core_release);

endmodule

// Bind the counters into the block and its macro wrappers
bind meshlet_decoder run_clock_count u_run_count (
  .clk        (clk),
  .rst_n      (rst_n),
  .core_reset (core_reset)
);

bind sram_1r1w_128x64 macro_port_count u_read_count (
  .clk         (clk),
  .reset       (reset),
  .test_enable (test_enable),
  .enable      (read_enable),
  .gated_clk   (read_clk)
);

bind sram_1r1w_128x64 macro_port_count u_write_count (
  .clk         (clk),
  .reset       (reset),
  .test_enable (test_enable),
  .enable      (write_enable),
  .gated_clk   (write_clk)
);

bind sram_sp_256x128 macro_port_count u_enable_count (
  .clk         (clk),
  .reset       (reset),
  .test_enable (test_enable),
  .enable      (enable),
  .gated_clk   (macro_clk)
);
