// Decode unit

module decode_unit #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,

  input  logic [7:0]             slot_ready,
  input  logic [7:0][7:0]        slot_triangle_last,
  input  logic [7:0][7:0]        slot_vertex_last,
  input  logic [7:0][9:0]        slot_byte_length,
  input  logic [7:0][15:0]       slot_meshlet_tag,

  output logic                   conn_read_valid,
  output logic [7:0]             conn_read_row,
  input  logic [511:0]           conn_read_data,

  input  logic                   issue_almost_full,
  output logic                   group_valid,
  output logic [2:0]             group_slot,
  output logic                   group_first,
  output logic                   group_last,
  output logic [15:0]            group_meshlet_tag,
  output logic [7:0]             group_vertex_last,
  output logic [LANES-1:0]       group_lane_valid,
  output logic [LANES-1:0]       group_lane_restart,
  output logic [LANES-1:0][23:0] group_lane_index,
  output logic                   error_first_code,
  output logic                   error_length
);

  localparam int WINDOW = 29;
  localparam int ENTRIES = 3 + 3 * LANES;
  localparam int POSITION_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(LANES + 1);
  localparam bit LIMITED = 3 * LANES > WINDOW;
  localparam int LANES_MIN = LIMITED ? WINDOW / 3 : LANES;

  logic hold;

  assign hold = issue_almost_full;

  // Read whose data is on the bus this clock
  logic       read_code;
  logic       read_current;
  logic       read_next;
  logic [1:0] read_entry;

  // Next meshlet
  logic [2:0]       next_slot;
  logic [7:0]       next_slot_select;
  logic [7:0]       slot_used;
  logic             next_code_requested;
  logic             next_code_loaded;
  logic [511:0]     next_code;
  logic             next_line_requested;
  logic             next_line_loaded;
  logic [1:0]       next_entry;
  logic [7:0]       next_triangle_last;
  logic [LANES-1:0] next_allowed;
  logic [9:0]       next_length;
  logic [4:0]       next_lines;

  // Front group of the current meshlet
  logic             front_valid;
  logic             front_first;
  logic [2:0]       front_slot;
  logic [511:0]     front_codes;
  logic [LANES-1:0] front_restart;
  logic [7:0]       front_last_offset;
  logic [LANES-1:0] front_allowed;
  logic [9:0]       front_pointer;
  logic [9:0]       front_end;
  logic [9:0]       front_length;
  logic [4:0]       front_lines;
  logic [1:0]       front_entry;
  logic [3:0]       front_line_select;
  logic [4:0]       lines_requested;
  logic [4:0]       lines_loaded;
  logic             advance;
  logic             front_done;
  logic             take;

  logic [3:0][511:0] byte_line;

  // Look up the next meshlet a clock ahead, as the slot table holds still while the slot waits
  logic [7:0] table_triangle_last;
  logic [9:0] table_length;

  always_comb begin
    table_triangle_last = '0;
    table_length = '0;
    for (int s = 0; s < 8; s++) begin
      table_triangle_last = table_triangle_last | (next_slot_select[s] ? slot_triangle_last[s] : 8'd0);
      table_length = table_length | (next_slot_select[s] ? slot_byte_length[s] : 10'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_triangle_last <= '0;
      next_allowed <= '0;
      next_length <= '0;
      next_lines <= '0;
    end else begin
      next_triangle_last <= table_triangle_last;
      for (int i = 0; i < LANES; i++) begin
        next_allowed[i] <= table_triangle_last >= 8'(i);
      end
      next_length <= table_length;
      next_lines <= {1'b0, table_length[9:6]} + {4'd0, |table_length[5:0]};
    end
  end

  // Plan the front group
  logic [LANES-1:0]      front_taken;
  logic [COUNT_BITS-1:0] front_count;
  logic [LANES-1:0]      after_allowed;
  logic                  front_final;

  decode_plan #(.LANES(LANES)) u_front_plan (
    .codes   (front_codes[2*LANES-1:0]),
    .allowed (front_allowed),
    .first   (front_first),
    .taken   (front_taken),
    .restart (),
    .bytes   ()
  );

  // Plan the next meshlet's first group as its code line lands
  logic [511:0] take_codes;
  logic [4:0]   arriving_bytes;
  logic [4:0]   next_bytes;
  logic [4:0]   take_bytes;

  assign take_codes = next_code_loaded ? next_code : conn_read_data;

  decode_plan #(.LANES(LANES)) u_take_plan (
    .codes   (conn_read_data[2*LANES-1:0]),
    .allowed (next_allowed),
    .first   (1'b1),
    .taken   (),
    .restart (),
    .bytes   (arriving_bytes)
  );

  always_ff @(posedge clk) begin
    if (read_code) begin
      next_bytes <= arriving_bytes;
    end
  end

  assign take_bytes = next_code_loaded ? next_bytes : arriving_bytes;

  // Plan the group after the front
  logic [511:0] shifted_codes;
  logic [4:0]   after_bytes;

  if (LIMITED) begin : g_limited
    // Count the lanes, as the byte limit can stop a group short
    always_comb begin
      front_count = '0;
      for (int i = 0; i < LANES; i++) begin
        front_count = front_count + COUNT_BITS'(front_taken[i]);
      end
      for (int i = 0; i < LANES; i++) begin
        after_allowed[i] = {1'b0, front_last_offset} >= 9'(front_count) + 9'(i);
      end
    end

    always_comb begin
      shifted_codes = front_codes >> (2 * LANES);
      for (int k = LANES_MIN; k < LANES; k++) begin
        if (front_count == COUNT_BITS'(k)) begin
          shifted_codes = front_codes >> (2 * k);
        end
      end
    end

    decode_plan #(.LANES(LANES)) u_after_plan (
      .codes   (shifted_codes[2*LANES-1:0]),
      .allowed (after_allowed),
      .first   (1'b0),
      .taken   (),
      .restart (),
      .bytes   (after_bytes)
    );
  end else begin : g_full
    logic [LANES-1:0] next_after_allowed;
    logic [LANES-1:0] next_second_allowed;
    logic [4:0]       arriving_second_bytes;
    logic [4:0]       next_second_bytes;
    logic [4:0]       take_second_bytes;
    logic [LANES-1:0] second_allowed;
    logic [4:0]       second_bytes;
    logic [LANES-1:0] after_allowed_q;
    logic [4:0]       after_bytes_q;

    // Plan two groups ahead, as every group but the last takes all lanes
    always_ff @(posedge clk) begin
      if (reset) begin
        next_after_allowed <= '0;
        next_second_allowed <= '0;
      end else begin
        for (int i = 0; i < LANES; i++) begin
          next_after_allowed[i] <= {1'b0, table_triangle_last} >= 9'(LANES + i);
          next_second_allowed[i] <= {1'b0, table_triangle_last} >= 9'(2 * LANES + i);
        end
      end
    end

    decode_plan #(.LANES(LANES)) u_take_second_plan (
      .codes   (conn_read_data[2*LANES +: 2*LANES]),
      .allowed (next_after_allowed),
      .first   (1'b0),
      .taken   (),
      .restart (),
      .bytes   (arriving_second_bytes)
    );

    always_ff @(posedge clk) begin
      if (read_code) begin
        next_second_bytes <= arriving_second_bytes;
      end
    end

    assign take_second_bytes = next_code_loaded ? next_second_bytes : arriving_second_bytes;

    decode_plan #(.LANES(LANES)) u_second_plan (
      .codes   (front_codes[4*LANES +: 2*LANES]),
      .allowed (second_allowed),
      .first   (1'b0),
      .taken   (),
      .restart (),
      .bytes   (second_bytes)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        after_allowed_q <= '0;
        after_bytes_q <= '0;
        second_allowed <= '0;
      end else if (take) begin
        after_allowed_q <= next_after_allowed;
        after_bytes_q <= take_second_bytes;
        second_allowed <= next_second_allowed;
      end else if (advance) begin
        after_allowed_q <= second_allowed;
        after_bytes_q <= second_bytes;
        for (int i = 0; i < LANES; i++) begin
          second_allowed[i] <= {1'b0, front_last_offset} >= 9'(3 * LANES + i);
        end
      end
    end

    assign front_count = COUNT_BITS'(LANES);
    assign after_allowed = after_allowed_q;
    assign after_bytes = after_bytes_q;
    assign shifted_codes = front_codes >> (2 * LANES);
  end

  assign front_final = !after_allowed[0];

  // Check that the group's byte lines are loaded
  logic [4:0] end_line_count;
  logic [4:0] lines_needed;
  logic       lines_ready;

  assign end_line_count = {1'b0, front_end[9:6]} + {4'd0, |front_end[5:0]};
  assign lines_needed = (end_line_count < front_lines) ? end_line_count : front_lines;
  assign lines_ready = (lines_needed <= lines_loaded) || (front_first && read_current);

  // Advance the front, and take the next meshlet after the last group
  logic code_ready;

  assign advance = front_valid && lines_ready && !hold;
  assign front_done = advance && front_final;
  assign code_ready = next_code_loaded || read_code;
  assign take = code_ready && (!front_valid || front_done);

  // Choose the read: front lines first, then the next code line and first byte line
  logic read_ahead;
  logic code_wanted;
  logic want_code;
  logic want_next;
  logic issue_current;
  logic issue_code;
  logic issue_next;

  assign want_code = code_wanted && |(slot_ready & next_slot_select);

  assign issue_current = read_ahead;
  assign issue_code = !read_ahead && want_code;
  assign issue_next = !read_ahead && want_next;

  assign conn_read_valid = read_ahead || want_code || want_next;

  // Work out the front's next state
  logic       front_valid_after;
  logic       front_first_after;
  logic [2:0] front_slot_after;
  logic [9:0] pointer_after;
  logic [3:0] line_select_after;
  logic [4:0] front_lines_after;
  logic [4:0] window_line_after;
  logic [4:0] requested_after;
  logic [4:0] loaded_after;

  always_comb begin
    if (take) begin
      front_valid_after = 1'b1;
      front_first_after = 1'b1;
      front_slot_after = next_slot;
      pointer_after = '0;
      line_select_after = 4'b0001 << next_entry;
      front_lines_after = next_lines;
      requested_after = {4'd0, next_line_requested || issue_next};
      loaded_after = {4'd0, next_line_loaded || read_next};
    end else begin
      front_valid_after = front_valid && !front_done;
      front_first_after = front_first && !advance;
      front_slot_after = front_slot;
      pointer_after = advance ? front_end : front_pointer;
      line_select_after = advance ? 4'b0001 << (front_entry + front_end[7:6]) : front_line_select;
      front_lines_after = front_lines;
      requested_after = lines_requested + {4'd0, issue_current};
      loaded_after = lines_loaded + {4'd0, read_current};
    end
    window_line_after = {1'b0, pointer_after[9:6]};
  end

  // Step the front
  always_ff @(posedge clk) begin
    if (reset) begin
      front_valid <= 1'b0;
      front_first <= 1'b0;
      front_slot <= '0;
      front_restart <= '0;
      front_last_offset <= '0;
      front_allowed <= '0;
      front_pointer <= '0;
      front_end <= '0;
      front_length <= '0;
      front_lines <= '0;
      front_entry <= '0;
      front_line_select <= 4'b0001;
    end else begin
      front_valid <= front_valid_after;
      front_first <= front_first_after;
      front_slot <= front_slot_after;
      front_pointer <= pointer_after;
      front_line_select <= line_select_after;
      front_lines <= front_lines_after;
      if (take) begin
        for (int i = 0; i < LANES; i++) begin
          front_restart[i] <= take_codes[2*i +: 2] == 2'd0 || i == 0;
        end
        front_last_offset <= next_triangle_last;
        front_allowed <= next_allowed;
        front_end <= {5'd0, take_bytes};
        front_length <= next_length;
        front_entry <= next_entry;
      end else if (advance) begin
        for (int i = 0; i < LANES; i++) begin
          front_restart[i] <= shifted_codes[2*i +: 2] == 2'd0;
        end
        front_last_offset <= front_last_offset - 8'(front_count);
        front_allowed <= after_allowed;
        front_end <= front_end + {5'd0, after_bytes};
      end
    end
  end

  logic front_codes_clk;

  clock_gate u_front_codes_gate (
    .clk         (clk),
    .enable      (take | advance | reset),
    .test_enable (test_enable),
    .gated_clk   (front_codes_clk)
  );

  always_ff @(posedge front_codes_clk) begin
    front_codes <= take ? take_codes : shifted_codes;
  end

  // Decide the next clock's reads. The next meshlet's first line goes to the entry after the
  // current meshlet's last line, so it waits until the front has left that entry's old line.
  logic       code_requested_after;
  logic       line_requested_after;
  logic [2:0] next_slot_after;
  logic [7:0] slot_select_after;
  logic [7:0] slot_used_after;
  logic       read_ahead_after;
  logic       want_next_after;
  logic       arriving_after;

  always_comb begin
    if (take) begin
      code_requested_after = 1'b0;
      line_requested_after = 1'b0;
      next_slot_after = next_slot + 3'd1;
      slot_select_after = {next_slot_select[6:0], next_slot_select[7]};
    end else begin
      code_requested_after = next_code_requested || issue_code;
      line_requested_after = next_line_requested || issue_next;
      next_slot_after = next_slot;
      slot_select_after = next_slot_select;
    end
    slot_used_after = (slot_used | (issue_code ? next_slot_select : 8'd0)) & slot_ready;
    read_ahead_after = front_valid_after && (requested_after < front_lines_after)
                       && (requested_after < window_line_after + 5'd4);
    want_next_after = code_requested_after && !line_requested_after && table_length != 10'd0
                      && (!front_valid_after || window_line_after + 5'd3 >= front_lines_after);
    arriving_after = (issue_current && !front_done) || (issue_next && take);
  end

  // Register the read row, so that it leaves a flop
  always_ff @(posedge clk) begin
    if (reset) begin
      read_ahead <= 1'b0;
      code_wanted <= 1'b0;
      want_next <= 1'b0;
      conn_read_row <= '0;
    end else begin
      read_ahead <= read_ahead_after;
      code_wanted <= !code_requested_after && !(|(slot_used_after & slot_select_after));
      want_next <= want_next_after;
      conn_read_row <= read_ahead_after ? {front_slot_after, requested_after + 5'd1}
                                        : {next_slot_after, 4'd0, want_next_after};
    end
  end

  // Track the read in flight, and drop a front line read of a finished meshlet
  always_ff @(posedge clk) begin
    if (reset) begin
      read_code <= 1'b0;
      read_current <= 1'b0;
      read_next <= 1'b0;
      read_entry <= '0;
    end else begin
      read_code <= issue_code;
      read_current <= arriving_after;
      read_next <= issue_next && !take;
      read_entry <= issue_current ? front_entry + lines_requested[1:0] : next_entry;
    end
  end

  // Count requested and loaded lines
  always_ff @(posedge clk) begin
    if (reset) begin
      lines_requested <= '0;
      lines_loaded <= '0;
      next_slot <= '0;
      next_slot_select <= 8'd1;
      next_entry <= '0;
      next_code_requested <= 1'b0;
      next_code_loaded <= 1'b0;
      next_line_requested <= 1'b0;
      next_line_loaded <= 1'b0;
      slot_used <= '0;
    end else begin
      lines_requested <= requested_after;
      lines_loaded <= loaded_after;
      next_slot <= next_slot_after;
      next_slot_select <= slot_select_after;
      next_code_requested <= code_requested_after;
      next_line_requested <= line_requested_after;
      slot_used <= slot_used_after;
      if (take) begin
        next_entry <= next_entry + next_lines[1:0];
        next_code_loaded <= 1'b0;
        next_line_loaded <= 1'b0;
      end else begin
        next_code_loaded <= next_code_loaded || read_code;
        next_line_loaded <= next_line_loaded || read_next;
      end
    end
  end

  // Load the next code line
  logic next_code_clk;

  clock_gate u_next_code_gate (
    .clk         (clk),
    .enable      ((read_code && !take) | reset),
    .test_enable (test_enable),
    .gated_clk   (next_code_clk)
  );

  always_ff @(posedge next_code_clk) begin
    next_code <= conn_read_data;
  end

  // Load byte lines
  for (genvar e = 0; e < 4; e++) begin : g_line
    logic         line_clk;
    logic [511:0] line_data;

    clock_gate u_line_gate (
      .clk         (clk),
      .enable      (((read_current || read_next) && read_entry == 2'(e)) | reset),
      .test_enable (test_enable),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_data <= conn_read_data;
    end

    assign byte_line[e] = line_data;
  end

  // Set up the window selects for the next front group, or for a first line still arriving
  logic            bypass_after;
  logic [10:0]     bytes_left_after;
  logic [3:0][3:0] window_span;
  logic [3:0]      window_word;
  logic [3:0]      window_byte;
  logic            window_bypass;
  logic [WINDOW-1:0] window_keep;

  assign bypass_after = front_first_after && loaded_after == 5'd0 && arriving_after;
  assign bytes_left_after = {1'b0, front_length} - {1'b0, front_end};

  always_ff @(posedge clk) begin
    if (reset) begin
      window_span <= '0;
      window_word <= 4'b0001;
      window_byte <= 4'b0001;
      window_bypass <= 1'b0;
      window_keep <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        window_span[e] <= (line_select_after[e] && !bypass_after) ? 4'b0001 << pointer_after[5:4]
                                                                 : 4'b0000;
      end
      window_word <= 4'b0001 << pointer_after[3:2];
      window_byte <= 4'b0001 << pointer_after[1:0];
      window_bypass <= bypass_after;
      for (int b = 0; b < WINDOW; b++) begin
        if (take) begin
          window_keep[b] <= next_length > 10'(b);
        end else if (advance) begin
          window_keep[b] <= !bytes_left_after[10] && (bytes_left_after[9:0] > 10'(b));
        end
      end
    end
  end

  // Cut the front group's bytes out of the lines
  logic [WINDOW-1:0][7:0] front_window;

  decode_window u_window (
    .line        (byte_line),
    .span_select (window_span),
    .word_select (window_word),
    .byte_select (window_byte),
    .bypass_line (conn_read_data),
    .bypass      (window_bypass),
    .window      (front_window)
  );

  // Select each lane's bytes by the restarts ahead of it, dropping bytes past the stream
  logic [LANES-1:0][LANES:0]   front_start_select;
  logic [LANES-1:0][LANES:0]   front_second_select;
  logic [LANES-1:0][LANES+1:0] front_end_select;
  logic [LANES-1:0][LANES-1:0] front_sum_mask;
  logic [LANES-1:0]            front_anchored;
  logic [LANES-1:0]            front_last_lane;

  always_comb begin
    logic [COUNT_BITS:0] restarts;
    logic                seen;
    restarts = '0;
    seen = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      for (int r = 0; r <= LANES; r++) begin
        front_start_select[i][r] = restarts == (COUNT_BITS+1)'(r)
                                   && i + 2*r < WINDOW && window_keep[(i + 2*r) % WINDOW];
        front_second_select[i][r] = restarts == (COUNT_BITS+1)'(r)
                                    && i + 2*r + 1 < WINDOW && window_keep[(i + 2*r + 1) % WINDOW];
      end
      restarts = restarts + (COUNT_BITS+1)'(front_restart[i]);
      for (int r = 0; r <= LANES + 1; r++) begin
        front_end_select[i][r] = restarts == (COUNT_BITS+1)'(r)
                                 && i + 2*r < WINDOW && window_keep[(i + 2*r) % WINDOW];
      end
      seen = seen || front_restart[i];
      front_anchored[i] = seen;
      front_last_lane[i] = front_taken[i] && (i == LANES - 1 || !front_taken[(i + 1) % LANES]);
    end
  end

  // Sum each lane's delta back to the last restart at or before it
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic cut;
      cut = 1'b0;
      for (int j = LANES - 1; j >= 0; j--) begin
        front_sum_mask[i][j] = (j <= i) && !cut;
        if (j <= i && front_restart[j]) begin
          cut = 1'b1;
        end
      end
    end
  end

  // Map the previous lane's first two vertices onto each lane's own
  logic [LANES-1:0][2:0][POSITION_BITS-1:0] front_position;
  logic [LANES-1:0][1:0]                    map_fixed;
  logic [LANES-1:0][1:0][POSITION_BITS-1:0] map_value;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (front_restart[i]) begin
        map_fixed[i] = 2'b11;
        map_value[i][0] = POSITION_BITS'(3 + 3*i);
        map_value[i][1] = POSITION_BITS'(4 + 3*i);
      end else begin
        case (front_codes[2*i +: 2])
          2'd1: begin
            map_fixed[i] = 2'b01;
            map_value[i][0] = POSITION_BITS'(2 + 3*i);
            map_value[i][1] = POSITION_BITS'(1);
          end
          2'd2: begin
            map_fixed[i] = 2'b10;
            map_value[i][0] = POSITION_BITS'(0);
            map_value[i][1] = POSITION_BITS'(2 + 3*i);
          end
          default: begin
            map_fixed[i] = 2'b00;
            map_value[i][0] = POSITION_BITS'(1);
            map_value[i][1] = POSITION_BITS'(0);
          end
        endcase
      end
    end
  end

  // Compose the maps across lanes to find each vertex's window entry
  always_comb begin
    logic [LANES-1:0][1:0]                    fixed;
    logic [LANES-1:0][1:0][POSITION_BITS-1:0] value;
    logic [LANES-1:0][1:0]                    fixed_next;
    logic [LANES-1:0][1:0][POSITION_BITS-1:0] value_next;
    fixed = map_fixed;
    value = map_value;
    for (int d = 1; d < LANES; d = d * 2) begin
      fixed_next = fixed;
      value_next = value;
      for (int i = d; i < LANES; i++) begin
        for (int k = 0; k < 2; k++) begin
          if (!fixed[i][k]) begin
            fixed_next[i][k] = fixed[i-d][value[i][k][0]];
            value_next[i][k] = value[i-d][value[i][k][0]];
          end
        end
      end
      fixed = fixed_next;
      value = value_next;
    end
    for (int i = 0; i < LANES; i++) begin
      front_position[i][0] = value[i][0];
      front_position[i][1] = value[i][1];
      front_position[i][2] = POSITION_BITS'(5 + 3*i);
    end
  end

  // Stage the front group
  logic                                     stage_valid;
  logic                                     stage_first;
  logic                                     stage_final;
  logic [2:0]                               stage_slot;
  logic                                     stage_error_first;
  logic                                     stage_error_length;
  logic [WINDOW-1:0][7:0]                   stage_window;
  logic [LANES-1:0]                         stage_taken;
  logic [LANES-1:0]                         stage_restart;
  logic [LANES-1:0][LANES:0]                stage_start_select;
  logic [LANES-1:0][LANES:0]                stage_second_select;
  logic [LANES-1:0][LANES+1:0]              stage_end_select;
  logic [LANES-1:0][LANES-1:0]              stage_sum_mask;
  logic [LANES-1:0]                         stage_anchored;
  logic [LANES-1:0]                         stage_last_lane;
  logic [LANES-1:0][2:0][POSITION_BITS-1:0] stage_position;
  logic                                     stage_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else if (!hold) begin
      stage_valid <= advance;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance | reset),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_first <= front_first;
    stage_final <= front_final;
    stage_slot <= front_slot;
    stage_error_first <= front_first && front_codes[1:0] != 2'd0;
    stage_error_length <= front_final && (front_end != front_length);
    stage_window <= front_window;
    stage_taken <= front_taken;
    stage_restart <= front_taken & front_restart;
    stage_start_select <= front_start_select;
    stage_second_select <= front_second_select;
    stage_end_select <= front_end_select;
    stage_sum_mask <= front_sum_mask;
    stage_anchored <= front_anchored;
    stage_last_lane <= front_last_lane;
    stage_position <= front_position;
  end

  // Predecode the lanes
  logic [LANES-1:0][7:0]      lane_start;
  logic [LANES-1:0][7:0]      lane_second;
  logic [LANES-1:0][7:0]      lane_end;
  logic [LANES-1:0][2:0][7:0] lane_rows;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    decode_lane #(.LANES(LANES), .LANE(i)) u_lane (
      .window        (stage_window),
      .start_select  (stage_start_select[i]),
      .second_select (stage_second_select[i]),
      .end_select    (stage_end_select[i]),
      .sum_mask      (stage_sum_mask[i]),
      .end_bytes     (lane_end),
      .start_byte    (lane_start[i]),
      .second_byte   (lane_second[i]),
      .end_byte      (lane_end[i]),
      .relative      (lane_rows[i])
    );
  end

  // Find the entries of the next strip state
  logic [2:0][POSITION_BITS-1:0] strip_position;

  always_comb begin
    strip_position = '0;
    for (int i = 0; i < LANES; i++) begin
      if (stage_last_lane[i]) begin
        strip_position = strip_position | stage_position[i];
      end
    end
  end

  // Register the predecoded group
  logic                                     predecode_valid;
  logic                                     predecode_first;
  logic                                     predecode_final;
  logic [2:0]                               predecode_slot;
  logic                                     predecode_error_first;
  logic                                     predecode_error_length;
  logic [LANES-1:0]                         predecode_taken;
  logic [LANES-1:0]                         predecode_restart;
  logic [LANES-1:0]                         predecode_anchored;
  logic [LANES-1:0]                         predecode_last_lane;
  logic [LANES-1:0][7:0]                    predecode_start;
  logic [LANES-1:0][7:0]                    predecode_second;
  logic [LANES-1:0][2:0][7:0]               predecode_rows;
  logic [LANES-1:0][2:0][POSITION_BITS-1:0] predecode_position;
  logic [2:0][POSITION_BITS-1:0]            predecode_strip_position;
  logic                                     predecode_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      predecode_valid <= 1'b0;
    end else if (!hold) begin
      predecode_valid <= stage_valid;
    end
  end

  clock_gate u_predecode_gate (
    .clk         (clk),
    .enable      ((stage_valid && !hold) | reset),
    .test_enable (test_enable),
    .gated_clk   (predecode_clk)
  );

  always_ff @(posedge predecode_clk) begin
    predecode_first <= stage_first;
    predecode_final <= stage_final;
    predecode_slot <= stage_slot;
    predecode_error_first <= stage_error_first;
    predecode_error_length <= stage_error_length;
    predecode_taken <= stage_taken;
    predecode_restart <= stage_restart;
    predecode_anchored <= stage_anchored;
    predecode_last_lane <= stage_last_lane;
    predecode_start <= lane_start;
    predecode_second <= lane_second;
    predecode_rows <= lane_rows;
    predecode_position <= stage_position;
    predecode_strip_position <= strip_position;
  end

  // Add four bytes in carry-save form, then with a parallel-prefix carry
  function automatic logic [7:0] add_four(input logic [7:0] first, input logic [7:0] second,
                                          input logic [7:0] third, input logic [7:0] fourth);
    logic [7:0] sum_low;
    logic [7:0] carry_low;
    logic [7:0] sum_high;
    logic [7:0] carry_high;
    logic [7:0] generate_bits;
    logic [7:0] propagate_bits;
    sum_low = first ^ second ^ third;
    carry_low = {(first[6:0] & second[6:0]) | (first[6:0] & third[6:0])
                 | (second[6:0] & third[6:0]), 1'b0};
    sum_high = sum_low ^ carry_low ^ fourth;
    carry_high = {(sum_low[6:0] & carry_low[6:0]) | (sum_low[6:0] & fourth[6:0])
                  | (carry_low[6:0] & fourth[6:0]), 1'b0};
    generate_bits = sum_high & carry_high;
    propagate_bits = sum_high ^ carry_high;
    for (int d = 1; d < 8; d = d * 2) begin
      for (int i = 7; i >= d; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-d]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-d];
      end
    end
    return sum_high ^ carry_high ^ {generate_bits[6:0], 1'b0};
  endfunction

  // Resolve the lanes' byte indices against the delta base
  logic [7:0]                       delta_base;
  logic [2:0][7:0]                  strip;
  logic [2**POSITION_BITS-1:0][7:0] entry;
  logic [LANES-1:0][2:0][7:0]       vertex;
  logic [2:0][7:0]                  strip_next;
  logic [7:0]                       delta_base_next;
  logic                             decode;

  assign decode = predecode_valid && !hold;

  always_comb begin
    entry = '0;
    entry[0] = strip[0];
    entry[1] = strip[1];
    entry[2] = strip[2];
    for (int i = 0; i < LANES; i++) begin
      entry[3 + 3*i] = predecode_start[i];
      entry[4 + 3*i] = predecode_second[i];
      entry[5 + 3*i] = add_four(predecode_rows[i][0], predecode_rows[i][1], predecode_rows[i][2],
                                predecode_anchored[i] ? 8'd0 : delta_base);
    end
  end

  // Select each vertex, the next strip state and the next delta base
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int k = 0; k < 3; k++) begin
        vertex[i][k] = entry[predecode_position[i][k]];
      end
    end
    for (int k = 0; k < 3; k++) begin
      strip_next[k] = entry[predecode_strip_position[k]];
    end
    delta_base_next = '0;
    for (int i = 0; i < LANES; i++) begin
      delta_base_next = delta_base_next | (predecode_last_lane[i] ? entry[5 + 3*i] : 8'd0);
    end
  end

  // Register the decoded group
  logic group_clk;

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (decode | reset),
    .test_enable (test_enable),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (reset) begin
      delta_base <= '0;
      strip <= '0;
    end else begin
      delta_base <= delta_base_next;
      strip <= strip_next;
    end
  end

  always_ff @(posedge group_clk) begin
    group_slot <= predecode_slot;
    group_first <= predecode_first;
    group_last <= predecode_final;
    group_meshlet_tag <= slot_meshlet_tag[predecode_slot];
    group_vertex_last <= slot_vertex_last[predecode_slot];
    group_lane_valid <= predecode_taken;
    group_lane_restart <= predecode_restart;
    for (int i = 0; i < LANES; i++) begin
      group_lane_index[i] <= predecode_taken[i] ? {vertex[i][2], vertex[i][1], vertex[i][0]} : 24'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
      error_first_code <= 1'b0;
      error_length <= 1'b0;
    end else begin
      group_valid <= decode;
      error_first_code <= decode && predecode_error_first;
      error_length <= decode && predecode_error_length;
    end
  end

endmodule
