// Reset synchronizer

module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_first,
  output logic reset_out
);

  logic [STAGES-1:0] stage_n;

  // Shift the released level through the stages
  always_ff @(posedge clk) begin
    stage_n <= {stage_n[STAGES-2:0], reset_in_n};
  end

  // Take the early reset from the second stage, since the first may still be settling
  assign reset_first = ~stage_n[1];
  assign reset_out = ~stage_n[STAGES-1];

endmodule
