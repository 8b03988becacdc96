// Descriptor driver

`timescale 1ns / 1ps

module descriptor_driver (
  input  logic         clk,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [127:0] desc_data
);

  import meshlet_bench_pkg::*;

  random_source source = new(53);
  bit [127:0]   queue [$];

  // Settings
  int  gap_percent = 0;
  bit  hold = 1'b0;


  // Outputs for the next falling edge
  logic         next_desc_valid = 1'b0;
  logic [127:0] next_desc_data = '0;

  initial begin
    desc_valid = 1'b0;
    desc_data = '0;
  end

  function automatic void reseed(int seed);
    source = new(seed);
  endfunction

  function automatic void push(bit [127:0] descriptor);
    queue.push_back(descriptor);
  endfunction

  always @(posedge clk) begin
    if (desc_valid && desc_ready)
      void'(queue.pop_front());

    // Hold an offer until it is taken
    if (!(desc_valid && !desc_ready)) begin
      if (queue.size() > 0 && !hold && !source.percent(gap_percent)) begin
        next_desc_valid = 1'b1;
        next_desc_data = queue[0];
      end else begin
        next_desc_valid = 1'b0;
        next_desc_data = 128'(source.line());
      end
    end
  end

  // Drive the block on falling edges
  always @(negedge clk) begin
    desc_valid = next_desc_valid;
    desc_data = next_desc_data;
  end

endmodule
