// Single-port SRAM wrapper, 256 x 128
// The macro's clock is gated by its enable, so an idle macro's clock pin and its wire stay still.

module sram_sp_256x128 (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Gate the clock by the enable, and keep the gate open in reset
  logic macro_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable | reset),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // Check the gated clock in every clock, both ways: it pulses exactly when the macro is accessed,
  // the domain is in reset or the test enable is set
  // A pulse is judged by the enables that stood just before its rising edge. A missed pulse is
  // judged at the falling edge by the enables of the falling edge before: these stand until the
  // rising edge, since they come from registers of clk, and the test enable holds still in a run.
  // Unknown enables before reset has acted are left to the four-state reset check.
  logic open;

  assign open = enable || reset || test_enable;

  assert property (@(posedge macro_clk) $isunknown(open) || open)
    else $error("connectivity macro clock pulsed without an access");
  assert property (@(negedge clk) $past(open) === 1'b1 |-> macro_clk)
    else $error("connectivity macro clock missed an access");

endmodule
