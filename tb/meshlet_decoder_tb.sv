// Meshlet decoder testbench

`timescale 1ns / 1ps

module meshlet_decoder_tb;

  import meshlet_model_pkg::*;
  import meshlet_bench_pkg::*;

  localparam int MAX_CYCLES = 60000;
  localparam int FAIL_LIMIT = 40;
  localparam int NEVER = 32'h3FFF_FFFF;

  // Clocks
  logic    clk = 1'b0;
  logic    axi_clk = 1'b0;
  int      cycle = 0;
  realtime half_period = 0.444ns;

  initial begin
    real period_ns;
    period_ns = 0.888;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = period_ns * 1.0ns / 2.0;
    forever begin
      #(half_period);
      clk = ~clk;
      if (clk)
        axi_clk = ~axi_clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Ports
  logic          rst_n = 1'b0;
  logic          axi_rst_n = 1'b0;
  logic          scan_en = 1'b0;
  logic [31:0]   scan_in = '0;
  logic [31:0]   scan_out;
  logic          desc_valid;
  logic          desc_ready;
  logic [127:0]  desc_data;
  logic          l2_req_valid;
  logic          l2_req_ready;
  logic [33:0]   l2_req_addr;
  logic [8:0]    l2_req_tag;
  logic          l2_rsp_valid;
  logic          l2_rsp_ready;
  logic [511:0]  l2_rsp_data;
  logic [8:0]    l2_rsp_tag;
  logic          tri_valid;
  logic          tri_last;
  logic [15:0]   tri_meshlet;
  logic [LANES-1:0]    tri_mask;
  logic [LANES*24-1:0] tri_index;
  logic [LANES-1:0]    tri_pos_mask;
  logic [LANES*8-1:0]  tri_pos_index;
  logic [LANES*63-1:0] tri_pos_data;
  logic          tri_credit;
  logic          s_axi_awvalid;
  logic          s_axi_awready;
  logic [11:0]   s_axi_awaddr;
  logic          s_axi_wvalid;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata;
  logic [3:0]    s_axi_wstrb;
  logic          s_axi_bvalid;
  logic          s_axi_bready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid;
  logic          s_axi_arready;
  logic [11:0]   s_axi_araddr;
  logic          s_axi_rvalid;
  logic          s_axi_rready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  bit            checking = 1'b0;

  meshlet_decoder dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_addr   (l2_req_addr),
    .l2_req_tag    (l2_req_tag),
    .l2_rsp_valid  (l2_rsp_valid),
    .l2_rsp_ready  (l2_rsp_ready),
    .l2_rsp_data   (l2_rsp_data),
    .l2_rsp_tag    (l2_rsp_tag),
    .tri_valid     (tri_valid),
    .tri_last      (tri_last),
    .tri_meshlet   (tri_meshlet),
    .tri_mask      (tri_mask),
    .tri_index     (tri_index),
    .tri_pos_mask  (tri_pos_mask),
    .tri_pos_index (tri_pos_index),
    .tri_pos_data  (tri_pos_data),
    .tri_credit    (tri_credit),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // Models around the block
  descriptor_driver u_descriptors (
    .clk        (clk),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data)
  );

  l2_model u_l2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .cycle        (cycle),
    .l2_req_valid (l2_req_valid),
    .l2_req_ready (l2_req_ready),
    .l2_req_addr  (l2_req_addr),
    .l2_req_tag   (l2_req_tag),
    .l2_rsp_valid (l2_rsp_valid),
    .l2_rsp_ready (l2_rsp_ready),
    .l2_rsp_data  (l2_rsp_data),
    .l2_rsp_tag   (l2_rsp_tag)
  );

  primitive_setup_model u_setup (
    .clk        (clk),
    .rst_n      (rst_n),
    .cycle      (cycle),
    .tri_valid  (tri_valid),
    .tri_credit (tri_credit)
  );

  axi_lite_master u_axi (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .cycle         (cycle),
    .checking      (checking),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // ------------------------------------------------------------------
  // Scoreboard

  bit trace = 1'b0;

  class meshlet_record;
    meshlet_expect prediction;
    int            serial;
    int            slot;
    int            accept_cycle;
    int            lines_left;
    int            last_line_cycle;
    int            first_beat_cycle;
    int            last_beat_cycle;
    int            beat_index;
    bit            dropped;
  endclass

  typedef struct {
    bit [33:0] address;
    bit [8:0]  tag;
    int        serial;
  } tagged_request_t;

  meshlet_record   offered [$];
  meshlet_record   resident [$];
  meshlet_record   finished [$];
  tagged_request_t expected_requests [$];
  int              serial_count = 0;
  int              next_slot = 0;

  // Reset tracking, cycle numbers of edges
  bit  rst_n_previous = 1'b1;
  int  reset_first_cycle = 0;
  int  reset_release_cycle = -1;
  int  core_resets = 0;
  bit  in_reset_hold = 1'b1;

  // Traffic history, indexed by edge
  int  occupancy = 0;
  int  occupancy_after [MAX_CYCLES];
  int  credits_after [MAX_CYCLES];
  bit  reset_hold_at [MAX_CYCLES];
  int  credit_cumulative [MAX_CYCLES];
  int  zero_credit_cumulative [MAX_CYCLES];
  int  beat_loaded_cumulative [MAX_CYCLES];
  int  triangle_loaded_cumulative [MAX_CYCLES];
  int  meshlet_loaded_cumulative [MAX_CYCLES];
  bit  credit_sampled [MAX_CYCLES];
  int  beats_loaded = 0;
  int  triangles_loaded = 0;
  int  meshlets_loaded = 0;
  int  credits_sampled = 0;
  int  beat_base = 0;
  int  credit_base = 0;

  // Figures and flags
  int  first_beat_cycle = -1;
  int  last_beat_cycle = -1;
  int  triangles_seen = 0;
  int  beats_seen = 0;
  int  meshlets_seen = 0;
  int  last_connectivity_line_cycle = -1;
  bit  rsp_ready_always = 1'b0;
  bit  request_hold_pending = 1'b0;
  bit [42:0] request_held = '0;
  int  request_follow_serial = -1;
  int  dropped_descriptors = 0;
  int  first_accept_cycle = -1;
  int  ready_lag = -1;

  // Register model
  bit        enable_expected = 1'b1;
  int        enable_settle_cycle = 0;
  bit [31:0] scratch_expected = '0;
  bit [31:0] scratch_alternate = '0;
  bit        scratch_uncertain = 1'b0;
  bit [3:0]  error_certain = '0;
  bit [3:0]  error_possible = '0;
  int        error_clear_cycle [4];
  int        clear_early [4];
  int        clear_late [4];

  initial begin
    foreach (clear_early[i]) begin
      clear_early[i] = 0;
      clear_late[i] = 0;
      error_clear_cycle[i] = 0;
    end
    foreach (occupancy_after[i]) begin
      occupancy_after[i] = 0;
      credits_after[i] = TRI_CREDITS;
      reset_hold_at[i] = 1'b0;
      credit_cumulative[i] = 0;
      zero_credit_cumulative[i] = 0;
      beat_loaded_cumulative[i] = 0;
      triangle_loaded_cumulative[i] = 0;
      meshlet_loaded_cumulative[i] = 0;
      credit_sampled[i] = 1'b0;
    end
  end

  function automatic int history_index(int k);
    if (k < 0)
      return 0;
    if (k >= MAX_CYCLES)
      return MAX_CYCLES - 1;
    return k;
  endfunction

  function automatic int popcount(bit [LANES-1:0] value);
    int count = 0;
    for (int i = 0; i < LANES; i++)
      count += value[i];
    return count;
  endfunction

  // Drop every meshlet in the block
  function automatic void drop_resident();
    foreach (resident[i])
      resident[i].dropped = 1'b1;
    resident.delete();
    expected_requests.delete();
    next_slot = 0;
    occupancy = 0;
    error_certain = '0;
    error_possible = '0;
    enable_expected = 1'b1;
    scratch_expected = '0;
    scratch_uncertain = 1'b0;
  endfunction

  // Compare one beat with the model
  function automatic bit check_beat();
    meshlet_record  record;
    beat_t          beat;
    bit [LANES-1:0] run_mask;
    bit [LANES-1:0] expected_pos_mask;
    int             first_lane;
    string          where;

    if (resident.size() == 0) begin
      bench_fail($sformatf("beat with no meshlet in the block at cycle %0d", cycle));
      return 1'b0;
    end
    record = resident[0];
    if (record.beat_index >= record.prediction.beats.size()) begin
      bench_fail($sformatf("meshlet %04h has more beats than the %0d expected at cycle %0d",
                           record.prediction.descriptor.meshlet_tag, record.prediction.beats.size(), cycle));
      return 1'b0;
    end
    beat = record.prediction.beats[record.beat_index];
    where = $sformatf("meshlet %04h beat %0d (triangles %0d+%0d, %0d positions) at cycle %0d",
                      record.prediction.descriptor.meshlet_tag, record.beat_index, beat.first_triangle,
                      beat.triangle_count, beat.position_count, cycle);

    // Place the lanes, lane i carries triangle i of its group
    run_mask = LANES'((1 << beat.triangle_count) - 1);
    first_lane = beat.first_triangle % LANES;

    if (trace) begin
      string indices;
      indices = "";
      for (int j = 0; j < LANES; j++)
        if (tri_pos_mask[j])
          indices = {indices, $sformatf(" %0d", tri_pos_index[8 * j +: 8])};
      $display("beat %0d: meshlet %04h mask %b last %b positions%s", cycle, tri_meshlet, tri_mask, tri_last, indices);
      indices = "";
      for (int lane = 0; lane < LANES; lane++)
        if (tri_mask[lane])
          indices = {indices, $sformatf(" %06h", tri_index[24 * lane +: 24])};
      $display("   triangles%s", indices);
      indices = "";
      for (int j = 0; j < beat.position_count; j++)
        indices = {indices, $sformatf(" %0d", beat.position_index[j])};
      $display("   model: beat %0d triangles %0d+%0d last %b positions%s", record.beat_index, beat.first_triangle,
               beat.triangle_count, beat.last, indices);
      indices = "";
      for (int i = 0; i < beat.triangle_count; i++)
        indices = {indices, $sformatf(" %06h", beat.triangles[i])};
      $display("   triangles%s", indices);
    end

    if (tri_meshlet !== record.prediction.descriptor.meshlet_tag) begin
      bench_fail($sformatf("%s: tri_meshlet %04h", where, tri_meshlet));
    end
    if (tri_last !== beat.last) begin
      bench_fail($sformatf("%s: tri_last %b, expected %b", where, tri_last, beat.last));
    end
    if (tri_mask !== LANES'(run_mask << first_lane)) begin
      bench_fail($sformatf("%s: tri_mask %b, expected %b", where, tri_mask, LANES'(run_mask << first_lane)));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      bit [23:0] expected_index;
      int entry = lane - first_lane;
      expected_index = (entry >= 0 && entry < beat.triangle_count) ? beat.triangles[entry] : 24'h0;
      if (tri_index[24 * lane +: 24] !== expected_index) begin
        bench_fail($sformatf("%s: lane %0d triangle %06h, expected %06h", where, lane,
                             tri_index[24 * lane +: 24], expected_index));
      end
    end

    // Compare the positions slot by slot
    expected_pos_mask = LANES'((1 << beat.position_count) - 1);
    if (tri_pos_mask !== expected_pos_mask) begin
      bench_fail($sformatf("%s: tri_pos_mask %b, expected %b", where, tri_pos_mask, expected_pos_mask));
    end
    for (int j = 0; j < LANES; j++) begin
      if (tri_pos_index[8 * j +: 8] !== beat.position_index[j]) begin
        bench_fail($sformatf("%s: position slot %0d index %0d, expected %0d", where, j,
                             tri_pos_index[8 * j +: 8], beat.position_index[j]));
      end
      if (tri_pos_data[63 * j +: 63] !== beat.position_data[j]) begin
        bench_fail($sformatf("%s: position slot %0d (vertex %0d) data %016h, expected %016h", where, j,
                             beat.position_index[j], tri_pos_data[63 * j +: 63], beat.position_data[j]));
      end
    end

    // Advance the meshlet
    if (record.beat_index == 0)
      record.first_beat_cycle = cycle;
    record.beat_index++;
    if (tri_last === 1'b1) begin
      if (record.beat_index != record.prediction.beats.size())
        bench_fail($sformatf("%s: tri_last before the meshlet's last beat", where));
      record.last_beat_cycle = cycle;
      for (int b = 0; b < 4; b++)
        if (record.prediction.errors[b] && record.accept_cycle > error_clear_cycle[b])
          error_certain[b] = 1'b1;
      void'(resident.pop_front());
      finished.push_back(record);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Check every output at every edge
  always @(posedge clk) begin
    bit reset_now;
    bit freed;
    int triangles_in_beat;

    reset_now = !rst_n;
    if (reset_now && rst_n_previous) begin
      reset_first_cycle = cycle;
      core_resets++;
    end
    if (!reset_now && !rst_n_previous)
      reset_release_cycle = cycle;
    if (reset_now)
      reset_release_cycle = -1;
    in_reset_hold = reset_now || (reset_release_cycle >= 0 && cycle <= reset_release_cycle + 3);
    reset_hold_at[history_index(cycle)] = in_reset_hold;
    if (cycle >= 2)
      checking = 1'b1;

    // Check unknowns
    if (checking && cycle >= reset_first_cycle + 2) begin
      if ($isunknown({desc_ready, l2_req_valid, l2_rsp_ready, tri_valid}))
        bench_fail($sformatf("handshake output unknown at cycle %0d", cycle));
      if (l2_req_valid === 1'b1 && $isunknown({l2_req_addr, l2_req_tag}))
        bench_fail($sformatf("l2 request unknown at cycle %0d", cycle));
      if ($isunknown({tri_last, tri_meshlet, tri_mask, tri_index, tri_pos_mask, tri_pos_index, tri_pos_data}))
        bench_fail($sformatf("triangle link output unknown at cycle %0d", cycle));
    end

    if (in_reset_hold) begin
      // Hold everything idle during the reset
      drop_resident();
      request_hold_pending = 1'b0;
      request_follow_serial = -1;
      if (desc_valid === 1'b1 && desc_ready === 1'b1 && offered.size() > 0) begin
        automatic meshlet_record record = offered.pop_front();
        record.dropped = 1'b1;
        dropped_descriptors++;
      end
      if (checking && cycle >= reset_first_cycle + 2) begin
        if (desc_ready !== 1'b0 || l2_rsp_ready !== 1'b0 || l2_req_valid !== 1'b0 || tri_valid !== 1'b0)
          bench_fail($sformatf("ready or valid high during core reset at cycle %0d: desc_ready %b l2_rsp_ready %b l2_req_valid %b tri_valid %b",
                               cycle, desc_ready, l2_rsp_ready, l2_req_valid, tri_valid));
      end
      if (checking && tri_valid !== 1'b1 && cycle >= reset_first_cycle + 2
          && {tri_last, tri_meshlet, tri_mask, tri_index, tri_pos_mask, tri_pos_index, tri_pos_data} !== '0)
        bench_fail($sformatf("triangle link not zero while tri_valid is low at cycle %0d", cycle));
      beat_base = beats_seen;
      credit_base = credits_sampled;
      first_accept_cycle = -1;
      foreach (clear_early[i]) begin
        clear_early[i] = cycle;
        clear_late[i] = cycle;
        error_clear_cycle[i] = cycle;
      end
      occupancy_after[history_index(cycle - 1)] = 0;
    end else begin
      // Check the beat
      freed = 1'b0;
      if (tri_valid === 1'b1) begin
        triangles_in_beat = popcount(tri_mask);
        freed = check_beat();
        beats_seen++;
        triangles_seen += triangles_in_beat;
        if (freed)
          meshlets_seen++;
        if (first_beat_cycle < 0)
          first_beat_cycle = cycle;
        last_beat_cycle = cycle;
        beats_loaded++;
        triangles_loaded += triangles_in_beat;
        meshlets_loaded += freed;
        if (beats_seen - beat_base > TRI_CREDITS + credit_cumulative[history_index(cycle - 8)] - credit_base)
          bench_fail($sformatf("beat at cycle %0d sent without a credit (%0d beats, %0d credits returned in time)",
                               cycle, beats_seen - beat_base, credit_cumulative[history_index(cycle - 8)] - credit_base));
      end else if (checking && {tri_last, tri_meshlet, tri_mask, tri_index, tri_pos_mask, tri_pos_index, tri_pos_data} !== '0) begin
        bench_fail($sformatf("triangle link not zero while tri_valid is low at cycle %0d", cycle));
      end

      // Free the slot of a finished meshlet
      occupancy -= freed;
      occupancy_after[history_index(cycle - 1)] = occupancy;

      // Check desc_ready against the slots; it may rise one clock after a slot frees, the same way every time
      if (checking && cycle > enable_settle_cycle) begin
        automatic bit expected_ready = enable_expected && occupancy < 8;
        automatic bit just_freed = freed && occupancy == 7 && enable_expected;
        if (just_freed && desc_ready === 1'b0 && ready_lag != 0) begin
          ready_lag = 1;
        end else if (desc_ready !== expected_ready) begin
          bench_fail($sformatf("desc_ready %b at cycle %0d, expected %b (%0d slots occupied, enable %b)",
                               desc_ready, cycle, expected_ready, occupancy, enable_expected));
        end else if (just_freed) begin
          if (ready_lag == 1)
            bench_fail($sformatf("desc_ready rose at once after a slot freed at cycle %0d, a clock later before", cycle));
          ready_lag = 0;
        end
      end
      if (checking && reset_release_cycle >= 0 && cycle == reset_release_cycle + 4 && l2_rsp_ready !== 1'b1)
        bench_fail($sformatf("l2_rsp_ready low at the fifth edge after reset (cycle %0d)", cycle));

      // Take a descriptor
      if (desc_valid === 1'b1 && desc_ready === 1'b1) begin
        if (occupancy >= 8)
          bench_fail($sformatf("descriptor taken with every slot occupied at cycle %0d", cycle));
        if (offered.size() == 0) begin
          bench_fail($sformatf("descriptor taken that was never offered at cycle %0d", cycle));
        end else begin
          automatic meshlet_record record = offered.pop_front();
          if (desc_data !== record.prediction.descriptor)
            bench_fail($sformatf("descriptor taken at cycle %0d is not the one offered", cycle));
          record.slot = next_slot;
          record.accept_cycle = cycle;
          if (first_accept_cycle < 0)
            first_accept_cycle = cycle;
          record.lines_left = record.prediction.requests.size();
          next_slot = (next_slot + 1) % 8;
          foreach (record.prediction.requests[i]) begin
            tagged_request_t request;
            request.address = record.prediction.requests[i].address;
            request.tag = {record.prediction.requests[i].kind, 3'(record.slot), record.prediction.requests[i].line};
            request.serial = record.serial;
            expected_requests.push_back(request);
          end
          error_possible |= record.prediction.errors;
          resident.push_back(record);
          occupancy++;
        end
      end

      // Check line requests
      if (checking) begin
        if (request_hold_pending && (l2_req_valid !== 1'b1 || {l2_req_addr, l2_req_tag} !== request_held))
          bench_fail($sformatf("l2 request changed before l2_req_ready at cycle %0d", cycle));
        if (request_follow_serial >= 0 && l2_req_valid !== 1'b1)
          bench_fail($sformatf("gap in a slot's line requests at cycle %0d", cycle));
      end
      request_follow_serial = -1;
      if (l2_req_valid === 1'b1 && l2_req_ready === 1'b1) begin
        if (expected_requests.size() == 0) begin
          bench_fail($sformatf("l2 request %09h tag %03h with none expected at cycle %0d", l2_req_addr, l2_req_tag, cycle));
        end else begin
          automatic tagged_request_t request = expected_requests.pop_front();
          if (l2_req_addr !== request.address || l2_req_tag !== request.tag)
            bench_fail($sformatf("l2 request %09h tag %03h at cycle %0d, expected %09h tag %03h",
                                 l2_req_addr, l2_req_tag, cycle, request.address, request.tag));
          if (expected_requests.size() > 0 && expected_requests[0].serial == request.serial)
            request_follow_serial = request.serial;
        end
      end
      request_hold_pending = l2_req_valid === 1'b1 && l2_req_ready !== 1'b1;
      request_held = {l2_req_addr, l2_req_tag};

      // Track returned lines
      if (l2_rsp_valid === 1'b1 && l2_rsp_ready === 1'b1) begin
        automatic bit found = 1'b0;
        foreach (resident[i]) begin
          if (!found && resident[i].slot == int'(l2_rsp_tag[7:5]) && resident[i].lines_left > 0) begin
            found = 1'b1;
            resident[i].lines_left--;
            if (resident[i].lines_left == 0)
              resident[i].last_line_cycle = cycle;
          end
        end
        if (!found)
          bench_fail($sformatf("line with tag %03h taken for no waiting meshlet at cycle %0d", l2_rsp_tag, cycle));
        if (!l2_rsp_tag[8])
          last_connectivity_line_cycle = cycle;
      end
      if (checking && l2_rsp_ready !== 1'b1) begin
        if (rsp_ready_always)
          bench_fail($sformatf("l2_rsp_ready low with the block idle at cycle %0d", cycle));
        else if (last_connectivity_line_cycle < cycle - 16 || last_connectivity_line_cycle < 0)
          bench_fail($sformatf("l2_rsp_ready low with no connectivity line waiting at cycle %0d", cycle));
      end
    end

    // Record the history
    if (tri_credit === 1'b1 && !in_reset_hold) begin
      credits_sampled++;
      credit_sampled[history_index(cycle)] = 1'b1;
    end
    credit_cumulative[history_index(cycle)] = credits_sampled;
    beat_loaded_cumulative[history_index(cycle - 1)] = beats_loaded;
    triangle_loaded_cumulative[history_index(cycle - 1)] = triangles_loaded;
    meshlet_loaded_cumulative[history_index(cycle - 1)] = meshlets_loaded;
    if (cycle >= 8) begin
      automatic int j = cycle - 7;
      if (reset_hold_at[j])
        credits_after[j] = TRI_CREDITS;
      else
        credits_after[j] = credits_after[j - 1] - ((tri_valid === 1'b1 && !in_reset_hold) ? 1 : 0)
                           + (credit_sampled[j - 1] ? 1 : 0);
      if (credits_after[j] < 0 || credits_after[j] > TRI_CREDITS)
        bench_fail($sformatf("credit count out of range (%0d) after cycle %0d", credits_after[j], j));
    end
    if (cycle >= 10) begin
      automatic int j = cycle - 8;
      zero_credit_cumulative[j] = zero_credit_cumulative[j - 1]
                                  + ((credits_after[j - 1] == 0 || credits_after[j] == 0 || credits_after[j + 1] == 0) ? 1 : 0);
    end

    if (error_count >= FAIL_LIMIT)
      finish_bench();
    rst_n_previous = !reset_now;
  end

  // ------------------------------------------------------------------
  // Stimulus builders

  random_source   source;
  meshlet_builder builder;
  int             test_seed = 1;
  string          test_name = "workload";

  function automatic void place(meshlet_stimulus stimulus, int vertex_last, int byte_length);
    builder.place(stimulus, vertex_last, byte_length);
  endfunction

  function automatic meshlet_stimulus strip_meshlet();
    return builder.strip();
  endfunction

  function automatic meshlet_stimulus random_meshlet(int triangles, int vertices, int restart_percent,
                                                     int new_percent, int order);
    return builder.random_meshlet(triangles, vertices, restart_percent, new_percent, order);
  endfunction

  function automatic meshlet_stimulus random_shape();
    return builder.random_shape();
  endfunction

  function automatic meshlet_stimulus random_within(int triangles_low, int triangles_high, int vertices_low,
                                                    int vertices_high, int restart_low, int restart_high,
                                                    int new_low, int new_high, int order_low, int order_high);
    return builder.random_within(triangles_low, triangles_high, vertices_low, vertices_high, restart_low, restart_high,
                                 new_low, new_high, order_low, order_high);
  endfunction

  // Offer a meshlet and predict its output
  function automatic meshlet_record send(meshlet_stimulus stimulus);
    meshlet_record record = new();
    record.prediction = stimulus.publish();
    record.serial = serial_count++;
    record.last_line_cycle = -1;
    record.first_beat_cycle = -1;
    record.last_beat_cycle = -1;
    record.beat_index = 0;
    record.dropped = 1'b0;
    offered.push_back(record);
    u_descriptors.push(stimulus.descriptor);
    return record;
  endfunction

  // ------------------------------------------------------------------
  // Waiting

  function automatic bit block_quiet();
    return offered.size() == 0 && resident.size() == 0 && u_setup.held == 0
           && u_setup.credit_due.size() == 0 && u_l2.outstanding() == 0;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet();
    int quiet = 0;
    while (quiet < 24) begin
      @(posedge clk);
      quiet = block_quiet() ? quiet + 1 : 0;
    end
  endtask

  task automatic wait_until_cycle(int target);
    while (cycle < target)
      @(posedge clk);
  endtask

  // ------------------------------------------------------------------
  // Register access and checks

  function automatic int counter_number(bit [11:0] address);
    case (address)
      REGISTER_MESHLETS:    return 0;
      REGISTER_TRIANGLES:   return 1;
      REGISTER_BEATS:       return 2;
      REGISTER_CREDIT_WAIT: return 3;
      default:              return -1;
    endcase
  endfunction

  function automatic int counter_cumulative(int counter, int k);
    k = history_index(k);
    case (counter)
      0:       return meshlet_loaded_cumulative[k];
      1:       return triangle_loaded_cumulative[k];
      2:       return beat_loaded_cumulative[k];
      default: return zero_credit_cumulative[k];
    endcase
  endfunction

  // Register accesses go through one server, in order
  typedef struct {
    bit        write;
    bit        check;
    bit        exact;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
  } register_job_t;

  register_job_t register_jobs [$];
  access_t       register_results [int];
  int            register_jobs_submitted = 0;
  int            register_jobs_done = 0;

  task automatic register_job(register_job_t job, output access_t result);
    int ticket;
    register_jobs_submitted++;
    ticket = register_jobs_submitted;
    register_jobs.push_back(job);
    while (register_jobs_done < ticket)
      @(posedge clk);
    result = register_results[ticket];
    register_results.delete(ticket);
  endtask

  task automatic register_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, output access_t result);
    register_job_t job;
    job.write = 1'b1;
    job.check = 1'b1;
    job.exact = 1'b0;
    job.address = address;
    job.data = data;
    job.strobe = strobe;
    register_job(job, result);
  endtask

  task automatic register_read(bit [11:0] address, output access_t result);
    register_job_t job;
    job.write = 1'b0;
    job.check = 1'b0;
    job.exact = 1'b0;
    job.address = address;
    job.data = '0;
    job.strobe = '0;
    register_job(job, result);
  endtask

  task automatic check_register(bit [11:0] address);
    register_job_t job;
    access_t       result;
    job.write = 1'b0;
    job.check = 1'b1;
    job.exact = 1'b0;
    job.address = address;
    job.data = '0;
    job.strobe = '0;
    register_job(job, result);
  endtask

  // Read a register and compare it exactly
  task automatic expect_register(bit [11:0] address, bit [31:0] expected);
    register_job_t job;
    access_t       result;
    job.write = 1'b0;
    job.check = 1'b1;
    job.exact = 1'b1;
    job.address = address;
    job.data = expected;
    job.strobe = '0;
    register_job(job, result);
  endtask

  // Write a register and keep the model in step
  task automatic serve_write(register_job_t job, output access_t result);
    bit [11:0] address = job.address;
    bit [31:0] data = job.data;
    bit [3:0]  strobe = job.strobe;
    bit        aligned = address[1:0] == 2'b00;
    bit [1:0]  expected = aligned ? RESPONSE_OKAY : RESPONSE_SLVERR;
    int        counter = counter_number(address);
    if (aligned && address == REGISTER_CONTROL)
      enable_settle_cycle = NEVER;
    u_axi.write(address, data, strobe, result);
    if (result.dropped) begin
      $display("register write %03h dropped by the AXI reset at cycle %0d", address, cycle);
      return;
    end
    if (result.response !== expected)
      bench_fail($sformatf("write %03h answered %0d at cycle %0d, expected %0d", address, result.response,
                           result.response_cycle, expected));
    if (aligned && result.response == RESPONSE_OKAY) begin
      case (address)
        REGISTER_CONTROL: begin
          if (strobe[0])
            enable_expected = data[0];
        end
        REGISTER_SCRATCH: begin
          for (int i = 0; i < 4; i++)
            if (strobe[i])
              scratch_expected[8 * i +: 8] = data[8 * i +: 8];
        end
        REGISTER_ERROR: begin
          if (strobe != '0) begin
            // Keep the bits that meshlets still in the block may set again
            error_certain &= ~data[3:0];
            error_possible &= ~data[3:0];
            foreach (resident[i])
              error_possible |= resident[i].prediction.errors;
            for (int b = 0; b < 4; b++)
              if (data[b])
                error_clear_cycle[b] = result.response_cycle;
          end
        end
        default: begin
          if (counter >= 0 && strobe != '0) begin
            clear_early[counter] = result.accept_cycle;
            clear_late[counter] = result.response_cycle;
          end
        end
      endcase
    end
    if (address == REGISTER_CONTROL)
      enable_settle_cycle = result.response_cycle + 4;
  endtask

  // Read a register and check it against the model
  task automatic serve_read(register_job_t job, output access_t result);
    bit [11:0] address = job.address;
    bit [3:0]  certain = error_certain;
    bit        aligned = address[1:0] == 2'b00;
    int        counter = counter_number(address);
    string     name = $sformatf("register %03h", address);

    u_axi.read(address, result);
    if (result.dropped || !job.check)
      return;
    if (job.exact) begin
      if (result.response !== RESPONSE_OKAY || result.data !== job.data)
        bench_fail($sformatf("%s reads %08h (response %0d) at cycle %0d, expected %08h", name,
                             result.data, result.response, result.response_cycle, job.data));
      return;
    end
    if (!aligned) begin
      if (result.response !== RESPONSE_SLVERR)
        bench_fail($sformatf("%s: unaligned read answered %0d at cycle %0d", name, result.response, result.response_cycle));
      return;
    end
    if (result.response !== RESPONSE_OKAY) begin
      bench_fail($sformatf("%s: read answered %0d at cycle %0d", name, result.response, result.response_cycle));
      return;
    end

    case (address)
      REGISTER_ID: begin
        if (result.data !== ID_VALUE)
          bench_fail($sformatf("ID reads %08h", result.data));
      end
      REGISTER_CONTROL: begin
        if (result.data !== {31'b0, enable_expected})
          bench_fail($sformatf("CONTROL reads %08h at cycle %0d, expected %08h", result.data, result.response_cycle,
                               {31'b0, enable_expected}));
      end
      REGISTER_SCRATCH: begin
        if (result.data !== scratch_expected && !(scratch_uncertain && result.data === scratch_alternate))
          bench_fail($sformatf("SCRATCH reads %08h at cycle %0d, expected %08h", result.data, result.response_cycle,
                               scratch_expected));
      end
      REGISTER_ERROR: begin
        bit [3:0] possible = error_possible;
        if (result.data[31:4] !== '0 || (result.data[3:0] & certain) !== certain || (result.data[3:0] & ~possible) !== '0)
          bench_fail($sformatf("ERROR reads %08h at cycle %0d, expected bits %04b and at most %04b",
                               result.data, result.response_cycle, certain, possible));
      end
      REGISTER_STATUS: begin
        bit match = 1'b0;
        bit [31:0] last_expected = '0;
        wait_until_cycle(result.response_cycle + 12);
        // Accept a credit counted at the edge that samples it or one edge later
        for (int k = result.accept_cycle - 1; k <= result.response_cycle; k++) begin
          int occupied = occupancy_after[history_index(k)];
          int credits = credits_after[history_index(k)];
          bit [31:0] expected = {12'b0, 4'(credits), 4'b0, 4'(occupied), 7'b0, occupied == 0};
          last_expected = expected;
          if (result.data === expected)
            match = 1'b1;
          if (credit_sampled[history_index(k)] && result.data === {12'b0, 4'(credits + 1), 4'b0, 4'(occupied), 7'b0, occupied == 0})
            match = 1'b1;
        end
        if (!match)
          bench_fail($sformatf("STATUS reads %08h between cycles %0d and %0d, expected %08h",
                               result.data, result.accept_cycle, result.response_cycle, last_expected));
      end
      default: begin
        if (counter >= 0) begin
          int low;
          int high;
          wait_until_cycle(result.response_cycle + 12);
          low = counter_cumulative(counter, result.accept_cycle - 1) - counter_cumulative(counter, clear_late[counter] + 1);
          high = counter_cumulative(counter, result.response_cycle + 1) - counter_cumulative(counter, clear_early[counter] - 1);
          if (counter == 3 || low < 0)
            low = 0;
          if (int'(result.data) < low || int'(result.data) > high)
            bench_fail($sformatf("%s reads %0d between cycles %0d and %0d, expected %0d to %0d", name,
                                 result.data, result.accept_cycle, result.response_cycle, low, high));
        end else if (result.data !== '0) begin
          bench_fail($sformatf("unmapped %s reads %08h", name, result.data));
        end
      end
    endcase
  endtask

  initial begin
    register_job_t job;
    access_t       result;
    forever begin
      while (register_jobs.size() == 0)
        @(posedge clk);
      job = register_jobs.pop_front();
      if (job.write)
        serve_write(job, result);
      else
        serve_read(job, result);
      register_results[register_jobs_done + 1] = result;
      register_jobs_done++;
    end
  end

  task automatic check_all_registers();
    check_register(REGISTER_ID);
    check_register(REGISTER_CONTROL);
    check_register(REGISTER_STATUS);
    check_register(REGISTER_ERROR);
    check_register(REGISTER_MESHLETS);
    check_register(REGISTER_TRIANGLES);
    check_register(REGISTER_BEATS);
    check_register(REGISTER_CREDIT_WAIT);
    check_register(REGISTER_SCRATCH);
  endtask

  task automatic check_reset_values();
    expect_register(REGISTER_ID, ID_VALUE);
    expect_register(REGISTER_CONTROL, 32'h0000_0001);
    expect_register(REGISTER_STATUS, 32'h000C_0001);
    expect_register(REGISTER_ERROR, 32'h0);
    expect_register(REGISTER_MESHLETS, 32'h0);
    expect_register(REGISTER_TRIANGLES, 32'h0);
    expect_register(REGISTER_BEATS, 32'h0);
    expect_register(REGISTER_CREDIT_WAIT, 32'h0);
    expect_register(REGISTER_SCRATCH, 32'h0);
  endtask

  // Clear the counters and check they stay at zero with no traffic
  task automatic clear_counters();
    access_t result;
    register_write(REGISTER_MESHLETS, 32'hFFFF_FFFF, 4'b0001, result);
    register_write(REGISTER_TRIANGLES, 32'h0, 4'b1000, result);
    register_write(REGISTER_BEATS, 32'h1234_5678, 4'b0100, result);
    register_write(REGISTER_CREDIT_WAIT, 32'h0, 4'b1111, result);
  endtask

  // ------------------------------------------------------------------
  // Resets

  // Drive resets on falling edges, like every other bench input
  task automatic core_reset(int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
    wait_reset_release();
  endtask

  task automatic wait_reset_release();
    @(posedge clk);
    while (reset_release_cycle < 0 || cycle < reset_release_cycle + 6)
      @(posedge clk);
  endtask

  task automatic axi_reset(int low_cycles);
    @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b0;
    repeat (low_cycles) @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b1;
    repeat (4) @(posedge axi_clk);
  endtask

  // ------------------------------------------------------------------
  // Tests

  // Throughput on strip meshlets
  task automatic test_workload();
    real figure;
    int  clocks;
    u_l2.latency = 100;
    u_setup.consume_percent = 100;
    for (int i = 0; i < 64; i++)
      void'(send(strip_meshlet()));
    wait_quiet();
    clocks = last_beat_cycle - first_beat_cycle + 1;
    figure = real'(triangles_seen) / (real'(LANES) * real'(clocks));
    $display("workload: %0d triangles in %0d beats over %0d clocks", triangles_seen, beats_seen, clocks);
    $display("FIGURE cycles %0d", clocks);
    $display("FIGURE triangles_per_lane_clock %0.3f", figure);
    if (triangles_seen != 64 * 210)
      bench_fail($sformatf("workload sent %0d triangles, expected %0d", triangles_seen, 64 * 210));
    if (figure < 0.75)
      bench_fail($sformatf("triangles per lane and clock %0.3f is below 0.75", figure));

    // Crossings and meshlet changes cost no clock, so no clock goes without a beat
    if (clocks != beats_seen)
      bench_fail($sformatf("%0d clocks without a beat between the first beat and the last", clocks - beats_seen));
  endtask

  // Gather latency per bank with the block idle
  task automatic test_gather_latency();
    int worst [BANKS];
    int seen [BANKS];
    int requests = 0;
    int high = -1000;
    int low = 1000;
    rsp_ready_always = 1'b1;
    u_l2.hold = 1'b1;
    u_l2.latency = 0;
    u_l2.random_order = 1'b1;
    foreach (worst[i]) begin
      worst[i] = -1000;
      seen[i] = 0;
    end

    for (int i = 0; i < 16; i++) begin
      meshlet_stimulus stimulus = new();
      meshlet_record   record;
      int              vertex [3];
      int              vertex_last = 0;
      int              latency;
      for (int j = 0; j < 3; j++) begin
        vertex[j] = (i + 5 * j) % BANKS + BANKS * source.range(0, 15);
        if (vertex[j] > vertex_last)
          vertex_last = vertex[j];
      end
      if (source.percent(50))
        vertex_last = source.range(vertex_last, 255);
      stimulus.restart(vertex[0], vertex[1], vertex[2]);
      place(stimulus, vertex_last, 3);
      record = send(stimulus);
      requests += record.prediction.requests.size();

      // Return the lines in a shuffled order once all are requested
      while (u_l2.requests_taken < requests)
        @(posedge clk);
      wait_cycles(source.range(1, 6));
      u_l2.return_gap_percent = source.range(0, 60);
      u_l2.hold = 1'b0;
      while (record.last_beat_cycle < 0)
        @(posedge clk);
      u_l2.hold = 1'b1;
      wait_quiet();

      latency = (record.first_beat_cycle - 1) - record.last_line_cycle - 9;
      $display("meshlet %0d: vertices %0d %0d %0d, %0d lines, last line at %0d, first beat loaded at %0d, gather latency %0d",
               i, vertex[0], vertex[1], vertex[2], record.prediction.requests.size(), record.last_line_cycle,
               record.first_beat_cycle - 1, latency);
      if (latency + 9 != 15)
        bench_fail($sformatf("meshlet %0d: first beat %0d clocks after its last line, expected 15", i, latency + 9));
      for (int j = 0; j < record.prediction.beats[0].position_count; j++) begin
        int bank = record.prediction.beats[0].position_index[j] % BANKS;
        seen[bank]++;
        if (latency > worst[bank])
          worst[bank] = latency;
      end
    end

    foreach (worst[bank]) begin
      if (seen[bank] < 2)
        bench_fail($sformatf("bank %0d read by %0d meshlets only", bank, seen[bank]));
      if (worst[bank] > high)
        high = worst[bank];
      if (worst[bank] < low)
        low = worst[bank];
    end
    $display("FIGURE gather_latency_cycles %0d", high);
    $display("FIGURE gather_latency_spread_cycles %0d", high - low);
    if (high > 6)
      bench_fail($sformatf("gather latency %0d is above 6", high));
    if (high != low)
      bench_fail($sformatf("gather latency differs between banks by %0d", high - low));
    rsp_ready_always = 1'b0;
  endtask

  // Start a core reset so that its first low sample meets an AXI access
  access_t caught_access;

  task automatic core_reset_with_access(bit write, bit [11:0] address, bit [31:0] data, int low_cycles,
                                        output access_t result);
    bit caught_done = 1'b0;
    bit held_done = 1'b0;
    while (u_axi.outstanding)
      @(posedge clk);
    fork
      begin
        if (write)
          u_axi.write(address, data, 4'hF, caught_access);
        else
          u_axi.read(address, caught_access);
        caught_done = 1'b1;
      end
    join_none
    // Lower rst_n just before the rising edge at which the slave takes the access
    forever begin
      @(negedge clk);
      if (axi_clk == 1'b0 && (write ? (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready)
                                    : (s_axi_arvalid && s_axi_arready)))
        break;
    end
    rst_n = 1'b0;
    while (!caught_done)
      @(posedge clk);
    result = caught_access;
    if (result.accept_cycle != reset_first_cycle)
      bench_fail($sformatf("access taken at cycle %0d, not at the first reset sample %0d", result.accept_cycle,
                           reset_first_cycle));
    if (result.response !== RESPONSE_SLVERR)
      bench_fail($sformatf("access caught by the core reset answered %0d, expected SLVERR", result.response));
    $display("core reset at cycle %0d caught a %s, answered %0d at cycle %0d", reset_first_cycle,
             write ? "write" : "read", result.response, result.response_cycle);

    // Offer a read while the core is in reset
    fork
      begin
        access_t held;
        u_axi.read(REGISTER_ID, held);
        if (held.response !== RESPONSE_OKAY || held.data !== ID_VALUE)
          bench_fail($sformatf("ID read across the core reset gave %08h, response %0d", held.data, held.response));
        if (reset_release_cycle < 0 || held.accept_cycle <= reset_release_cycle + 2
            || held.accept_cycle > reset_release_cycle + 8)
          bench_fail($sformatf("read taken at cycle %0d, core reset released at %0d", held.accept_cycle,
                               reset_release_cycle));
        held_done = 1'b1;
      end
    join_none
    while (cycle < reset_first_cycle + low_cycles)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    while (!held_done)
      @(posedge clk);
    while (reset_release_cycle < 0 || cycle < reset_release_cycle + 6)
      @(posedge clk);
  endtask

  // Core reset alone in mid-traffic
  task automatic test_core_reset();
    access_t result;
    int      mark;
    int      expected_beats;
    u_l2.latency = 20;
    u_l2.latency_spread = 10;
    u_setup.consume_percent = 70;

    // Stall the block on credits with descriptors waiting
    register_write(REGISTER_SCRATCH, 32'hA5A5_5A5A, 4'hF, result);
    u_setup.withhold = 1'b1;
    for (int i = 0; i < 3; i++)
      void'(send(random_meshlet(200, 256, 20, 60, 1)));
    for (int i = 0; i < 8; i++)
      void'(send(random_shape()));
    wait_credit_stall();
    check_register(REGISTER_STATUS);

    // Catch a write, then check the offered descriptor and the credits
    core_reset_with_access(1'b1, REGISTER_SCRATCH, 32'h1234_5678, 14, result);
    if (first_accept_cycle != reset_release_cycle + 4)
      bench_fail($sformatf("descriptor taken at cycle %0d after reset release at %0d, expected the fifth edge",
                           first_accept_cycle, reset_release_cycle));
    // Expect a beat for each credit, or every beat left when the meshlets hold fewer
    mark = beat_base;
    expected_beats = beats_seen - mark;
    foreach (offered[i])
      expected_beats += offered[i].prediction.beats.size();
    foreach (resident[i])
      expected_beats += resident[i].prediction.beats.size() - resident[i].beat_index;
    if (expected_beats > TRI_CREDITS)
      expected_beats = TRI_CREDITS;
    while (beats_seen < mark + expected_beats)
      @(posedge clk);
    wait_cycles(80);
    if (beats_seen != mark + expected_beats)
      bench_fail($sformatf("%0d beats after the reset with no credit returned, expected %0d",
                           beats_seen - mark, expected_beats));
    check_register(REGISTER_STATUS);
    check_register(REGISTER_SCRATCH);
    u_setup.withhold = 1'b0;
    wait_quiet();
    check_all_registers();

    // Catch a read with nothing queued, then check every register
    mark = beats_seen;
    for (int i = 0; i < 3; i++)
      void'(send(random_meshlet(60, 100, 20, 60, 0)));
    while (beats_seen < mark + 3)
      @(posedge clk);
    core_reset_with_access(1'b0, REGISTER_BEATS, 32'h0, 12, result);
    check_reset_values();

    // Catch a write of CONTROL during traffic
    for (int i = 0; i < 12; i++)
      void'(send(random_shape()));
    mark = meshlets_seen;
    while (meshlets_seen < mark + 2)
      @(posedge clk);
    wait_cycles(source.range(10, 80));
    u_setup.withhold = 1'b1;
    for (int i = 0; i < 8; i++)
      void'(send(random_meshlet(100, 200, 20, 60, 1)));
    while (occupancy < 8)
      @(posedge clk);
    core_reset_with_access(1'b1, REGISTER_CONTROL, 32'h0, 16, result);
    u_setup.withhold = 1'b0;
    if (first_accept_cycle != reset_release_cycle + 4)
      bench_fail($sformatf("descriptor taken at cycle %0d after reset release at %0d, expected the fifth edge",
                           first_accept_cycle, reset_release_cycle));
    check_register(REGISTER_CONTROL);
    wait_quiet();
    check_all_registers();
    for (int i = 0; i < 6; i++)
      void'(send(random_shape()));
  endtask

  // Start an AXI reset that meets an access in flight
  access_t dropped_access;

  task automatic axi_reset_with_access(bit write, bit [11:0] address, bit [31:0] data, int low_cycles);
    int accepts = u_axi.write_accepts + u_axi.read_accepts;
    bit done = 1'b0;
    fork
      begin
        if (write)
          u_axi.write(address, data, 4'hF, dropped_access);
        else
          u_axi.read(address, dropped_access);
        done = 1'b1;
      end
    join_none
    while (u_axi.write_accepts + u_axi.read_accepts == accepts)
      @(posedge clk);
    @(negedge clk);
    axi_rst_n = 1'b0;
    repeat (low_cycles) @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b1;
    while (!done)
      @(posedge clk);
    if (!dropped_access.dropped)
      bench_fail($sformatf("access in flight at the AXI reset was answered at cycle %0d", dropped_access.response_cycle));
    repeat (4) @(posedge axi_clk);
  endtask

  // AXI reset alone in mid-traffic
  task automatic test_axi_reset();
    access_t result;
    int      release_cycle;
    u_l2.latency = 30;
    u_l2.latency_spread = 40;
    u_l2.random_order = 1'b1;
    u_setup.consume_percent = 60;
    u_setup.credit_delay_max = 6;
    for (int i = 0; i < 24; i++)
      void'(send(random_shape()));
    while (beats_seen < 20)
      @(posedge clk);

    // Drop a SCRATCH write, which may or may not have reached the core
    register_write(REGISTER_SCRATCH, 32'h1111_1111, 4'hF, result);
    axi_reset_with_access(1'b1, REGISTER_SCRATCH, 32'h2222_2222, 4);
    scratch_uncertain = 1'b1;
    scratch_alternate = 32'h2222_2222;
    begin
      access_t read_back;
      register_read(REGISTER_SCRATCH, read_back);
      if (read_back.data !== 32'h1111_1111 && read_back.data !== 32'h2222_2222)
        bench_fail($sformatf("SCRATCH reads %08h after a dropped write", read_back.data));
      scratch_expected = read_back.data;
      scratch_uncertain = 1'b0;
    end
    check_all_registers();

    // Drop a read, then a counter clear that may have reached the core
    axi_reset_with_access(1'b0, REGISTER_STATUS, 32'h0, 5);
    check_register(REGISTER_BEATS);
    begin
      int early = cycle;
      axi_reset_with_access(1'b1, REGISTER_TRIANGLES, 32'h0, 6);
      clear_late[1] = cycle;
      if (early < clear_early[1])
        clear_early[1] = early;
    end
    check_all_registers();

    // Offer a read through a reset and check when it is taken
    @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b0;
    repeat (3) @(posedge axi_clk);
    fork
      begin
        access_t held;
        u_axi.read(REGISTER_ID, held);
        if (held.accept_cycle != release_cycle + 8)
          bench_fail($sformatf("read taken at cycle %0d, AXI reset released at %0d, expected the fifth edge",
                               held.accept_cycle, release_cycle));
        if (held.data !== ID_VALUE)
          bench_fail($sformatf("ID reads %08h after the AXI reset", held.data));
      end
    join_none
    repeat (3) @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b1;
    @(posedge axi_clk);
    release_cycle = cycle;
    repeat (8) @(posedge axi_clk);

    // Check the write channel the same way
    @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b0;
    repeat (4) @(posedge axi_clk);
    fork
      begin
        access_t held;
        u_axi.write(REGISTER_SCRATCH, 32'h3333_3333, 4'h3, held);
        if (held.accept_cycle != release_cycle + 8)
          bench_fail($sformatf("write taken at cycle %0d, AXI reset released at %0d, expected the fifth edge",
                               held.accept_cycle, release_cycle));
      end
    join_none
    repeat (2) @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b1;
    @(posedge axi_clk);
    release_cycle = cycle;
    repeat (8) @(posedge axi_clk);
    scratch_expected[15:0] = 16'h3333;
    check_all_registers();
  endtask

  // Resets with each part of the block busy
  task automatic test_idle_reset();
    access_t result;

    // Nothing in flight
    core_reset(5);
    check_reset_values();
    for (int i = 0; i < 3; i++)
      void'(send(random_shape()));
    wait_quiet();

    // Fetch busy, no lines returned
    u_l2.hold = 1'b1;
    u_l2.request_ready_percent = 40;
    begin
      int taken = u_l2.requests_taken;
      for (int i = 0; i < 3; i++)
        void'(send(random_meshlet(40, 250, 20, 60, 0)));
      while (u_l2.requests_taken < taken + 8)
        @(posedge clk);
    end
    core_reset(4);
    check_reset_values();
    u_l2.hold = 1'b0;
    u_l2.request_ready_percent = 100;
    for (int i = 0; i < 3; i++)
      void'(send(random_shape()));
    wait_quiet();

    // Fill busy, lines returning
    u_l2.latency = 2;
    u_l2.return_gap_percent = 30;
    begin
      int taken = u_l2.lines_returned;
      for (int i = 0; i < 2; i++)
        void'(send(random_meshlet(30, 256, 20, 60, 1)));
      while (u_l2.lines_returned < taken + 10)
        @(posedge clk);
    end
    core_reset(6);
    check_reset_values();
    u_l2.return_gap_percent = 0;
    wait_quiet();

    // Decode busy on a long meshlet
    begin
      meshlet_record record = send(random_meshlet(256, 200, 10, 50, 0));
      while (record.last_line_cycle < 0)
        @(posedge clk);
      wait_cycles(source.range(3, 12));
    end
    core_reset(4);
    check_reset_values();
    wait_quiet();

    // Issue waiting for credits, gather and output busy
    for (int pass = 0; pass < 3; pass++) begin
      int beats_before = beats_seen;
      u_setup.withhold = (pass == 0);
      void'(send(random_meshlet(120, 150, 20, 60, 2)));
      while (beats_seen < beats_before + 4 + 4 * pass)
        @(posedge clk);
      wait_cycles(pass);
      core_reset(4);
      u_setup.withhold = 1'b0;
      check_reset_values();
    end

    // Normal traffic afterwards
    u_l2.latency = 15;
    for (int i = 0; i < 8; i++)
      void'(send(random_shape()));
    wait_quiet();
    check_all_registers();
  endtask

  // Bank conflicts in the issue stage
  task automatic test_conflicts();
    meshlet_stimulus stimulus;
    u_l2.latency = 10;

    // Restart in lane 0 with three new vertices in one bank
    stimulus = new();
    stimulus.restart(0, 16, 32);
    stimulus.step(1, 48);
    stimulus.step(2, 1);
    stimulus.step(1, 17);
    stimulus.step(2, 2);
    stimulus.step(3, 64);
    stimulus.step(1, 3);
    stimulus.step(2, 80);
    stimulus.step(1, 96);
    place(stimulus, 100, stimulus.stream.size());
    void'(send(stimulus));

    // Restart in the last lane
    stimulus = new();
    stimulus.restart(0, 1, 2);
    for (int t = 1; t < LANES - 1; t++)
      stimulus.step(1 + t % 3, 2 + t);
    stimulus.restart(40, 56, 72);
    stimulus.step(1, 88);
    stimulus.step(2, 9);
    stimulus.restart(104, 120, 136);
    place(stimulus, 140, stimulus.stream.size());
    void'(send(stimulus));

    // Conflicts across lanes
    stimulus = new();
    stimulus.restart(5, 6, 7);
    stimulus.step(1, 8);
    stimulus.step(2, 21);
    stimulus.step(1, 9);
    stimulus.step(2, 10);
    stimulus.step(1, 37);
    stimulus.step(2, 53);
    stimulus.step(1, 11);
    stimulus.step(1, 69);
    stimulus.step(2, 85);
    stimulus.step(3, 101);
    place(stimulus, 120, stimulus.stream.size());
    void'(send(stimulus));

    // Restart (0, 16, 1) and a triangle that adds vertex 2
    stimulus = new();
    stimulus.restart(0, 16, 1);
    stimulus.step(1, 2);
    stimulus.step(2, 3);
    place(stimulus, 16, stimulus.stream.size());
    void'(send(stimulus));

    // A group of restarts, every vertex new
    stimulus = new();
    for (int t = 0; t < LANES; t++)
      stimulus.restart(3 * t, 3 * t + 1, 3 * t + 2);
    for (int t = 0; t < LANES; t++)
      stimulus.restart(16 * (t % 3) + t, 16 * ((t + 1) % 3) + 64 + t, 128 + t);
    place(stimulus, 140, stimulus.stream.size());
    void'(send(stimulus));
    wait_quiet();

    // Heavy conflicts from bank-ordered vertices
    u_setup.consume_percent = 80;
    for (int i = 0; i < 20; i++)
      void'(send(random_within(8, 120, 16, 256, 10, 50, 80, 80, 2, 2)));
    for (int i = 0; i < 6; i++)
      void'(send(random_within(30, 90, 256, 256, 100, 100, 90, 90, 1, 1)));
  endtask

  // Check that CREDIT_WAIT counts every clock of a stall
  task automatic check_credit_wait_stall();
    access_t first;
    access_t second;
    int      saved = u_axi.response_delay_max;
    u_axi.response_delay_max = 0;
    register_read(REGISTER_CREDIT_WAIT, first);
    repeat (source.range(5, 30)) @(posedge axi_clk);
    register_read(REGISTER_CREDIT_WAIT, second);
    u_axi.response_delay_max = saved;
    if (second.data - first.data != 32'(second.accept_cycle - first.accept_cycle))
      bench_fail($sformatf("CREDIT_WAIT rose by %0d over %0d stalled clocks", second.data - first.data,
                           second.accept_cycle - first.accept_cycle));
  endtask

  function automatic bit credit_stalled();
    if (u_setup.held != TRI_CREDITS || resident.size() == 0)
      return 1'b0;
    if (resident[0].last_line_cycle < 0)
      return 1'b0;
    return cycle > resident[0].last_line_cycle + 60 && credits_after[history_index(cycle - 8)] == 0;
  endfunction

  // Wait until the block holds a ready beat with no credit
  task automatic wait_credit_stall();
    int waited = 0;
    while (!credit_stalled() && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 4000)
      bench_fail($sformatf("block never stalled on credits (cycle %0d)", cycle));
  endtask

  // Credit starvation, late credits and idle gaps
  task automatic test_credits();
    u_l2.latency = 12;
    u_l2.latency_spread = 8;

    // Starve the block, then return credits late
    u_setup.withhold = 1'b1;
    for (int i = 0; i < 6; i++)
      void'(send(random_within(60, 200, 100, 256, 10, 10, 60, 60, 1, 1)));
    wait_credit_stall();
    check_register(REGISTER_STATUS);
    check_credit_wait_stall();
    check_register(REGISTER_CREDIT_WAIT);
    u_setup.credit_delay_min = 10;
    u_setup.credit_delay_max = 40;
    u_setup.withhold = 1'b0;
    wait_quiet();
    check_all_registers();

    // Trickle credits with idle gaps between descriptors
    u_setup.credit_delay_min = 0;
    u_setup.credit_delay_max = 3;
    u_setup.consume_percent = 8;
    u_descriptors.gap_percent = 90;
    for (int i = 0; i < 8; i++)
      void'(send(random_shape()));
    wait_cycles(800);
    check_register(REGISTER_STATUS);
    check_register(REGISTER_CREDIT_WAIT);
    u_setup.consume_percent = 50;
    wait_quiet();
    clear_counters();
    check_all_registers();

    // Bursts of credits after stalls
    u_descriptors.gap_percent = 30;
    u_setup.consume_percent = 100;
    u_setup.credit_delay_max = 0;
    for (int i = 0; i < 10; i++)
      void'(send(random_shape()));
    for (int burst = 0; burst < 6; burst++) begin
      u_setup.withhold = 1'b1;
      wait_cycles(source.range(20, 120));
      check_register(REGISTER_STATUS);
      u_setup.withhold = 1'b0;
      wait_cycles(source.range(5, 40));
    end
    u_setup.withhold = 1'b0;
  endtask

  // Every code and a restart in every lane
  task automatic test_codes();
    meshlet_stimulus stimulus;
    u_l2.latency = 8;
    u_setup.consume_percent = 90;

    // Restart in each lane, with every code around it
    for (int lane = 0; lane < LANES; lane++) begin
      stimulus = new();
      stimulus.restart(0, 1, 2);
      for (int t = 1; t < 24; t++) begin
        if (t % LANES == lane)
          stimulus.restart(3 * t % 200, (3 * t + 1) % 200, (3 * t + 2) % 200);
        else
          stimulus.step(1 + (t + lane) % 3, (7 * t + lane) % 200);
      end
      place(stimulus, 199, stimulus.stream.size());
      void'(send(stimulus));
    end

    // Long runs of each code and negative deltas
    for (int code = 1; code <= 3; code++) begin
      stimulus = new();
      stimulus.restart(200, 100, 50);
      for (int t = 1; t < 40; t++)
        stimulus.step(code, (250 - 3 * t) % 256);
      place(stimulus, 255, stimulus.stream.size());
      void'(send(stimulus));
    end

    // Smallest meshlets
    stimulus = new();
    stimulus.restart(0, 0, 0);
    place(stimulus, 0, 3);
    void'(send(stimulus));
    stimulus = new();
    stimulus.restart(1, 0, 1);
    stimulus.step(2, 0);
    place(stimulus, 1, 4);
    void'(send(stimulus));

    // Largest meshlets, one of them restarts only
    void'(send(random_meshlet(256, 256, 100, 90, 0)));
    void'(send(random_meshlet(256, 256, 5, 70, 1)));
    void'(send(random_meshlet(256, 256, 30, 50, 2)));
    for (int i = 0; i < 30; i++)
      void'(send(random_within(1, 256, 1, 256, 0, 100, 0, 100, 0, 2)));
  endtask

  // A slot freed and refilled while credits are withheld
  task automatic test_slot_reuse();
    meshlet_stimulus stimulus;
    u_l2.latency = 6;
    u_setup.withhold = 1'b1;

    // First meshlet needs more beats than there are credits
    stimulus = new();
    for (int t = 0; t < 14 * LANES; t++)
      if (t % 2 == 0)
        stimulus.restart((3 * t) % 256, (3 * t + 1) % 256, (3 * t + 2) % 256);
      else
        stimulus.step(1, (3 * t + 120) % 256);
    place(stimulus, 255, stimulus.stream.size());
    void'(send(stimulus));
    for (int i = 0; i < 9; i++)
      void'(send(random_within(4, 40, 30, 256, 30, 30, 80, 80, 1, 1)));
    wait_credit_stall();
    check_register(REGISTER_STATUS);
    wait_cycles(300);
    check_credit_wait_stall();
    check_register(REGISTER_STATUS);

    // Trickle credits so that slots free and refill one at a time
    u_setup.withhold = 1'b0;
    u_setup.consume_percent = 5;
    for (int i = 0; i < 6; i++)
      void'(send(random_within(4, 24, 30, 256, 30, 30, 80, 80, 0, 0)));
    while (offered.size() > 0)
      @(posedge clk);
    check_register(REGISTER_STATUS);

    // Hold the last group of a meshlet in issue for 300 clocks
    u_setup.consume_percent = 100;
    wait_quiet();
    stimulus = new();
    stimulus.restart(0, 1, 2);
    for (int t = 1; t < 12 * LANES; t++)
      stimulus.step(1 + t % 2, t + 2);
    place(stimulus, 255, stimulus.stream.size());
    u_setup.withhold = 1'b1;
    begin
      meshlet_record record = send(stimulus);
      if (record.prediction.beats.size() != TRI_CREDITS + 1)
        bench_fail($sformatf("held meshlet has %0d beats, built for %0d", record.prediction.beats.size(), TRI_CREDITS + 1));
    end
    for (int i = 0; i < 8; i++)
      void'(send(random_within(4, 30, 256, 256, 40, 40, 80, 80, 1, 1)));
    wait_credit_stall();
    wait_cycles(300);
    check_register(REGISTER_STATUS);
    check_credit_wait_stall();
    u_setup.withhold = 1'b0;
    u_setup.consume_percent = 30;
  endtask

  // Poll registers in the background
  bit polling = 1'b0;
  bit polling_writes = 1'b0;

  task automatic poll_registers();
    bit [11:0] choices [7] = '{REGISTER_STATUS, REGISTER_BEATS, REGISTER_TRIANGLES, REGISTER_MESHLETS,
                               REGISTER_CREDIT_WAIT, REGISTER_ERROR, REGISTER_SCRATCH};
    access_t   result;
    while (polling) begin
      bit [11:0] address = choices[source.range(0, 6)];
      if (polling_writes && source.percent(25))
        register_write(address, source.next(), 4'(source.range(0, 15)), result);
      else
        check_register(address);
      repeat (source.range(0, 20)) @(posedge axi_clk);
    end
  endtask

  // Out-of-order returns with random latency
  task automatic test_random();
    u_l2.latency = 3;
    u_l2.latency_spread = 150;
    u_l2.random_order = 1'b1;
    u_l2.return_gap_percent = 20;
    u_l2.request_ready_percent = 70;
    u_setup.consume_percent = 60;
    u_setup.credit_delay_max = 5;
    u_descriptors.gap_percent = 40;
    u_axi.response_delay_max = 3;
    polling = 1'b1;
    polling_writes = 1'b1;
    fork
      poll_registers();
    join_none
    for (int i = 0; i < 120; i++) begin
      void'(send(random_shape()));
      if (i % 8 == 7) begin
        u_l2.latency_spread = source.range(0, 200);
        u_setup.consume_percent = source.range(20, 100);
        u_l2.request_ready_percent = source.range(30, 100);
      end
    end
    while (offered.size() > 0)
      @(posedge clk);
    polling = 1'b0;
    polling_writes = 1'b0;
    wait_quiet();
    u_axi.response_delay_max = 0;
  endtask

  // Send one malformed meshlet alone and check ERROR
  task automatic malformed_case(meshlet_stimulus stimulus, bit [3:0] expected);
    meshlet_record record;
    access_t       result;
    record = send(stimulus);
    if (record.prediction.errors != expected)
      bench_fail($sformatf("model gives errors %04b for a case built for %04b", record.prediction.errors, expected));
    wait_quiet();
    expect_register(REGISTER_ERROR, {28'b0, expected});
    register_write(REGISTER_ERROR, 32'h0, 4'hF, result);
    expect_register(REGISTER_ERROR, {28'b0, expected});
    register_write(REGISTER_ERROR, {28'b0, expected}, 4'h0, result);
    expect_register(REGISTER_ERROR, {28'b0, expected});
    register_write(REGISTER_ERROR, {28'b0, expected}, 4'b0001, result);
    expect_register(REGISTER_ERROR, 32'h0);
  endtask

  // Malformed streams and descriptors
  task automatic test_malformed();
    meshlet_stimulus stimulus;
    access_t         result;
    u_l2.latency = 10;

    // Reserved descriptor bits
    stimulus = random_meshlet(20, 40, 20, 60, 0);
    stimulus.descriptor.reserved = 18'h20001;
    malformed_case(stimulus, 4'b0001);

    // First code not a restart
    for (int code = 1; code <= 3; code++) begin
      stimulus = random_within(1, 30, 60, 60, 20, 20, 60, 60, 1, 1);
      stimulus.connectivity[0][1:0] = 2'(code);
      malformed_case(stimulus, 4'b0010);
    end

    // Index at or beyond the vertex count, in a restart and in a delta
    stimulus = new();
    stimulus.restart(0, 1, 2);
    stimulus.step(1, 3);
    stimulus.restart(4, 9, 5);
    stimulus.step(2, 6);
    stimulus.step(1, 2);
    place(stimulus, 6, stimulus.stream.size());
    malformed_case(stimulus, 4'b0100);
    stimulus = new();
    stimulus.restart(0, 1, 2);
    stimulus.step(1, 200);
    stimulus.step(2, 3);
    stimulus.step(1, 255);
    place(stimulus, 7, stimulus.stream.size());
    malformed_case(stimulus, 4'b0100);

    // Byte stream too short, the missing bytes read as zero
    stimulus = random_meshlet(70, 150, 30, 60, 0);
    stimulus.descriptor.byte_length = 10'(stimulus.stream.size() - 37);
    malformed_case(stimulus, 4'b1000);
    stimulus = random_meshlet(8, 10, 30, 60, 0);
    stimulus.descriptor.byte_length = 10'd0;
    malformed_case(stimulus, 4'b1000);

    // Byte stream too long, up to 17 lines
    stimulus = random_meshlet(40, 100, 20, 60, 0);
    stimulus.descriptor.byte_length = 10'(stimulus.stream.size() + 1);
    malformed_case(stimulus, 4'b1000);
    stimulus = random_meshlet(90, 200, 30, 60, 1);
    stimulus.descriptor.byte_length = 10'd1023;
    malformed_case(stimulus, 4'b1000);

    // Every case at once, then partial clears
    stimulus = new();
    stimulus.restart(1, 2, 3);
    stimulus.step(1, 30);
    stimulus.step(2, 4);
    place(stimulus, 9, stimulus.stream.size());
    stimulus.connectivity[0][1:0] = 2'd3;
    stimulus.descriptor.byte_length = 10'd9;
    stimulus.descriptor.reserved = 18'h3FFFF;
    void'(send(stimulus));
    wait_quiet();
    expect_register(REGISTER_ERROR, 32'hF);
    register_write(REGISTER_ERROR, 32'hFFFF_FFFA, 4'b0001, result);
    expect_register(REGISTER_ERROR, 32'h5);
    register_write(REGISTER_ERROR, 32'h4, 4'b1111, result);
    expect_register(REGISTER_ERROR, 32'h1);
    register_write(REGISTER_ERROR, 32'h1, 4'b0001, result);
    expect_register(REGISTER_ERROR, 32'h0);

    // Mixed traffic with errors among good meshlets
    u_setup.consume_percent = 70;
    for (int i = 0; i < 30; i++) begin
      stimulus = random_shape();
      case (source.range(0, 5))
        0: stimulus.descriptor.reserved = 18'(source.next());
        1: stimulus.connectivity[0][1:0] = 2'(source.range(1, 3));
        2: stimulus.descriptor.byte_length = 10'(source.range(0, 1023));
        3: stimulus.descriptor.vertex_last = 8'(source.range(0, int'(stimulus.descriptor.vertex_last)));
        default: ;
      endcase
      void'(send(stimulus));
    end
    polling = 1'b1;
    fork
      poll_registers();
    join_none
    while (offered.size() > 0)
      @(posedge clk);
    polling = 1'b0;
    wait_quiet();
    check_register(REGISTER_ERROR);
  endtask

  // Registers and the AXI4-Lite slave
  access_t pair_write;
  access_t pair_read;

  // Write and read every unmapped address one bit away from a register
  task automatic check_neighbours();
    bit [11:0] registers [9] = '{REGISTER_ID, REGISTER_CONTROL, REGISTER_STATUS, REGISTER_ERROR, REGISTER_MESHLETS,
                                 REGISTER_TRIANGLES, REGISTER_BEATS, REGISTER_CREDIT_WAIT, REGISTER_SCRATCH};
    access_t   held [9];
    access_t   result;
    int        neighbours = 0;

    // Note every register, none of which may read zero here
    foreach (registers[i]) begin
      register_read(registers[i], held[i]);
      if (held[i].data == '0)
        bench_fail($sformatf("register %03h reads zero before its neighbours are written", registers[i]));
    end

    // Write ones to each neighbour, then read it back as zero
    foreach (registers[i]) begin
      for (int bit_number = 2; bit_number < 12; bit_number++) begin
        bit [11:0] neighbour = registers[i] ^ (12'h1 << bit_number);
        if (neighbour <= REGISTER_SCRATCH)
          continue;
        register_write(neighbour, 32'hFFFF_FFFE, 4'hF, result);
        check_register(neighbour);
        neighbours++;
      end
    end

    foreach (registers[i])
      expect_register(registers[i], held[i].data);
    $display("registers: %0d unmapped neighbours written and read by cycle %0d", neighbours, cycle);
  endtask

  // Run accesses to different registers with no idle clock between them
  task automatic chained_accesses(int count);
    bit [11:0] readable [6] = '{REGISTER_ID, REGISTER_CONTROL, REGISTER_STATUS, REGISTER_SCRATCH, 12'h820, 12'h024};
    bit [11:0] writable [3] = '{REGISTER_SCRATCH, REGISTER_CONTROL, 12'h820};
    bit [11:0] previous = 12'hFFF;
    int        last_response = -100;
    int        adjacent = 0;
    int        saved_delay = u_axi.response_delay_max;

    u_axi.response_delay_max = 0;
    u_axi.chained = 1'b1;
    for (int i = 0; i < count; i++) begin
      bit        write = source.percent(50);
      bit [11:0] address;
      bit [31:0] data = source.next();
      bit [3:0]  strobe = 4'(source.range(1, 15));
      bit [31:0] expected = '0;
      access_t   result;

      // Pick a register other than the last one
      do
        address = write ? writable[source.range(0, 2)] : readable[source.range(0, 5)];
      while (address == previous);
      previous = address;

      if (write) begin
        if (address == REGISTER_CONTROL)
          data[0] = 1'b1;
        u_axi.write(address, data, strobe, result);
        if (result.response !== RESPONSE_OKAY)
          bench_fail($sformatf("chained write %03h answered %0d at cycle %0d", address, result.response,
                               result.response_cycle));
        if (address == REGISTER_SCRATCH)
          for (int b = 0; b < 4; b++)
            if (strobe[b])
              scratch_expected[8 * b +: 8] = data[8 * b +: 8];
      end else begin
        case (address)
          REGISTER_ID:      expected = ID_VALUE;
          REGISTER_CONTROL: expected = 32'h0000_0001;
          REGISTER_STATUS:  expected = 32'h000C_0001;
          REGISTER_SCRATCH: expected = scratch_expected;
          default:          expected = '0;
        endcase
        u_axi.read(address, result);
        if (result.response !== RESPONSE_OKAY || result.data !== expected)
          bench_fail($sformatf("chained read %03h gave %08h (response %0d) at cycle %0d, expected %08h", address,
                               result.data, result.response, result.response_cycle, expected));
      end
      if (result.accept_cycle == last_response + 2)
        adjacent++;
      last_response = result.response_cycle;
    end
    u_axi.chained = 1'b0;
    u_axi.response_delay_max = saved_delay;
    $display("registers: %0d chained accesses, %0d taken in the clock after the last response", count, adjacent);
  endtask

  task automatic test_registers();
    access_t         result;
    meshlet_stimulus stimulus;
    bit [11:0]       unmapped [8] = '{12'h024, 12'h028, 12'h03C, 12'h040, 12'h104, 12'h420, 12'h804, 12'hFFC};

    check_reset_values();

    // SCRATCH byte strobes
    register_write(REGISTER_SCRATCH, 32'hDEAD_BEEF, 4'hF, result);
    check_register(REGISTER_SCRATCH);
    for (int i = 0; i < 16; i++) begin
      register_write(REGISTER_SCRATCH, source.next(), 4'(i), result);
      check_register(REGISTER_SCRATCH);
    end

    // Read-only registers ignore writes
    register_write(REGISTER_ID, 32'h0, 4'hF, result);
    register_write(REGISTER_STATUS, 32'hFFFF_FFFF, 4'hF, result);
    expect_register(REGISTER_ID, ID_VALUE);
    expect_register(REGISTER_STATUS, 32'h000C_0001);

    // Unaligned accesses
    for (int offset = 1; offset < 4; offset++) begin
      register_write(REGISTER_SCRATCH + 12'(offset), 32'h0, 4'hF, result);
      register_write(REGISTER_CONTROL + 12'(offset), 32'h0, 4'hF, result);
      check_register(REGISTER_SCRATCH + 12'(offset));
      check_register(REGISTER_ID + 12'(offset));
    end
    check_register(REGISTER_SCRATCH);
    check_register(REGISTER_CONTROL);

    // Unmapped addresses
    foreach (unmapped[i]) begin
      register_write(unmapped[i], 32'h0, 4'hF, result);
      check_register(unmapped[i]);
    end
    check_all_registers();

    // Counters count and clear on any strobe
    u_l2.latency = 5;
    for (int i = 0; i < 6; i++)
      void'(send(random_shape()));
    wait_quiet();
    check_all_registers();
    register_write(REGISTER_BEATS, 32'h0, 4'h0, result);
    register_write(REGISTER_MESHLETS + 12'h1, 32'h0, 4'hF, result);
    check_all_registers();
    register_write(REGISTER_BEATS, 32'h0, 4'b0010, result);
    register_write(REGISTER_MESHLETS, 32'h0, 4'b0100, result);
    check_all_registers();
    register_write(REGISTER_TRIANGLES, 32'h0, 4'b1000, result);
    check_all_registers();

    // Address and data offered apart
    u_axi.data_skew = 2;
    register_write(REGISTER_SCRATCH, 32'h0102_0304, 4'hF, result);
    u_axi.data_skew = -3;
    register_write(REGISTER_SCRATCH, 32'h0506_0708, 4'b1010, result);
    u_axi.data_skew = 0;
    check_register(REGISTER_SCRATCH);

    // Write and read waiting together
    for (int i = 0; i < 3; i++) begin
      bit [31:0] value = source.next();
      fork
        u_axi.write(REGISTER_SCRATCH, value, 4'hF, pair_write);
        u_axi.read(REGISTER_SCRATCH, pair_read);
      join
      scratch_expected = value;
      if (pair_read.data !== value || pair_read.accept_cycle < pair_write.accept_cycle)
        bench_fail($sformatf("read waiting with a write returned %08h, expected %08h", pair_read.data, value));
    end

    // Slow response handshakes
    u_axi.response_delay_max = 4;
    check_all_registers();
    u_axi.response_delay_max = 0;

    // CONTROL.ENABLE stops descriptors
    register_write(REGISTER_CONTROL, 32'h0, 4'b0010, result);
    check_register(REGISTER_CONTROL);
    for (int i = 0; i < 8; i++)
      void'(send(random_shape()));
    wait_cycles(20);
    register_write(REGISTER_CONTROL, 32'h0, 4'b0001, result);
    check_register(REGISTER_CONTROL);
    for (int i = 0; i < 6; i++)
      void'(send(random_shape()));
    wait_cycles(200);
    check_register(REGISTER_STATUS);
    register_write(REGISTER_CONTROL, 32'h1, 4'b0001, result);
    check_register(REGISTER_CONTROL);

    // Status and counters during a stall
    u_setup.withhold = 1'b1;
    for (int i = 0; i < 2; i++)
      void'(send(random_meshlet(200, 256, 20, 60, 1)));
    wait_credit_stall();
    check_all_registers();
    check_credit_wait_stall();
    u_setup.withhold = 1'b0;
    wait_quiet();
    check_all_registers();

    // Set every ERROR bit for the neighbour checks
    stimulus = new();
    stimulus.restart(1, 2, 3);
    stimulus.step(1, 30);
    stimulus.step(2, 4);
    place(stimulus, 9, stimulus.stream.size());
    stimulus.connectivity[0][1:0] = 2'd3;
    stimulus.descriptor.byte_length = 10'd9;
    stimulus.descriptor.reserved = 18'h3FFFF;
    void'(send(stimulus));
    wait_quiet();
    expect_register(REGISTER_ERROR, 32'hF);

    // Unmapped addresses near each register
    register_write(REGISTER_SCRATCH, 32'h5A5A_A5A5, 4'hF, result);
    check_neighbours();

    // Back-to-back accesses with the block idle
    chained_accesses(64);
    check_all_registers();

    register_write(REGISTER_ERROR, 32'hF, 4'hF, result);
    expect_register(REGISTER_ERROR, 32'h0);
    clear_counters();
    check_all_registers();

    // Clears that meet a count or a core reset
    test_counter_clear();
  endtask

  // ------------------------------------------------------------------
  // Counter clears that meet a count

  string     counter_names [4] = '{"MESHLETS", "TRIANGLES", "BEATS", "CREDIT_WAIT"};
  bit [11:0] counter_addresses [4] = '{REGISTER_MESHLETS, REGISTER_TRIANGLES, REGISTER_BEATS, REGISTER_CREDIT_WAIT};
  access_t   sweep_access;

  // Sum what a counter counted at the edges from first to last, from the beats seen at those edges
  function automatic int counted_between(int counter, int first, int last);
    return counter_cumulative(counter, last - 1) - counter_cumulative(counter, first - 2);
  endfunction

  // Keep short meshlets queued, of one to three beats
  task automatic keep_short_meshlets();
    while (offered.size() < 8)
      void'(send(random_within(1, 20, 3, 24, 0, 40, 20, 90, 0, 1)));
  endtask

  // Clear a counter in traffic and read it back exactly
  // The core serves an access at the first clk edge after the axi_clk edge that takes it, so a
  // write taken at edge c clears at edge c + 1, and a read taken at edge r returns the count after edge r.
  task automatic clear_in_traffic(int counter, output int restart, output bit failed);
    access_t   cleared;
    access_t   read;
    int        expected;
    string     clock_kind;

    register_write(counter_addresses[counter], 32'h0, 4'hF, cleared);
    register_read(counter_addresses[counter], read);
    wait_until_cycle(read.accept_cycle + 2);
    if (counter == 3) begin
      restart = 1;
      expected = read.accept_cycle - cleared.accept_cycle;
    end else begin
      restart = counted_between(counter, cleared.accept_cycle + 1, cleared.accept_cycle + 1);
      expected = counted_between(counter, cleared.accept_cycle + 1, read.accept_cycle);
    end
    clock_kind = (restart != 0) ? "a counting clock" : "a clock with no count";
    failed = read.response !== RESPONSE_OKAY || read.data !== 32'(expected);
    if (failed)
      bench_fail($sformatf("%s reads 0x%08h after a clear in %s, expected 0x%08h (write taken at cycle %0d, read at %0d)",
                           counter_names[counter], read.data, clock_kind, expected, cleared.accept_cycle,
                           read.accept_cycle));
  endtask

  // Clear a counter at one offset from the start of a core reset, then expect it at zero
  task automatic clear_into_reset(int counter, int offset);
    bit       done = 1'b0;
    bit [1:0] expected;
    access_t  read;

    while (u_axi.outstanding || register_jobs_done != register_jobs_submitted)
      @(posedge clk);

    // Line up on a falling edge of clk before a rising edge of axi_clk, so that the write is taken
    // at the fourth rising edge of clk from here and rst_n is first sampled low at edge offset
    do
      @(negedge clk);
    while (axi_clk !== 1'b0);
    fork
      begin
        repeat (2) @(negedge clk);
        u_axi.write(counter_addresses[counter], 32'h0, 4'hF, sweep_access);
        done = 1'b1;
      end
    join_none
    repeat (offset) @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    while (!done)
      @(posedge clk);
    wait_reset_release();

    // Expect SLVERR for a write taken while the core reset starts, else OKAY
    expected = (sweep_access.accept_cycle >= reset_first_cycle && sweep_access.accept_cycle <= reset_release_cycle)
               ? RESPONSE_SLVERR : RESPONSE_OKAY;
    $display("counter_clear: %s clear taken at cycle %0d, rst_n first sampled low at %0d, answered %0d",
             counter_names[counter], sweep_access.accept_cycle, reset_first_cycle, sweep_access.response);
    if (sweep_access.response !== expected)
      bench_fail($sformatf("%s clear taken at cycle %0d, rst_n first sampled low at %0d, answered %0d, expected %0d",
                           counter_names[counter], sweep_access.accept_cycle, reset_first_cycle,
                           sweep_access.response, expected));
    foreach (counter_addresses[i]) begin
      register_read(counter_addresses[i], read);
      if (read.response !== RESPONSE_OKAY || read.data !== 32'h0)
        bench_fail($sformatf("%s reads 0x%08h after a clear in the first clock of a core reset, expected 0x00000000",
                             counter_names[i], read.data));
    end
  endtask

  task automatic test_counter_clear();
    bit [7:0] triangle_values;
    int       hits;
    int       restart;
    bit       failed;
    int       mark;

    // Spread the line returns, so that beats do not fall into step with the AXI clock
    u_l2.latency = 5;
    u_l2.latency_spread = 3;
    u_setup.consume_percent = 100;
    u_setup.credit_delay_max = 0;
    u_axi.data_skew = 0;
    u_axi.response_delay_max = 0;

    // Clear MESHLETS, TRIANGLES and BEATS in clocks that count
    for (int counter = 0; counter < 3; counter++) begin
      int attempts = 0;
      hits = 0;
      triangle_values = '0;
      failed = 1'b0;
      while (!failed && attempts < 300
             && (counter == 1 ? triangle_values[7:1] != 7'h7F : hits < 3)) begin
        keep_short_meshlets();
        clear_in_traffic(counter, restart, failed);
        attempts++;
        if (restart != 0) begin
          hits++;
          triangle_values[restart] = 1'b1;
        end
      end
      $display("counter_clear: %s cleared %0d times, %0d in a counting clock (restart values %b)",
               counter_names[counter], attempts, hits, triangle_values[7:1]);
      if (!failed && attempts >= 300)
        bench_fail($sformatf("%s: %0d clears met a count only %0d times (restart values %b)", counter_names[counter],
                             attempts, hits, triangle_values[7:1]));
    end
    wait_quiet();

    // Clear CREDIT_WAIT during a stall, which counts every clock
    u_setup.withhold = 1'b1;
    for (int i = 0; i < 2; i++)
      void'(send(random_meshlet(200, 256, 20, 60, 1)));
    wait_credit_stall();
    failed = 1'b0;
    for (int i = 0; i < 3 && !failed; i++)
      clear_in_traffic(3, restart, failed);
    if (!credit_stalled())
      bench_fail($sformatf("stall ended before the CREDIT_WAIT clears at cycle %0d", cycle));
    u_setup.withhold = 1'b0;
    wait_quiet();

    // Start a core reset at each offset around a counting clear
    for (int counter = 0; counter < 4; counter++) begin
      for (int offset = 0; offset <= 8; offset++) begin
        mark = beats_seen;
        if (counter == 3) begin
          u_setup.withhold = 1'b1;
          void'(send(random_meshlet(200, 256, 20, 60, 1)));
          wait_credit_stall();
        end else begin
          // Let every descriptor in before the reset, since one taken after it would count
          for (int i = 0; i < 8; i++)
            void'(send(random_within(8, 13, 3, 7, 0, 40, 20, 90, 0, 1)));
          while (beats_seen < mark + 2 || offered.size() > 0)
            @(posedge clk);
        end
        clear_into_reset(counter, offset);
        u_setup.withhold = 1'b0;
      end
    end
  endtask

  // Report and stop
  task automatic finish_bench();
    $display("summary: %0d meshlets, %0d beats, %0d triangles, %0d core resets, %0d descriptors dropped by them, cycle %0d",
             meshlets_seen, beats_seen, triangles_seen, core_resets, dropped_descriptors, cycle);
    $display("primitive setup took %0d beats and returned %0d credits, the L2 took %0d requests and returned %0d lines",
             u_setup.beats_received, u_setup.credits_returned, u_l2.requests_taken, u_l2.lines_returned);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $error("bench failed");
    end
    $finish(0);
  endtask

  // Watchdog
  initial begin
    int limit;
    limit = 40000;
    void'($value$plusargs("cycles=%d", limit));
    if (limit > MAX_CYCLES - 16)
      limit = MAX_CYCLES - 16;
    wait (cycle >= limit);
    bench_fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
    finish_bench();
  end

  // Run the selected test
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", test_seed));
    trace = $test$plusargs("trace");
    source = new(test_seed);
    builder = new(test_seed * 13 + 5);
    u_l2.reseed(test_seed * 3 + 1);
    u_setup.reseed(test_seed * 5 + 2);
    u_axi.reseed(test_seed * 7 + 3);
    u_descriptors.reseed(test_seed * 11 + 4);
    $display("test %s, seed %0d", test_name, test_seed);

    // Release both resets
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_reset_release();

    case (test_name)
      "workload":       test_workload();
      "gather_latency": test_gather_latency();
      "core_reset":     test_core_reset();
      "axi_reset":      test_axi_reset();
      "idle_reset",
      "idle_resets":    test_idle_reset();
      "conflicts",
      "bank_conflicts": test_conflicts();
      "credits":        test_credits();
      "codes":          test_codes();
      "slot_reuse":     test_slot_reuse();
      "random":         test_random();
      "malformed":      test_malformed();
      "registers":      test_registers();
      "counter_clear":  test_counter_clear();
      default:          bench_fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    check_all_registers();
    finish_bench();
  end

endmodule
