// Issue unit

module issue_unit #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,

  input  logic                   group_valid,
  input  logic [2:0]             group_slot,
  input  logic                   group_first,
  input  logic                   group_last,
  input  logic [15:0]            group_meshlet_tag,
  input  logic [7:0]             group_vertex_last,
  input  logic [LANES-1:0]       group_lane_valid,
  input  logic [LANES-1:0]       group_lane_restart,
  input  logic [LANES-1:0][23:0] group_lane_index,
  output logic                   issue_almost_full,

  input  logic                   credit_available,
  output logic                   beat_valid,
  output logic [2:0]             beat_slot,
  output logic                   beat_last,
  output logic [15:0]            beat_meshlet_tag,
  output logic [LANES-1:0]       beat_tri_mask,
  output logic [LANES-1:0][23:0] beat_tri_index,
  output logic [LANES-1:0]       beat_read_valid,
  output logic [LANES-1:0][7:0]  beat_read_index,

  output logic                   error_index,
  output logic                   credit_wait
);

  localparam int DEPTH = 4;
  localparam int BYTES = 3 * LANES;
  localparam int COUNT = LANES + 1;
  localparam int LEVELS = $clog2(LANES);

  typedef struct packed {
    logic [2:0]             slot;
    logic                   last;
    logic [15:0]            meshlet_tag;
    logic [LANES-1:0]       lane_valid;
    logic [LANES-1:0][23:0] lane_index;
    logic [BYTES-1:0]       pending;
  } group_t;

  // Add two read counts held as thermometer codes saturating at COUNT
  function automatic logic [COUNT:0] count_add(input logic [COUNT:0] a, input logic [COUNT:0] b);
    logic [COUNT:0] sum;
    sum = '0;
    for (int n = 0; n <= COUNT; n++) begin
      for (int j = 0; j <= n; j++) begin
        sum[n] = sum[n] | (a[j] & b[n-j]);
      end
    end
    return sum;
  endfunction

  // Lay out the arriving group's bytes in byte order
  logic [BYTES-1:0][7:0] byte_index;
  logic [BYTES-1:0]      byte_valid;
  logic [BYTES-1:0]      byte_in_range;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int c = 0; c < 3; c++) begin
        byte_index[3*i+c]    = group_lane_index[i][8*c +: 8];
        byte_valid[3*i+c]    = group_lane_valid[i] & (group_lane_restart[i] | (c == 2));
        byte_in_range[3*i+c] = (group_lane_index[i][8*c +: 8] <= group_vertex_last);
      end
    end
  end

  // Mark the first occurrence of each vertex that the meshlet has not seen
  logic [255:0]     seen_map;
  logic [255:0]     seen_add;
  logic [BYTES-1:0] duplicate;
  logic [BYTES-1:0] marked_new;
  logic             marked_error;

  always_comb begin
    for (int k = 0; k < BYTES; k++) begin
      duplicate[k] = 1'b0;
      for (int j = 0; j < k; j++) begin
        duplicate[k] = duplicate[k] | (byte_valid[j] & (byte_index[j] == byte_index[k]));
      end
      marked_new[k] = byte_valid[k] & byte_in_range[k] & ~duplicate[k] & ~(seen_map[byte_index[k]] & ~group_first);
    end
  end

  always_comb begin
    seen_add = '0;
    for (int k = 0; k < BYTES; k++) begin
      if (byte_valid[k]) begin
        seen_add[byte_index[k]] = 1'b1;
      end
    end
  end

  assign marked_error = |(byte_valid & ~byte_in_range);

  always_ff @(posedge clk) begin
    if (reset) begin
      seen_map <= '0;
    end else if (group_valid) begin
      seen_map <= (group_first ? '0 : seen_map) | seen_add;
    end
  end

  group_t marked;

  assign marked.slot        = group_slot;
  assign marked.last        = group_last;
  assign marked.meshlet_tag = group_meshlet_tag;
  assign marked.lane_valid  = group_lane_valid;
  assign marked.lane_index  = group_lane_index;
  assign marked.pending     = marked_new;

  // Queue the marked groups
  group_t           queue_entry [DEPTH];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       queue_count;
  logic [2:0]       queue_count_next;
  logic [DEPTH-1:0] head_select;
  logic [DEPTH-1:0] head_select_next;
  logic             queue_empty;
  logic             push;
  logic             pop;

  // Write every arriving group into the free entry; the pointer moves only on a push
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic   entry_gated_clk;
    group_t entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((group_valid & (write_pointer == e)) | reset),
      .test_enable (test_enable),
      .gated_clk   (entry_gated_clk)
    );

    always_ff @(posedge entry_gated_clk) begin
      entry <= marked;
    end

    assign queue_entry[e] = entry;
  end

  // Take the head of the queue, or the arriving group when the queue is empty
  group_t source;
  logic   source_valid;

  assign queue_empty  = ~|head_select;
  assign source_valid = ~queue_empty | group_valid;

  always_comb begin
    source = queue_empty ? marked : '0;
    for (int e = 0; e < DEPTH; e++) begin
      source = source | ({$bits(group_t){head_select[e]}} & queue_entry[e]);
    end
  end

  // Hold the group being issued
  logic                   current_valid;
  logic [2:0]             current_slot;
  logic                   current_last;
  logic [15:0]            current_meshlet_tag;
  logic [LANES-1:0][23:0] current_index;
  logic [BYTES-1:0]       current_pending;
  logic [LANES-1:0]       current_remaining;

  logic                   beat_go;
  logic                   done;
  logic                   load;
  logic                   take;

  assign beat_go = current_valid & credit_available;
  assign load    = ~current_valid | (beat_go & done);
  assign take    = load & source_valid;

  // Find bank conflicts among the pending reads
  logic [BYTES-1:0][7:0] current_byte;
  logic [BYTES-1:0]      conflict;
  logic [BYTES-1:0]      conflict_seen;

  always_comb begin
    for (int k = 0; k < BYTES; k++) begin
      current_byte[k] = current_index[k/3][8*(k%3) +: 8];
    end
  end

  always_comb begin
    for (int k = 0; k < BYTES; k++) begin
      logic earlier;
      earlier = 1'b0;
      for (int j = 0; j < k; j++) begin
        earlier = earlier | (current_pending[j] & (current_byte[j][3:0] == current_byte[k][3:0]));
      end
      conflict[k] = current_pending[k] & earlier;
    end
  end

  always_comb begin
    for (int k = 0; k < BYTES; k++) begin
      conflict_seen[k] = conflict[k];
      for (int j = 0; j < k; j++) begin
        conflict_seen[k] = conflict_seen[k] | conflict[j];
      end
    end
  end

  // Count the pending reads of each lane
  logic [LANES-1:0][COUNT:0] lane_count;
  logic [COUNT:0]            prefix_sum [LEVELS+1][LANES];
  logic [LANES-1:0][COUNT:0] lanes_before;
  logic [LANES-1:0][COUNT:0] lanes_through;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic p0;
      logic p1;
      logic p2;
      p0 = current_pending[3*i];
      p1 = current_pending[3*i+1];
      p2 = current_pending[3*i+2];
      lane_count[i]    = '0;
      lane_count[i][0] = 1'b1;
      lane_count[i][1] = p0 | p1 | p2;
      lane_count[i][2] = (p0 & p1) | (p0 & p2) | (p1 & p2);
      lane_count[i][3] = p0 & p1 & p2;
    end
  end

  // Sum the lanes with a parallel prefix
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      prefix_sum[0][i] = lane_count[i];
    end
    for (int l = 0; l < LEVELS; l++) begin
      for (int i = 0; i < LANES; i++) begin
        if (i >= (1 << l)) begin
          prefix_sum[l+1][i] = count_add(prefix_sum[l][i], prefix_sum[l][i - (1 << l)]);
        end else begin
          prefix_sum[l+1][i] = prefix_sum[l][i];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lanes_through[i] = prefix_sum[LEVELS][i];
      lanes_before[i]  = '0;
      lanes_before[i][0] = 1'b1;
      if (i > 0) begin
        lanes_before[i] = prefix_sum[LEVELS][i-1];
      end
    end
  end

  // Block every byte from the first conflict or from the read past LANES
  logic [BYTES-1:0] blocked;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic p0;
      logic p1;
      p0 = current_pending[3*i];
      p1 = current_pending[3*i+1];
      blocked[3*i]   = conflict_seen[3*i] | lanes_before[i][COUNT] | (p0 & lanes_before[i][COUNT-1]);
      blocked[3*i+1] = conflict_seen[3*i+1] | lanes_before[i][COUNT] | ((p0 | p1) & lanes_before[i][COUNT-1])
                     | (p0 & p1 & lanes_before[i][COUNT-2]);
      blocked[3*i+2] = conflict_seen[3*i+2] | lanes_through[i][COUNT];
    end
  end

  assign done = ~blocked[BYTES-1];

  // Pick each lane's first, second and third pending read
  logic [LANES-1:0][2:0]      lane_read_valid;
  logic [LANES-1:0][2:0][7:0] lane_read_index;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic       p0;
      logic       p1;
      logic       p2;
      logic [2:0] clear;
      p0 = current_pending[3*i];
      p1 = current_pending[3*i+1];
      p2 = current_pending[3*i+2];
      for (int c = 0; c < 3; c++) begin
        clear[c] = ~conflict_seen[3*i+c];
      end
      lane_read_valid[i][0] = p0 ? clear[0] : (p1 ? clear[1] : (p2 & clear[2]));
      lane_read_index[i][0] = p0 ? current_byte[3*i] : (p1 ? current_byte[3*i+1] : current_byte[3*i+2]);
      lane_read_valid[i][1] = (p0 & p1) ? clear[1] : (((p0 | p1) & p2) & clear[2]);
      lane_read_index[i][1] = (p0 & p1) ? current_byte[3*i+1] : current_byte[3*i+2];
      lane_read_valid[i][2] = p0 & p1 & p2 & clear[2];
      lane_read_index[i][2] = current_byte[3*i+2];
    end
  end

  // Place the reads in position slots by the count of reads in earlier lanes; a
  // slot never holds a read past the LANES-th, so only conflicts can drop it
  logic [LANES-1:0]      read_valid;
  logic [LANES-1:0][7:0] read_index;

  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      read_valid[s] = 1'b0;
      read_index[s] = '0;
      for (int i = 0; i < LANES; i++) begin
        for (int t = 0; t < 3; t++) begin
          if (t <= s) begin
            logic select;
            select = lanes_before[i][s-t] & ~lanes_before[i][s-t+1] & lane_read_valid[i][t];
            read_valid[s] = read_valid[s] | select;
            read_index[s] = read_index[s] | ({8{select}} & lane_read_index[i][t]);
          end
        end
      end
    end
  end

  // Release the triangles whose new vertices have all been read
  logic [LANES-1:0]       tri_mask;
  logic [LANES-1:0][23:0] tri_index;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      tri_mask[i]  = current_remaining[i] & ~blocked[3*i+2];
      tri_index[i] = {24{tri_mask[i]}} & current_index[i];
    end
  end

  // Load the next group or advance the current one
  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
    end else if (load) begin
      current_valid <= source_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      current_slot        <= source.slot;
      current_last        <= source.last;
      current_meshlet_tag <= source.meshlet_tag;
      current_index       <= source.lane_index;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      current_pending   <= '0;
      current_remaining <= '0;
    end else if (load) begin
      current_pending   <= source.pending;
      current_remaining <= source.lane_valid;
    end else if (beat_go) begin
      current_pending   <= current_pending & blocked;
      current_remaining <= current_remaining & ~tri_mask;
    end
  end

  // Track the queue occupancy, with the head as a one-hot select
  assign push             = group_valid & ~(queue_empty & take);
  assign pop              = take & ~queue_empty;
  assign queue_count_next = queue_count + 3'(push) - 3'(pop);

  always_comb begin
    head_select_next = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (queue_count_next != '0 && (read_pointer + 2'(pop)) == 2'(e)) begin
        head_select_next[e] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer     <= '0;
      read_pointer      <= '0;
      queue_count       <= '0;
      head_select       <= '0;
      issue_almost_full <= 1'b0;
    end else begin
      write_pointer     <= write_pointer + 2'(push);
      read_pointer      <= read_pointer + 2'(pop);
      queue_count       <= queue_count_next;
      head_select       <= head_select_next;
      issue_almost_full <= (queue_count_next >= 3'd2);
    end
  end

  // Register the beat
  logic beat_gated_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_go | reset),
    .test_enable (test_enable),
    .gated_clk   (beat_gated_clk)
  );

  always_ff @(posedge beat_gated_clk) begin
    beat_slot        <= current_slot;
    beat_last        <= current_last & done;
    beat_meshlet_tag <= current_meshlet_tag;
    beat_tri_mask    <= tri_mask;
    beat_tri_index   <= tri_index;
    beat_read_valid  <= read_valid;
    beat_read_index  <= read_index;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid  <= 1'b0;
      error_index <= 1'b0;
      credit_wait <= 1'b0;
    end else begin
      beat_valid  <= beat_go;
      error_index <= group_valid & marked_error;
      credit_wait <= current_valid & ~credit_available;
    end
  end

  // Check that the decoder never overruns the queue
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(push && (queue_count == 3'(DEPTH))));

endmodule
