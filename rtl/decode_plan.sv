// Decode group plan

module decode_plan #(
  parameter int LANES = 8
) (
  input  logic [2*LANES-1:0] codes,
  input  logic [LANES-1:0]   allowed,
  input  logic               first,
  output logic [LANES-1:0]   taken,
  output logic [LANES-1:0]   restart,
  output logic [4:0]         bytes
);

  localparam int BYTE_LIMIT = 29;

  logic [LANES-1:0] within_limit;

  // Mark restarts, the meshlet's first triangle included
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      restart[i] = (codes[2*i +: 2] == 2'd0) || (first && i == 0);
    end
  end

  // Stop at the lane that would pass the byte limit
  if (3 * LANES > BYTE_LIMIT) begin : g_limit
    always_comb begin
      logic [5:0] running;
      running = '0;
      for (int i = 0; i < LANES; i++) begin
        running = running + (restart[i] ? 6'd3 : 6'd1);
        within_limit[i] = running <= 6'(BYTE_LIMIT);
      end
    end
  end else begin : g_no_limit
    assign within_limit = '1;
  end

  assign taken = allowed & within_limit;

  // Count the bytes of the taken lanes
  always_comb begin
    bytes = '0;
    for (int i = 0; i < LANES; i++) begin
      bytes = bytes + {4'd0, taken[i]} + {3'd0, taken[i] & restart[i], 1'b0};
    end
  end

endmodule
