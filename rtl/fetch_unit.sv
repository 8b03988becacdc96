// Descriptor fetch

module fetch_unit (
  input  logic             clk,
  input  logic             reset,
  input  logic             reset_first,
  input  logic             test_enable,
  input  logic             enable,

  input  logic             desc_valid,
  output logic             desc_ready,
  input  logic [127:0]     desc_data,

  output logic             l2_req_valid,
  input  logic             l2_req_ready,
  output logic [33:0]      l2_req_addr,
  output logic [8:0]       l2_req_tag,

  output logic             slot_allocate,
  output logic [2:0]       slot_allocate_id,
  output logic [5:0]       slot_allocate_lines,
  input  logic             slot_free,
  output logic [3:0]       slots_occupied,
  output logic [7:0][7:0]  slot_triangle_last,
  output logic [7:0][7:0]  slot_vertex_last,
  output logic [7:0][9:0]  slot_byte_length,
  output logic [7:0][15:0] slot_meshlet_tag,
  output logic             error_reserved
);

  // Register the descriptor at the pin
  logic         desc_ready_q;
  logic         desc_accept;
  logic         pending_valid;
  logic [127:0] pending_data;
  logic         pending_clk;

  assign desc_ready = desc_ready_q & ~reset_first;
  assign desc_accept = desc_valid & desc_ready;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (desc_accept | reset),
    .test_enable (test_enable),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_data <= desc_data;
  end

  always_ff @(posedge clk) begin
    if (reset)
      pending_valid <= 1'b0;
    else
      pending_valid <= desc_accept;
  end

  // Split the descriptor
  logic [33:0] pending_position_base;
  logic [33:0] pending_connectivity_base;
  logic [9:0]  pending_byte_length;
  logic [7:0]  pending_vertex_last;
  logic [7:0]  pending_triangle_last;
  logic [15:0] pending_meshlet_tag;
  logic [4:0]  pending_byte_lines;

  assign pending_position_base = pending_data[33:0];
  assign pending_connectivity_base = pending_data[67:34];
  assign pending_byte_length = pending_data[77:68];
  assign pending_vertex_last = pending_data[85:78];
  assign pending_triangle_last = pending_data[93:86];
  assign pending_meshlet_tag = pending_data[109:94];
  assign pending_byte_lines = {1'b0, pending_byte_length[9:6]} + {4'b0, |pending_byte_length[5:0]};

  // Allocate the next slot
  logic [2:0] allocate_pointer;

  assign slot_allocate = pending_valid;
  assign slot_allocate_id = allocate_pointer;
  assign slot_allocate_lines = 6'd2 + {1'b0, pending_byte_lines} + {1'b0, pending_vertex_last[7:3]};

  // Count slots in use, the pin register included
  // Both outcomes of this clock's acceptance are prepared, and desc_valid only selects between them.
  logic [3:0] occupied;
  logic [3:0] committed;
  logic [3:0] committed_kept;
  logic       room_without_accept;
  logic       room_with_accept;

  assign committed_kept = committed - {3'b0, slot_free};
  assign room_without_accept = committed_kept < 4'd8;
  assign room_with_accept = committed_kept < 4'd7;

  always_ff @(posedge clk) begin
    if (reset) begin
      allocate_pointer <= 3'd0;
      occupied <= 4'd0;
      committed <= 4'd0;
      desc_ready_q <= 1'b0;
      error_reserved <= 1'b0;
    end else begin
      if (pending_valid)
        allocate_pointer <= allocate_pointer + 3'd1;
      occupied <= occupied + {3'b0, pending_valid} - {3'b0, slot_free};
      committed <= committed_kept + {3'b0, desc_accept};
      desc_ready_q <= enable & (desc_accept ? room_with_accept : room_without_accept);
      error_reserved <= pending_valid & (|pending_data[127:110]);
    end
  end

  assign slots_occupied = occupied;

  // Write the slot table
  logic [7:0][33:0] slot_position_base;
  logic [7:0][33:0] slot_connectivity_base;

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic        slot_load;
    logic        slot_clk;
    logic [7:0]  triangle_last;
    logic [7:0]  vertex_last;
    logic [9:0]  byte_length;
    logic [15:0] meshlet_tag;
    logic [33:0] position_base;
    logic [33:0] connectivity_base;

    assign slot_load = pending_valid & (allocate_pointer == 3'(slot));

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load | reset),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (reset) begin
        triangle_last <= 8'd0;
        vertex_last <= 8'd0;
        byte_length <= 10'd0;
        meshlet_tag <= 16'd0;
      end else begin
        triangle_last <= pending_triangle_last;
        vertex_last <= pending_vertex_last;
        byte_length <= pending_byte_length;
        meshlet_tag <= pending_meshlet_tag;
      end
    end

    always_ff @(posedge slot_clk) begin
      position_base <= pending_position_base;
      connectivity_base <= pending_connectivity_base;
    end

    assign slot_triangle_last[slot] = triangle_last;
    assign slot_vertex_last[slot] = vertex_last;
    assign slot_byte_length[slot] = byte_length;
    assign slot_meshlet_tag[slot] = meshlet_tag;
    assign slot_position_base[slot] = position_base;
    assign slot_connectivity_base[slot] = connectivity_base;
  end

  // Hold the generator state
  logic        request_active;
  logic [2:0]  request_slot;
  logic        request_kind;
  logic [4:0]  request_line;
  logic [4:0]  request_line_last;
  logic [33:0] request_address;
  logic [3:0]  slots_waiting;

  // Decide whether the output register takes a request
  logic        request_valid_q;
  logic        output_free;
  logic        take;
  logic        advance;

  assign output_free = ~request_valid_q | (l2_req_ready & ~reset_first);
  assign take = request_active & output_free;
  assign advance = ~request_active | take;

  // Prepare the request that follows the current one
  // It comes from registers alone, which leaves l2_req_ready driving only enables and clock gates.
  logic        kind_done;
  logic        slot_begin;
  logic [2:0]  start_slot;
  logic [9:0]  start_byte_length;
  logic [4:0]  start_byte_lines;
  logic        follow_active;
  logic [2:0]  follow_slot;
  logic        follow_kind;
  logic [4:0]  follow_line;
  logic [4:0]  follow_line_last;
  logic [33:0] follow_address;
  logic        start;

  assign kind_done = request_line == request_line_last;
  assign slot_begin = ~request_active | (kind_done & request_kind);
  assign start_slot = request_active ? request_slot + 3'd1 : request_slot;
  assign start_byte_length = slot_byte_length[start_slot];
  assign start_byte_lines = {1'b0, start_byte_length[9:6]} + {4'b0, |start_byte_length[5:0]};
  assign start = advance & slot_begin & (slots_waiting != 4'd0);

  always_comb begin
    follow_active = 1'b1;
    follow_slot = request_slot;
    follow_kind = request_kind;
    follow_line = request_line + 5'd1;
    follow_line_last = request_line_last;
    follow_address = request_address + 34'd1;
    if (slot_begin) begin
      follow_active = slots_waiting != 4'd0;
      follow_slot = start_slot;
      follow_kind = 1'b0;
      follow_line = 5'd0;
      follow_line_last = start_byte_lines;
      follow_address = slot_connectivity_base[start_slot];
    end else if (kind_done) begin
      follow_kind = 1'b1;
      follow_line = 5'd0;
      follow_line_last = slot_vertex_last[request_slot][7:3];
      follow_address = slot_position_base[request_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_active <= 1'b0;
      request_slot <= 3'd0;
      request_kind <= 1'b0;
      request_line <= 5'd0;
      request_line_last <= 5'd0;
      slots_waiting <= 4'd0;
      request_valid_q <= 1'b0;
    end else begin
      if (advance) begin
        request_active <= follow_active;
        request_slot <= follow_slot;
        request_kind <= follow_kind;
        request_line <= follow_line;
        request_line_last <= follow_line_last;
      end
      slots_waiting <= slots_waiting + {3'b0, pending_valid} - {3'b0, start};
      if (output_free)
        request_valid_q <= request_active;
    end
  end

  // Advance the request address
  logic address_clk;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (advance | reset),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    request_address <= follow_address;
  end

  // Load the output request
  logic        output_clk;
  logic [33:0] request_address_q;
  logic [8:0]  request_tag_q;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (take | reset),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    request_address_q <= request_address;
    request_tag_q <= {request_kind, request_slot, request_line};
  end

  assign l2_req_valid = request_valid_q & ~reset_first;
  assign l2_req_addr = request_address_q;
  assign l2_req_tag = request_tag_q;

  // Check the slot accounting
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(desc_accept && committed_kept == 4'd8));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(slot_free && occupied == 4'd0));

endmodule
