// Register file wrapper, 128 x 64, one read and one write port
// Each port's clock is gated by its access, so an idle port's clock pin and its wire stay still.

module sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  // Gate each port's clock by its enable, and keep both gates open in reset
  logic read_clk;
  logic write_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable | reset),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable | reset),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  // Write every bit of the word, so the mask is tied high
  fakeregfile_128x64 u_macro (
    .rclk       (read_clk),
    .ren_in     (read_enable),
    .raddr_in   (read_address),
    .rdata_out  (read_data),
    .wclk       (write_clk),
    .wen_in     (write_enable),
    .waddr_in   (write_address),
    .wdata_in   (write_data),
    .wmask_in   ({64{1'b1}})
  );

  // Check each gated clock in every clock, both ways: it pulses exactly when its port is accessed,
  // the domain is in reset or the test enable is set
  // A pulse is judged by the enables that stood just before its rising edge. A missed pulse is
  // judged at the falling edge by the enables of the falling edge before: these stand until the
  // rising edge, since they come from registers of clk, and the test enable holds still in a run.
  // Unknown enables before reset has acted are left to the four-state reset check.
  logic read_open;
  logic write_open;

  assign read_open = read_enable || reset || test_enable;
  assign write_open = write_enable || reset || test_enable;

  assert property (@(posedge read_clk) $isunknown(read_open) || read_open)
    else $error("position bank read clock pulsed without an access");
  assert property (@(negedge clk) $past(read_open) === 1'b1 |-> read_clk)
    else $error("position bank read clock missed an access");
  assert property (@(posedge write_clk) $isunknown(write_open) || write_open)
    else $error("position bank write clock pulsed without an access");
  assert property (@(negedge clk) $past(write_open) === 1'b1 |-> write_clk)
    else $error("position bank write clock missed an access");

endmodule
