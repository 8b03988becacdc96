// Output unit

module output_unit #(
  parameter int LANES = 8,
  parameter int TRI_CREDITS = 12
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   reset_first,
  input  logic                   test_enable,

  input  logic                   gathered_valid,
  input  logic                   gathered_last,
  input  logic [15:0]            gathered_meshlet_tag,
  input  logic [LANES-1:0]       gathered_tri_mask,
  input  logic [LANES-1:0][23:0] gathered_tri_index,
  input  logic [LANES-1:0]       gathered_pos_mask,
  input  logic [LANES-1:0][7:0]  gathered_pos_index,
  input  logic [LANES-1:0][62:0] gathered_pos_data,

  input  logic                   beat_issued,
  output logic                   credit_available,
  output logic [3:0]             credits_held,

  output logic                   slot_free,
  output logic                   meshlet_sent,
  output logic [3:0]             triangles_sent,
  output logic                   beat_sent,

  output logic                   tri_valid,
  output logic                   tri_last,
  output logic [15:0]            tri_meshlet,
  output logic [LANES-1:0]       tri_mask,
  output logic [LANES*24-1:0]    tri_index,
  output logic [LANES-1:0]       tri_pos_mask,
  output logic [LANES*8-1:0]     tri_pos_index,
  output logic [LANES*63-1:0]    tri_pos_data,
  input  logic                   tri_credit
);

  // Register the returned credit at the pin
  logic credit_returned;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_returned <= 1'b0;
    end else begin
      credit_returned <= tri_credit;
    end
  end

  // Count the credits in hand
  logic [3:0] credit_count;
  logic [3:0] credit_count_next;
  logic       credit_several;
  logic       credit_single;

  assign credit_count_next = credit_count - 4'(beat_issued) + 4'(credit_returned);

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count   <= 4'(TRI_CREDITS);
      credit_several <= (TRI_CREDITS >= 2);
      credit_single  <= (TRI_CREDITS == 1);
    end else begin
      credit_count   <= credit_count_next;
      credit_several <= (credit_count_next >= 4'd2);
      credit_single  <= (credit_count_next == 4'd1);
    end
  end

  // Take off the credit of the beat issued at the last edge, which the counter
  // only loses at the next one, so the last credit is never spent twice
  assign credit_available = credit_returned | credit_several | (credit_single & ~beat_issued);
  assign credits_held     = credit_count;

  // Load the output register, and zeros in the clock after a beat
  logic                   output_gated_clk;
  logic                   output_valid;
  logic                   output_last;
  logic [15:0]            output_meshlet_tag;
  logic [LANES-1:0]       output_tri_mask;
  logic [LANES-1:0][23:0] output_tri_index;
  logic [LANES-1:0]       output_pos_mask;
  logic [LANES-1:0][7:0]  output_pos_index;
  logic [LANES-1:0][62:0] output_pos_data;
  logic                   loading;

  assign loading = gathered_valid & ~reset;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (gathered_valid | output_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (output_gated_clk)
  );

  always_ff @(posedge output_gated_clk) begin
    output_last        <= loading & gathered_last;
    output_meshlet_tag <= {16{loading}} & gathered_meshlet_tag;
    output_tri_mask    <= {LANES{loading}} & gathered_tri_mask;
    output_tri_index   <= {(LANES*24){loading}} & gathered_tri_index;
    output_pos_mask    <= {LANES{loading}} & gathered_pos_mask;
    output_pos_index   <= {(LANES*8){loading}} & gathered_pos_index;
    output_pos_data    <= {(LANES*63){loading}} & gathered_pos_data;
  end

  // Count the triangles of the arriving beat
  logic [3:0] triangle_count;

  always_comb begin
    triangle_count = '0;
    for (int i = 0; i < LANES; i++) begin
      triangle_count = triangle_count + 4'(gathered_tri_mask[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid   <= 1'b0;
      slot_free      <= 1'b0;
      triangles_sent <= '0;
    end else begin
      output_valid   <= gathered_valid;
      slot_free      <= gathered_valid & gathered_last;
      triangles_sent <= gathered_valid ? triangle_count : 4'd0;
    end
  end

  assign meshlet_sent = slot_free;
  assign beat_sent    = output_valid;

  // Drive the link, all zeros while the core reset starts
  assign tri_valid     = output_valid & ~reset_first;
  assign tri_last      = output_last & ~reset_first;
  assign tri_meshlet   = output_meshlet_tag & {16{~reset_first}};
  assign tri_mask      = output_tri_mask & {LANES{~reset_first}};
  assign tri_index     = output_tri_index & {(LANES*24){~reset_first}};
  assign tri_pos_mask  = output_pos_mask & {LANES{~reset_first}};
  assign tri_pos_index = output_pos_index & {(LANES*8){~reset_first}};
  assign tri_pos_data  = output_pos_data & {(LANES*63){~reset_first}};

endmodule
