// Line fill

module fill_unit (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_first,
  input  logic         test_enable,

  input  logic         l2_rsp_valid,
  output logic         l2_rsp_ready,
  input  logic [511:0] l2_rsp_data,
  input  logic [8:0]   l2_rsp_tag,

  input  logic         slot_allocate,
  input  logic [2:0]   slot_allocate_id,
  input  logic [5:0]   slot_allocate_lines,
  input  logic         slot_free,
  output logic [7:0]   slot_ready,

  output logic         conn_write_valid,
  output logic [7:0]   conn_write_row,
  output logic [511:0] conn_write_data,
  input  logic         conn_write_accept,

  output logic [15:0]  pos_write_enable,
  output logic [6:0]   pos_write_row,
  output logic [511:0] pos_write_data
);

  // Register the line at the pin
  logic         ready_q;
  logic         response_accept;
  logic         line_valid;
  logic [8:0]   line_tag;
  logic [511:0] line_data;
  logic         line_clk;

  assign l2_rsp_ready = ready_q & ~reset_first;
  assign response_accept = l2_rsp_valid & l2_rsp_ready;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (response_accept | reset),
    .test_enable (test_enable),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_tag <= l2_rsp_tag;
    line_data <= l2_rsp_data;
  end

  // Steer the line by kind
  logic line_connectivity;
  logic line_position;

  assign line_connectivity = line_valid & ~line_tag[8];
  assign line_position = line_valid & line_tag[8];

  // Move connectivity lines towards the write register
  // A refused write drops l2_rsp_ready for the next clock. The line already in the pin register
  // then goes to the wait buffer, or stays in the pin register if that is full, so no line is lost.
  logic         waiting_valid;
  logic [7:0]   waiting_row;
  logic [511:0] waiting_data;
  logic         connectivity_valid;
  logic [7:0]   connectivity_row;
  logic [511:0] connectivity_data;
  logic         connectivity_free;
  logic         connectivity_load;
  logic         waiting_load;
  logic         connectivity_held;
  logic         line_held;

  assign connectivity_free = ~connectivity_valid | conn_write_accept;
  assign connectivity_held = connectivity_valid & ~conn_write_accept;
  assign connectivity_load = connectivity_free & (waiting_valid | line_connectivity);
  // Park the line while the write register stays full, or behind an older parked line that moves on
  assign waiting_load = line_connectivity & (waiting_valid == connectivity_free);
  assign line_held = line_connectivity & waiting_valid & ~connectivity_free;

  // Load the one-line wait buffer
  logic waiting_clk;

  clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (waiting_load | reset),
    .test_enable (test_enable),
    .gated_clk   (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    waiting_row <= line_tag[7:0];
    waiting_data <= line_data;
  end

  // Load the connectivity write register, older line first
  logic connectivity_clk;

  clock_gate u_connectivity_gate (
    .clk         (clk),
    .enable      (connectivity_load | reset),
    .test_enable (test_enable),
    .gated_clk   (connectivity_clk)
  );

  always_ff @(posedge connectivity_clk) begin
    if (waiting_valid) begin
      connectivity_row <= waiting_row;
      connectivity_data <= waiting_data;
    end else begin
      connectivity_row <= line_tag[7:0];
      connectivity_data <= line_data;
    end
  end

  // Load the position write register
  logic         position_valid;
  logic [15:0]  position_enable;
  logic [6:0]   position_row;
  logic [511:0] position_data;
  logic         position_clk;

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (line_position | reset),
    .test_enable (test_enable),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    position_row <= {line_tag[7:5], line_tag[4:1]};
    position_data <= line_data;
  end

  // Update the valid flags and l2_rsp_ready
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      line_valid <= 1'b0;
      waiting_valid <= 1'b0;
      connectivity_valid <= 1'b0;
      position_valid <= 1'b0;
      position_enable <= 16'd0;
    end else begin
      ready_q <= ~connectivity_held;
      line_valid <= response_accept | line_held;
      waiting_valid <= waiting_load | (waiting_valid & ~connectivity_free);
      connectivity_valid <= connectivity_load | connectivity_held;
      position_valid <= line_position;
      if (!line_position)
        position_enable <= 16'h0000;
      else if (line_tag[0])
        position_enable <= 16'hff00;
      else
        position_enable <= 16'h00ff;
    end
  end

  assign conn_write_valid = connectivity_valid;
  assign conn_write_row = connectivity_row;
  assign conn_write_data = connectivity_data;
  assign pos_write_enable = position_enable;
  assign pos_write_row = position_row;
  assign pos_write_data = position_data;

  // Count the lines written into the macros
  logic       connectivity_written;
  logic [2:0] connectivity_slot;
  logic [2:0] position_slot;
  logic [2:0] free_pointer;
  logic [7:0] slot_ready_q;

  assign connectivity_written = connectivity_valid & conn_write_accept;
  assign connectivity_slot = connectivity_row[7:5];
  assign position_slot = position_row[6:4];

  always_ff @(posedge clk) begin
    if (reset)
      free_pointer <= 3'd0;
    else if (slot_free)
      free_pointer <= free_pointer + 3'd1;
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic [5:0] remaining;
    logic [1:0] written;

    assign written = {1'b0, connectivity_written & (connectivity_slot == 3'(slot))}
                   + {1'b0, position_valid & (position_slot == 3'(slot))};

    always_ff @(posedge clk) begin
      if (reset) begin
        remaining <= 6'd0;
        slot_ready_q[slot] <= 1'b0;
      end else if (slot_allocate && slot_allocate_id == 3'(slot)) begin
        remaining <= slot_allocate_lines;
        slot_ready_q[slot] <= 1'b0;
      end else begin
        remaining <= remaining - {4'b0, written};
        if (written != 2'd0 && remaining == {4'b0, written})
          slot_ready_q[slot] <= 1'b1;
        if (slot_free && free_pointer == 3'(slot))
          slot_ready_q[slot] <= 1'b0;
      end
    end

    // Check that no line arrives beyond the slot's count
    assert property (@(posedge clk) disable iff (reset !== 1'b0) !(written != 2'd0 && remaining < {4'b0, written}));
  end

  assign slot_ready = slot_ready_q;

  // Check that an accepted line always finds room
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(line_held && response_accept));

endmodule
