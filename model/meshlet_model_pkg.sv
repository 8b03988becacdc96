// Meshlet decoder reference model

`timescale 1ns / 1ps

package meshlet_model_pkg;

  localparam int LANES = 7;
  localparam int TRI_CREDITS = 12;
  localparam int BANKS = 16;
  localparam int MAX_CONNECTIVITY_LINES = 17;
  localparam int MAX_POSITION_LINES = 32;

  localparam int ERROR_RESERVED = 0;
  localparam int ERROR_FIRST_CODE = 1;
  localparam int ERROR_INDEX = 2;
  localparam int ERROR_LENGTH = 3;

  typedef bit [511:0] line_t;

  typedef struct packed {
    bit [17:0] reserved;
    bit [15:0] meshlet_tag;
    bit [7:0]  triangle_last;
    bit [7:0]  vertex_last;
    bit [9:0]  byte_length;
    bit [33:0] connectivity_base;
    bit [33:0] position_base;
  } descriptor_t;

  // One line request, the slot is added at acceptance
  typedef struct {
    bit [33:0] address;
    bit        kind;
    bit [4:0]  line;
  } request_t;

  // One beat, triangles listed from entry 0
  typedef struct {
    int        first_triangle;
    int        triangle_count;
    bit [23:0] triangles [LANES];
    int        position_count;
    bit [7:0]  position_index [LANES];
    bit [62:0] position_data [LANES];
    bit        last;
  } beat_t;

  class meshlet_expect;
    descriptor_t descriptor;
    line_t       connectivity [MAX_CONNECTIVITY_LINES];
    line_t       positions [MAX_POSITION_LINES];
    int          triangle_count;
    int          vertex_count;
    int          connectivity_lines;
    int          position_lines;
    int          bytes_taken;
    bit [3:0]    errors;
    bit [23:0]   triangles [$];
    bit [7:0]    new_vertices [$];
    int          new_vertex_triangle [$];
    request_t    requests [$];
    beat_t       beats [$];

    // Read a byte of the stream, zero at or past the length
    function bit [7:0] stream_byte(int k);
      if (k >= int'(descriptor.byte_length))
        return 8'h00;
      return connectivity[1 + k / 64][8 * (k % 64) +: 8];
    endfunction

    function bit [62:0] position_word(int vertex);
      return positions[vertex / 8][64 * (vertex % 8) +: 63];
    endfunction

    // List the line requests in fetch order
    function void list_requests();
      requests.delete();
      for (int line = 0; line < connectivity_lines; line++) begin
        request_t request;
        request.address = descriptor.connectivity_base + 34'(line);
        request.kind = 1'b0;
        request.line = 5'(line);
        requests.push_back(request);
      end
      for (int line = 0; line < position_lines; line++) begin
        request_t request;
        request.address = descriptor.position_base + 34'(line);
        request.kind = 1'b1;
        request.line = 5'(line);
        requests.push_back(request);
      end
    endfunction

    // Rebuild the triangles and mark new vertices in byte order
    function void decode_triangles();
      bit [7:0] a;
      bit [7:0] b;
      bit [7:0] c;
      bit [7:0] previous;
      bit [7:0] index [3];
      bit [1:0] code;
      bit       seen [256];
      int       k;
      int       byte_count;

      foreach (seen[i])
        seen[i] = 1'b0;
      triangles.delete();
      new_vertices.delete();
      new_vertex_triangle.delete();
      k = 0;
      previous = 8'h00;
      a = 8'h00;
      b = 8'h00;
      c = 8'h00;
      for (int t = 0; t < triangle_count; t++) begin
        code = connectivity[0][2 * t +: 2];
        if (t == 0 && code != 2'd0) begin
          errors[ERROR_FIRST_CODE] = 1'b1;
          code = 2'd0;
        end
        if (code == 2'd0) begin
          for (int i = 0; i < 3; i++)
            index[i] = stream_byte(k + i);
          byte_count = 3;
          previous = index[2];
        end else begin
          previous = previous + stream_byte(k);
          byte_count = 1;
          case (code)
            2'd1: begin
              index[0] = c;
              index[1] = b;
            end
            2'd2: begin
              index[0] = a;
              index[1] = c;
            end
            default: begin
              index[0] = b;
              index[1] = a;
            end
          endcase
          index[2] = previous;
        end
        k += byte_count;

        // Check the byte indices in stream order
        for (int i = 3 - byte_count; i < 3; i++) begin
          if (int'(index[i]) >= vertex_count) begin
            errors[ERROR_INDEX] = 1'b1;
          end else if (!seen[index[i]]) begin
            seen[index[i]] = 1'b1;
            new_vertices.push_back(index[i]);
            new_vertex_triangle.push_back(t);
          end
        end

        a = index[0];
        b = index[1];
        c = index[2];
        triangles.push_back({c, b, a});
      end
      bytes_taken = k;
      if (k != int'(descriptor.byte_length))
        errors[ERROR_LENGTH] = 1'b1;
    endfunction

    // Split each group of lanes into beats
    function void split_beats();
      int next_vertex = 0;
      beats.delete();
      for (int group = 0; group * LANES < triangle_count; group++) begin
        int released = group * LANES;
        int group_end = (group + 1) * LANES;
        int pending_end;
        if (group_end > triangle_count)
          group_end = triangle_count;
        pending_end = next_vertex;
        while (pending_end < new_vertices.size() && new_vertex_triangle[pending_end] < group_end)
          pending_end++;

        while (released < group_end) begin
          beat_t          beat;
          bit [BANKS-1:0] banks_used = '0;
          int             blocked;

          // Take the longest run of reads with distinct banks
          beat.position_count = 0;
          while (next_vertex < pending_end && beat.position_count < LANES
                 && !banks_used[new_vertices[next_vertex] % BANKS]) begin
            bit [7:0] vertex = new_vertices[next_vertex];
            banks_used[vertex % BANKS] = 1'b1;
            beat.position_index[beat.position_count] = vertex;
            beat.position_data[beat.position_count] = position_word(vertex);
            beat.position_count++;
            next_vertex++;
          end
          for (int j = beat.position_count; j < LANES; j++) begin
            beat.position_index[j] = '0;
            beat.position_data[j] = '0;
          end

          // Release triangles up to the first one with an unread vertex
          blocked = (next_vertex < pending_end) ? new_vertex_triangle[next_vertex] : group_end;
          beat.first_triangle = released;
          beat.triangle_count = blocked - released;
          for (int i = 0; i < LANES; i++)
            beat.triangles[i] = (i < beat.triangle_count) ? triangles[released + i] : 24'h0;
          released = blocked;
          beat.last = (released == triangle_count);
          beats.push_back(beat);
        end
      end
    endfunction

    // Predict the meshlet from its descriptor and the lines set above
    function void decode(descriptor_t meshlet_descriptor);
      descriptor = meshlet_descriptor;
      triangle_count = int'(descriptor.triangle_last) + 1;
      vertex_count = int'(descriptor.vertex_last) + 1;
      connectivity_lines = 1 + (int'(descriptor.byte_length) + 63) / 64;
      position_lines = int'(descriptor.vertex_last) / 8 + 1;
      errors = '0;
      if (descriptor.reserved != '0)
        errors[ERROR_RESERVED] = 1'b1;
      list_requests();
      decode_triangles();
      split_beats();
    endfunction
  endclass

endpackage
