// Control outputs known after reset

`timescale 1ns/1ps

module reset_x_tb;

  localparam int LANES = 7;

  logic                 clk = 1'b0;
  logic                 axi_clk = 1'b0;
  logic                 rst_n;
  logic                 axi_rst_n;
  logic                 scan_en;
  logic [31:0]          scan_in;
  logic [31:0]          scan_out;
  logic                 desc_valid;
  logic                 desc_ready;
  logic [127:0]         desc_data;
  logic                 l2_req_valid;
  logic                 l2_req_ready;
  logic [33:0]          l2_req_addr;
  logic [8:0]           l2_req_tag;
  logic                 l2_rsp_valid;
  logic                 l2_rsp_ready;
  logic [511:0]         l2_rsp_data;
  logic [8:0]           l2_rsp_tag;
  logic                 tri_valid;
  logic                 tri_last;
  logic [15:0]          tri_meshlet;
  logic [LANES-1:0]     tri_mask;
  logic [LANES*24-1:0]  tri_index;
  logic [LANES-1:0]     tri_pos_mask;
  logic [LANES*8-1:0]   tri_pos_index;
  logic [LANES*63-1:0]  tri_pos_data;
  logic                 tri_credit;
  logic                 s_axi_awvalid;
  logic                 s_axi_awready;
  logic [11:0]          s_axi_awaddr;
  logic                 s_axi_wvalid;
  logic                 s_axi_wready;
  logic [31:0]          s_axi_wdata;
  logic [3:0]           s_axi_wstrb;
  logic                 s_axi_bvalid;
  logic                 s_axi_bready;
  logic [1:0]           s_axi_bresp;
  logic                 s_axi_arvalid;
  logic                 s_axi_arready;
  logic [11:0]          s_axi_araddr;
  logic                 s_axi_rvalid;
  logic                 s_axi_rready;
  logic [31:0]          s_axi_rdata;
  logic [1:0]           s_axi_rresp;

  meshlet_decoder dut (.*);

  // Run clk at 833 ps and axi_clk at half of it, in phase
  always begin
    #0.416 clk = ~clk;
    #0.417 clk = ~clk;
  end

  always @(posedge clk) axi_clk <= ~axi_clk;

  int unknown_count = 0;

  // Report every control output that is unknown
  task automatic check_known(input string phase);
    logic [15:0] controls;
    controls = {desc_ready, l2_req_valid, l2_rsp_ready, tri_valid, tri_last,
                s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                tri_mask[0], tri_pos_mask[0], s_axi_bresp, s_axi_rresp};
    if ($isunknown(controls)) begin
      $display("reset_x: %s: unknown control output %b at %0t", phase, controls, $time);
      unknown_count++;
    end
  endtask

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    desc_valid = 1'b0;
    desc_data = '0;
    l2_req_ready = 1'b0;
    l2_rsp_valid = 1'b0;
    l2_rsp_data = '0;
    l2_rsp_tag = '0;
    tri_credit = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;

    // Hold both resets for eight core clocks
    $display("reset_x: holding both resets");
    repeat (8) @(posedge clk);
    #0.1;
    check_known("in reset");
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // Check every clock for a while after release
    $display("reset_x: checking control outputs after release");
    repeat (40) begin
      @(posedge clk);
      #0.1;
      check_known("after reset");
    end

    if (unknown_count != 0) begin
      $display("reset_x: FAIL, %0d clocks with an unknown control output", unknown_count);
      $error("unknown control output after reset");
    end
    else begin
      $display("reset_x: PASS, no control output unknown after reset");
    end
    $finish;
  end

endmodule
