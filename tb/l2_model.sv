// L2 model

`timescale 1ns / 1ps

module l2_model (
  input  logic         clk,
  input  logic         rst_n,
  input  int           cycle,

  input  logic         l2_req_valid,
  output logic         l2_req_ready,
  input  logic [33:0]  l2_req_addr,
  input  logic [8:0]   l2_req_tag,

  output logic         l2_rsp_valid,
  input  logic         l2_rsp_ready,
  output logic [511:0] l2_rsp_data,
  output logic [8:0]   l2_rsp_tag
);

  import meshlet_bench_pkg::*;

  typedef struct {
    bit [33:0] address;
    bit [8:0]  tag;
    int        due;
  } pending_t;

  pending_t      pending [$];
  random_source  source = new(11);

  // Settings
  int  latency = 20;
  int  latency_spread = 0;
  int  request_ready_percent = 100;
  int  return_gap_percent = 0;
  bit  random_order = 1'b0;
  bit  hold = 1'b0;

  int  requests_taken = 0;
  int  lines_returned = 0;

  // Outputs for the next falling edge
  logic         next_l2_req_ready = 1'b0;
  logic         next_l2_rsp_valid = 1'b0;
  logic [511:0] next_l2_rsp_data = '0;
  logic [8:0]   next_l2_rsp_tag = '0;

  initial begin
    l2_req_ready = 1'b0;
    l2_rsp_valid = 1'b0;
    l2_rsp_data = '0;
    l2_rsp_tag = '0;
  end

  function automatic void reseed(int seed);
    source = new(seed);
  endfunction

  function automatic int outstanding();
    return pending.size() + (l2_rsp_valid ? 1 : 0);
  endfunction

  always @(posedge clk) begin
    bit offering;
    offering = l2_rsp_valid && !l2_rsp_ready;

    // Drop every outstanding request while the core is in reset
    if (!rst_n) begin
      pending.delete();
      next_l2_rsp_valid = 1'b0;
      next_l2_rsp_data = source.line();
      next_l2_rsp_tag = 9'(source.next());
      next_l2_req_ready = source.percent(50);
    end else begin
      // Take a request
      if (l2_req_valid && l2_req_ready) begin
        pending_t entry;
        entry.address = l2_req_addr;
        entry.tag = l2_req_tag;
        entry.due = cycle + latency + source.range(0, latency_spread);
        pending.push_back(entry);
        requests_taken++;
      end
      if (l2_rsp_valid && l2_rsp_ready)
        lines_returned++;

      // Offer the next line that is due
      if (!offering) begin
        automatic int chosen = -1;
        automatic int candidates = 0;
        if (!hold && !source.percent(return_gap_percent)) begin
          foreach (pending[i]) begin
            if (pending[i].due <= cycle) begin
              candidates++;
              if (chosen < 0 || (random_order && source.range(1, candidates) == 1))
                chosen = i;
            end
          end
        end
        if (chosen >= 0) begin
          automatic bit [33:0] address = pending[chosen].address;
          next_l2_rsp_valid = 1'b1;
          next_l2_rsp_tag = pending[chosen].tag;
          next_l2_rsp_data = line_memory.exists(address) ? line_memory[address] : source.line();
          pending.delete(chosen);
        end else begin
          next_l2_rsp_valid = 1'b0;
          next_l2_rsp_data = source.line();
          next_l2_rsp_tag = 9'(source.next());
        end
      end
      next_l2_req_ready = source.percent(request_ready_percent);
    end
  end

  // Drive the block on falling edges
  always @(negedge clk) begin
    l2_req_ready = next_l2_req_ready;
    l2_rsp_valid = next_l2_rsp_valid;
    l2_rsp_data = next_l2_rsp_data;
    l2_rsp_tag = next_l2_rsp_tag;
  end

endmodule
