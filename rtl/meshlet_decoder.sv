// Meshlet index decoder

module meshlet_decoder #(
  parameter int LANES = 7,
  parameter int TRI_CREDITS = 12
) (
  input  logic                  clk,
  input  logic                  axi_clk,
  input  logic                  rst_n,
  input  logic                  axi_rst_n,

  input  logic                  scan_en,
  input  logic [31:0]           scan_in,
  output logic [31:0]           scan_out,

  input  logic                  desc_valid,
  output logic                  desc_ready,
  input  logic [127:0]          desc_data,

  output logic                  l2_req_valid,
  input  logic                  l2_req_ready,
  output logic [33:0]           l2_req_addr,
  output logic [8:0]            l2_req_tag,

  input  logic                  l2_rsp_valid,
  output logic                  l2_rsp_ready,
  input  logic [511:0]          l2_rsp_data,
  input  logic [8:0]            l2_rsp_tag,

  output logic                  tri_valid,
  output logic                  tri_last,
  output logic [15:0]           tri_meshlet,
  output logic [LANES-1:0]      tri_mask,
  output logic [LANES*24-1:0]   tri_index,
  output logic [LANES-1:0]      tri_pos_mask,
  output logic [LANES*8-1:0]    tri_pos_index,
  output logic [LANES*63-1:0]   tri_pos_data,
  input  logic                  tri_credit,

  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [11:0]           s_axi_awaddr,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  output logic [1:0]            s_axi_bresp,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  input  logic [11:0]           s_axi_araddr,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp
);

  // Resets
  logic core_reset_first;
  logic core_reset;
  logic axi_reset_first;
  logic axi_reset;

  reset_sync #(.STAGES(3)) u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_first (core_reset_first),
    .reset_out   (core_reset)
  );

  reset_sync #(.STAGES(3)) u_axi_reset_sync (
    .clk         (axi_clk),
    .reset_in_n  (axi_rst_n),
    .reset_first (axi_reset_first),
    .reset_out   (axi_reset)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Slot table and fill status
  logic                 control_enable;
  logic                 slot_allocate;
  logic [2:0]           slot_allocate_id;
  logic [5:0]           slot_allocate_lines;
  logic [7:0]           slot_ready;
  logic                 slot_free;
  logic [3:0]           slots_occupied;
  logic [7:0][7:0]      slot_triangle_last;
  logic [7:0][7:0]      slot_vertex_last;
  logic [7:0][9:0]      slot_byte_length;
  logic [7:0][15:0]     slot_meshlet_tag;
  logic                 error_reserved;

  fetch_unit u_fetch (
    .clk                 (clk),
    .reset               (core_reset),
    .reset_first         (core_reset_first),
    .test_enable         (scan_en),
    .enable              (control_enable),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_data           (desc_data),
    .l2_req_valid        (l2_req_valid),
    .l2_req_ready        (l2_req_ready),
    .l2_req_addr         (l2_req_addr),
    .l2_req_tag          (l2_req_tag),
    .slot_allocate       (slot_allocate),
    .slot_allocate_id    (slot_allocate_id),
    .slot_allocate_lines (slot_allocate_lines),
    .slot_free           (slot_free),
    .slots_occupied      (slots_occupied),
    .slot_triangle_last  (slot_triangle_last),
    .slot_vertex_last    (slot_vertex_last),
    .slot_byte_length    (slot_byte_length),
    .slot_meshlet_tag    (slot_meshlet_tag),
    .error_reserved      (error_reserved)
  );

  // Fill and connectivity buffer
  logic                 conn_write_valid;
  logic [7:0]           conn_write_row;
  logic [511:0]         conn_write_data;
  logic                 conn_write_accept;
  logic                 conn_read_valid;
  logic [7:0]           conn_read_row;
  logic [511:0]         conn_read_data;
  logic [15:0]          pos_write_enable;
  logic [6:0]           pos_write_row;
  logic [511:0]         pos_write_data;

  fill_unit u_fill (
    .clk                 (clk),
    .reset               (core_reset),
    .reset_first         (core_reset_first),
    .test_enable         (scan_en),
    .l2_rsp_valid        (l2_rsp_valid),
    .l2_rsp_ready        (l2_rsp_ready),
    .l2_rsp_data         (l2_rsp_data),
    .l2_rsp_tag          (l2_rsp_tag),
    .slot_allocate       (slot_allocate),
    .slot_allocate_id    (slot_allocate_id),
    .slot_allocate_lines (slot_allocate_lines),
    .slot_free           (slot_free),
    .slot_ready          (slot_ready),
    .conn_write_valid    (conn_write_valid),
    .conn_write_row      (conn_write_row),
    .conn_write_data     (conn_write_data),
    .conn_write_accept   (conn_write_accept),
    .pos_write_enable    (pos_write_enable),
    .pos_write_row       (pos_write_row),
    .pos_write_data      (pos_write_data)
  );

  connectivity_buffer u_connectivity (
    .clk          (clk),
    .reset        (core_reset),
    .test_enable  (scan_en),
    .read_valid   (conn_read_valid),
    .read_row     (conn_read_row),
    .read_data    (conn_read_data),
    .write_valid  (conn_write_valid),
    .write_row    (conn_write_row),
    .write_data   (conn_write_data),
    .write_accept (conn_write_accept)
  );

  // Decode
  logic                    issue_almost_full;
  logic                    group_valid;
  logic [2:0]              group_slot;
  logic                    group_first;
  logic                    group_last;
  logic [15:0]             group_meshlet_tag;
  logic [7:0]              group_vertex_last;
  logic [LANES-1:0]        group_lane_valid;
  logic [LANES-1:0]        group_lane_restart;
  logic [LANES-1:0][23:0]  group_lane_index;
  logic                    error_first_code;
  logic                    error_length;

  decode_unit #(.LANES(LANES)) u_decode (
    .clk                (clk),
    .reset              (core_reset),
    .test_enable        (scan_en),
    .slot_ready         (slot_ready),
    .slot_triangle_last (slot_triangle_last),
    .slot_vertex_last   (slot_vertex_last),
    .slot_byte_length   (slot_byte_length),
    .slot_meshlet_tag   (slot_meshlet_tag),
    .conn_read_valid    (conn_read_valid),
    .conn_read_row      (conn_read_row),
    .conn_read_data     (conn_read_data),
    .issue_almost_full  (issue_almost_full),
    .group_valid        (group_valid),
    .group_slot         (group_slot),
    .group_first        (group_first),
    .group_last         (group_last),
    .group_meshlet_tag  (group_meshlet_tag),
    .group_vertex_last  (group_vertex_last),
    .group_lane_valid   (group_lane_valid),
    .group_lane_restart (group_lane_restart),
    .group_lane_index   (group_lane_index),
    .error_first_code   (error_first_code),
    .error_length       (error_length)
  );

  // Issue
  logic                    credit_available;
  logic                    beat_valid;
  logic [2:0]              beat_slot;
  logic                    beat_last;
  logic [15:0]             beat_meshlet_tag;
  logic [LANES-1:0]        beat_tri_mask;
  logic [LANES-1:0][23:0]  beat_tri_index;
  logic [LANES-1:0]        beat_read_valid;
  logic [LANES-1:0][7:0]   beat_read_index;
  logic                    error_index;
  logic                    credit_wait;

  issue_unit #(.LANES(LANES)) u_issue (
    .clk                (clk),
    .reset              (core_reset),
    .test_enable        (scan_en),
    .group_valid        (group_valid),
    .group_slot         (group_slot),
    .group_first        (group_first),
    .group_last         (group_last),
    .group_meshlet_tag  (group_meshlet_tag),
    .group_vertex_last  (group_vertex_last),
    .group_lane_valid   (group_lane_valid),
    .group_lane_restart (group_lane_restart),
    .group_lane_index   (group_lane_index),
    .issue_almost_full  (issue_almost_full),
    .credit_available   (credit_available),
    .beat_valid         (beat_valid),
    .beat_slot          (beat_slot),
    .beat_last          (beat_last),
    .beat_meshlet_tag   (beat_meshlet_tag),
    .beat_tri_mask      (beat_tri_mask),
    .beat_tri_index     (beat_tri_index),
    .beat_read_valid    (beat_read_valid),
    .beat_read_index    (beat_read_index),
    .error_index        (error_index),
    .credit_wait        (credit_wait)
  );

  // Gather
  logic                    gathered_valid;
  logic                    gathered_last;
  logic [15:0]             gathered_meshlet_tag;
  logic [LANES-1:0]        gathered_tri_mask;
  logic [LANES-1:0][23:0]  gathered_tri_index;
  logic [LANES-1:0]        gathered_pos_mask;
  logic [LANES-1:0][7:0]   gathered_pos_index;
  logic [LANES-1:0][62:0]  gathered_pos_data;

  gather_unit #(.LANES(LANES)) u_gather (
    .clk                  (clk),
    .reset                (core_reset),
    .test_enable          (scan_en),
    .beat_valid           (beat_valid),
    .beat_slot            (beat_slot),
    .beat_last            (beat_last),
    .beat_meshlet_tag     (beat_meshlet_tag),
    .beat_tri_mask        (beat_tri_mask),
    .beat_tri_index       (beat_tri_index),
    .beat_read_valid      (beat_read_valid),
    .beat_read_index      (beat_read_index),
    .pos_write_enable     (pos_write_enable),
    .pos_write_row        (pos_write_row),
    .pos_write_data       (pos_write_data),
    .gathered_valid       (gathered_valid),
    .gathered_last        (gathered_last),
    .gathered_meshlet_tag (gathered_meshlet_tag),
    .gathered_tri_mask    (gathered_tri_mask),
    .gathered_tri_index   (gathered_tri_index),
    .gathered_pos_mask    (gathered_pos_mask),
    .gathered_pos_index   (gathered_pos_index),
    .gathered_pos_data    (gathered_pos_data)
  );

  // Output
  logic                    meshlet_sent;
  logic [3:0]              triangles_sent;
  logic                    beat_sent;
  logic [3:0]              credits_held;

  output_unit #(.LANES(LANES), .TRI_CREDITS(TRI_CREDITS)) u_output (
    .clk                  (clk),
    .reset                (core_reset),
    .reset_first          (core_reset_first),
    .test_enable          (scan_en),
    .gathered_valid       (gathered_valid),
    .gathered_last        (gathered_last),
    .gathered_meshlet_tag (gathered_meshlet_tag),
    .gathered_tri_mask    (gathered_tri_mask),
    .gathered_tri_index   (gathered_tri_index),
    .gathered_pos_mask    (gathered_pos_mask),
    .gathered_pos_index   (gathered_pos_index),
    .gathered_pos_data    (gathered_pos_data),
    .beat_issued          (beat_valid),
    .credit_available     (credit_available),
    .credits_held         (credits_held),
    .slot_free            (slot_free),
    .meshlet_sent         (meshlet_sent),
    .triangles_sent       (triangles_sent),
    .beat_sent            (beat_sent),
    .tri_valid            (tri_valid),
    .tri_last             (tri_last),
    .tri_meshlet          (tri_meshlet),
    .tri_mask             (tri_mask),
    .tri_index            (tri_index),
    .tri_pos_mask         (tri_pos_mask),
    .tri_pos_index        (tri_pos_index),
    .tri_pos_data         (tri_pos_data),
    .tri_credit           (tri_credit)
  );

  // Register access
  logic         register_request;
  logic         register_write;
  logic [9:0]   register_address;
  logic [31:0]  register_write_data;
  logic [3:0]   register_write_strobe;
  logic         register_acknowledge;
  logic [31:0]  register_read_data;

  axi_lite_slave u_axi (
    .axi_clk               (axi_clk),
    .axi_reset             (axi_reset),
    .axi_reset_first       (axi_reset_first),
    .core_reset_first      (core_reset_first),
    .core_reset            (core_reset),
    .s_axi_awvalid         (s_axi_awvalid),
    .s_axi_awready         (s_axi_awready),
    .s_axi_awaddr          (s_axi_awaddr),
    .s_axi_wvalid          (s_axi_wvalid),
    .s_axi_wready          (s_axi_wready),
    .s_axi_wdata           (s_axi_wdata),
    .s_axi_wstrb           (s_axi_wstrb),
    .s_axi_bvalid          (s_axi_bvalid),
    .s_axi_bready          (s_axi_bready),
    .s_axi_bresp           (s_axi_bresp),
    .s_axi_arvalid         (s_axi_arvalid),
    .s_axi_arready         (s_axi_arready),
    .s_axi_araddr          (s_axi_araddr),
    .s_axi_rvalid          (s_axi_rvalid),
    .s_axi_rready          (s_axi_rready),
    .s_axi_rdata           (s_axi_rdata),
    .s_axi_rresp           (s_axi_rresp),
    .register_request      (register_request),
    .register_write        (register_write),
    .register_address      (register_address),
    .register_write_data   (register_write_data),
    .register_write_strobe (register_write_strobe),
    .register_acknowledge  (register_acknowledge),
    .register_read_data    (register_read_data)
  );

  control_registers u_registers (
    .clk                   (clk),
    .reset                 (core_reset),
    .register_request      (register_request),
    .register_write        (register_write),
    .register_address      (register_address),
    .register_write_data   (register_write_data),
    .register_write_strobe (register_write_strobe),
    .register_acknowledge  (register_acknowledge),
    .register_read_data    (register_read_data),
    .enable                (control_enable),
    .slots_occupied        (slots_occupied),
    .credits_held          (credits_held),
    .meshlet_sent          (meshlet_sent),
    .triangles_sent        (triangles_sent),
    .beat_sent             (beat_sent),
    .credit_wait           (credit_wait),
    .error_reserved        (error_reserved),
    .error_first_code      (error_first_code),
    .error_index           (error_index),
    .error_length          (error_length)
  );

endmodule
