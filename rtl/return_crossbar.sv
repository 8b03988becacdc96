// Return crossbar

module return_crossbar #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,

  input  logic                   first_load,
  input  logic [LANES-1:0]       slot_valid,
  input  logic [LANES-1:0][3:0]  slot_bank,
  input  logic [15:0][62:0]      bank_data,

  input  logic                   second_load,
  output logic [LANES-1:0][62:0] slot_data
);

  // Select each slot's bank within each bank group
  logic [1:0][LANES-1:0][62:0] group_data;

  for (genvar g = 0; g < 2; g++) begin : g_group
    logic first_gated_clk;

    clock_gate u_first_gate (
      .clk         (clk),
      .enable      (first_load | reset),
      .test_enable (test_enable),
      .gated_clk   (first_gated_clk)
    );

    logic [LANES-1:0][62:0] selected;

    // Zero the slots that read no bank of this group
    always_ff @(posedge first_gated_clk) begin
      for (int j = 0; j < LANES; j++) begin
        if (slot_valid[j] && (slot_bank[j][3] == 1'(g))) begin
          selected[j] <= bank_data[8*g + slot_bank[j][2:0]];
        end else begin
          selected[j] <= '0;
        end
      end
    end

    assign group_data[g] = selected;
  end

  // Merge the two groups
  logic second_gated_clk;

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load | reset),
    .test_enable (test_enable),
    .gated_clk   (second_gated_clk)
  );

  always_ff @(posedge second_gated_clk) begin
    slot_data <= group_data[0] | group_data[1];
  end

endmodule
