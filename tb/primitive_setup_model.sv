// Primitive setup model

`timescale 1ns / 1ps

module primitive_setup_model (
  input  logic clk,
  input  logic rst_n,
  input  int   cycle,
  input  logic tri_valid,
  output logic tri_credit
);

  import meshlet_model_pkg::*;
  import meshlet_bench_pkg::*;

  random_source source = new(23);

  // Settings
  int  consume_percent = 100;
  int  credit_delay_min = 0;
  int  credit_delay_max = 0;
  bit  withhold = 1'b0;

  int  held = 0;
  int  credit_due [$];
  int  beats_received = 0;
  int  credits_returned = 0;

  // Output for the next falling edge
  logic next_tri_credit = 1'b0;

  initial begin
    tri_credit = 1'b0;
  end

  function automatic void reseed(int seed);
    source = new(seed);
  endfunction

  always @(posedge clk) begin
    // Empty the buffer on reset
    if (!rst_n) begin
      held = 0;
      credit_due.delete();
      next_tri_credit = 1'b0;
    end else begin
      // Free one entry, before this clock's beat lands
      if (held > 0 && !withhold && source.percent(consume_percent)) begin
        automatic int delay = source.range(credit_delay_min, credit_delay_max);
        held--;
        if (credit_due.size() > 0 && credit_due[$] > cycle + delay)
          delay = credit_due[$] - cycle;
        credit_due.push_back(cycle + delay);
      end

      // Land a beat
      if (tri_valid) begin
        held++;
        beats_received++;
        if (held > TRI_CREDITS)
          bench_fail($sformatf("primitive setup buffer overflow, %0d beats held at cycle %0d", held, cycle));
      end

      // Return one credit per clock
      if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        next_tri_credit = 1'b1;
        credits_returned++;
      end else begin
        next_tri_credit = 1'b0;
      end
    end
  end

  // Drive the block on falling edges
  always @(negedge clk) begin
    tri_credit = next_tri_credit;
  end

endmodule
