// Gather unit

module gather_unit #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,

  input  logic                   beat_valid,
  input  logic [2:0]             beat_slot,
  input  logic                   beat_last,
  input  logic [15:0]            beat_meshlet_tag,
  input  logic [LANES-1:0]       beat_tri_mask,
  input  logic [LANES-1:0][23:0] beat_tri_index,
  input  logic [LANES-1:0]       beat_read_valid,
  input  logic [LANES-1:0][7:0]  beat_read_index,

  input  logic [15:0]            pos_write_enable,
  input  logic [6:0]             pos_write_row,
  input  logic [511:0]           pos_write_data,

  output logic                   gathered_valid,
  output logic                   gathered_last,
  output logic [15:0]            gathered_meshlet_tag,
  output logic [LANES-1:0]       gathered_tri_mask,
  output logic [LANES-1:0][23:0] gathered_tri_index,
  output logic [LANES-1:0]       gathered_pos_mask,
  output logic [LANES-1:0][7:0]  gathered_pos_index,
  output logic [LANES-1:0][62:0] gathered_pos_data
);

  localparam int STAGES = 5;

  typedef struct packed {
    logic                   last;
    logic [15:0]            meshlet_tag;
    logic [LANES-1:0]       tri_mask;
    logic [LANES-1:0][23:0] tri_index;
    logic [LANES-1:0]       pos_mask;
    logic [LANES-1:0][7:0]  pos_index;
  } sideband_t;

  // Route each read to its bank
  logic [15:0]      read_request;
  logic [15:0][6:0] read_row;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      read_request[b] = 1'b0;
      read_row[b]     = '0;
      for (int j = 0; j < LANES; j++) begin
        logic hit;
        hit             = beat_valid & beat_read_valid[j] & (beat_read_index[j][3:0] == 4'(b));
        read_request[b] = read_request[b] | hit;
        read_row[b]     = read_row[b] | ({7{hit}} & {beat_slot, beat_read_index[j][7:4]});
      end
    end
  end

  // Carry the beat beside the reads
  logic      [STAGES:0] stage_valid;
  sideband_t            stage_data [STAGES+1];

  assign stage_valid[0]          = beat_valid;
  assign stage_data[0].last        = beat_last;
  assign stage_data[0].meshlet_tag = beat_meshlet_tag;
  assign stage_data[0].tri_mask    = beat_tri_mask;
  assign stage_data[0].tri_index   = beat_tri_index;
  assign stage_data[0].pos_mask    = beat_read_valid;
  assign stage_data[0].pos_index   = beat_read_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid[STAGES:1] <= '0;
    end else begin
      stage_valid[STAGES:1] <= stage_valid[STAGES-1:0];
    end
  end

  for (genvar n = 1; n <= STAGES; n++) begin : g_stage
    logic stage_gated_clk;

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_valid[n-1] | reset),
      .test_enable (test_enable),
      .gated_clk   (stage_gated_clk)
    );

    sideband_t held;

    always_ff @(posedge stage_gated_clk) begin
      held <= stage_data[n-1];
    end

    assign stage_data[n] = held;
  end

  // Read the banks
  logic [15:0][62:0] bank_data;

  position_banks u_banks (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .address_load (beat_valid),
    .read_request (read_request),
    .read_row     (read_row),
    .read_data    (bank_data),
    .write_enable (pos_write_enable),
    .write_row    (pos_write_row),
    .write_data   (pos_write_data)
  );

  // Return the words to their position slots
  logic [LANES-1:0][3:0] slot_bank;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      slot_bank[j] = stage_data[3].pos_index[j][3:0];
    end
  end

  return_crossbar #(.LANES(LANES)) u_crossbar (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .first_load  (stage_valid[3]),
    .slot_valid  (stage_data[3].pos_mask),
    .slot_bank   (slot_bank),
    .bank_data   (bank_data),
    .second_load (stage_valid[4]),
    .slot_data   (gathered_pos_data)
  );

  assign gathered_valid       = stage_valid[STAGES];
  assign gathered_last        = stage_data[STAGES].last;
  assign gathered_meshlet_tag = stage_data[STAGES].meshlet_tag;
  assign gathered_tri_mask    = stage_data[STAGES].tri_mask;
  assign gathered_tri_index   = stage_data[STAGES].tri_index;
  assign gathered_pos_mask    = stage_data[STAGES].pos_mask;
  assign gathered_pos_index   = stage_data[STAGES].pos_index;

endmodule
