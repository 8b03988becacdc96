// AXI4-Lite master

`timescale 1ns / 1ps

module axi_lite_master (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  int          cycle,
  input  bit          checking,

  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [11:0] s_axi_awaddr,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  input  logic [1:0]  s_axi_bresp,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  output logic [11:0] s_axi_araddr,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp
);

  import meshlet_bench_pkg::*;

  random_source source = new(37);

  // Settings
  int  response_delay_max = 0;
  int  data_skew = 0;
  bit  chained = 1'b0;

  // Monitor state
  bit        outstanding = 1'b0;
  bit        write_outstanding = 1'b0;
  bit        read_outstanding = 1'b0;
  bit        write_alone = 1'b0;
  bit        read_alone = 1'b0;
  int        write_accept = 0;
  int        read_accept = 0;
  bit        address_seen = 1'b0;
  bit        data_seen = 1'b0;
  int        reset_samples = 0;
  bit        write_held = 1'b0;
  bit        read_held = 1'b0;
  bit [1:0]  held_write_response = '0;
  bit [1:0]  held_read_response = '0;
  bit [31:0] held_data = '0;
  int        write_accepts = 0;
  int        read_accepts = 0;

  initial begin
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
  end

  function automatic void reseed(int seed);
    source = new(seed);
  endfunction

  // Write one register; drive on falling edges so the slave sees each change at the next rising edge
  task automatic write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                       output access_t result);
    int address_delay = (data_skew < 0) ? -data_skew : 0;
    int data_delay = (data_skew > 0) ? data_skew : 0;
    bit address_pending = 1'b1;
    bit data_pending = 1'b1;
    result = '{default: 0};
    // Offer a chained access in the clock after the last response
    if (!chained)
      @(posedge axi_clk);
    @(negedge clk);

    // Offer each channel after its delay and withdraw it once taken
    forever begin
      bit address_taken;
      bit data_taken;
      if (address_pending && address_delay == 0) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
      end
      if (data_pending && data_delay == 0) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
      end
      @(posedge axi_clk);
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      if (address_taken || data_taken)
        result.accept_cycle = cycle;
      if (address_taken)
        address_pending = 1'b0;
      if (data_taken)
        data_pending = 1'b0;
      if (address_delay > 0)
        address_delay--;
      if (data_delay > 0)
        data_delay--;
      @(negedge clk);
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 12'(source.next());
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = source.next();
        s_axi_wstrb = 4'(source.next());
      end
      if (!address_pending && !data_pending)
        break;
    end
    s_axi_bready = (source.range(0, response_delay_max) == 0);

    // Wait for the response
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        result.dropped = 1'b1;
        break;
      end
      if (s_axi_bvalid && result.response_cycle == 0)
        result.response_cycle = cycle;
      if (s_axi_bvalid && s_axi_bready) begin
        result.response = s_axi_bresp;
        break;
      end
      @(negedge clk);
      s_axi_bready = (source.range(0, response_delay_max) == 0);
    end
    @(negedge clk);
    s_axi_bready = 1'b0;
  endtask

  // Read one register
  task automatic read(input bit [11:0] address, output access_t result);
    result = '{default: 0};
    if (!chained)
      @(posedge axi_clk);
    @(negedge clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    do
      @(posedge axi_clk);
    while (!(s_axi_arvalid && s_axi_arready));
    result.accept_cycle = cycle;
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'(source.next());
    s_axi_rready = (source.range(0, response_delay_max) == 0);

    // Wait for the data
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        result.dropped = 1'b1;
        break;
      end
      if (s_axi_rvalid && result.response_cycle == 0)
        result.response_cycle = cycle;
      if (s_axi_rvalid && s_axi_rready) begin
        result.response = s_axi_rresp;
        result.data = s_axi_rdata;
        break;
      end
      @(negedge clk);
      s_axi_rready = (source.range(0, response_delay_max) == 0);
    end
    @(negedge clk);
    s_axi_rready = 1'b0;
  endtask

  // Check the slave's side of the protocol, write and read channels apart
  always @(posedge axi_clk) begin
    bit write_taken;
    bit read_taken;
    if (checking && axi_rst_n && s_axi_awvalid && s_axi_awready && address_seen)
      bench_fail($sformatf("AXI address taken again before its data at cycle %0d", cycle));
    if (checking && axi_rst_n && s_axi_wvalid && s_axi_wready && data_seen)
      bench_fail($sformatf("AXI data taken again before its address at cycle %0d", cycle));
    if (s_axi_awvalid && s_axi_awready)
      address_seen = 1'b1;
    if (s_axi_wvalid && s_axi_wready)
      data_seen = 1'b1;
    write_taken = address_seen && data_seen;
    if (write_taken) begin
      address_seen = 1'b0;
      data_seen = 1'b0;
    end
    read_taken = s_axi_arvalid && s_axi_arready;

    if (!axi_rst_n) begin
      // Allow a response already under way before the slave's synchronizer acts
      write_outstanding = 1'b0;
      read_outstanding = 1'b0;
      address_seen = 1'b0;
      data_seen = 1'b0;
      write_held = 1'b0;
      read_held = 1'b0;
      reset_samples++;
      if (checking && reset_samples > 3 && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
        bench_fail($sformatf("AXI response during the AXI reset at cycle %0d", cycle));
    end else if (checking) begin
      reset_samples = 0;
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        bench_fail($sformatf("AXI handshake output unknown at cycle %0d", cycle));
      if (write_taken && write_outstanding)
        bench_fail($sformatf("AXI write taken while another is in flight at cycle %0d", cycle));
      if (read_taken && read_outstanding)
        bench_fail($sformatf("AXI read taken while another is in flight at cycle %0d", cycle));

      // Check held responses
      if (write_held && !(s_axi_bvalid === 1'b1 && s_axi_bresp === held_write_response))
        bench_fail($sformatf("AXI write response changed before bready at cycle %0d", cycle));
      if (read_held && !(s_axi_rvalid === 1'b1 && s_axi_rresp === held_read_response && s_axi_rdata === held_data))
        bench_fail($sformatf("AXI read response changed before rready at cycle %0d", cycle));

      // Check responses against accesses, in time when nothing else was in flight
      if (s_axi_bvalid && !write_outstanding)
        bench_fail($sformatf("AXI write response with no write in flight at cycle %0d", cycle));
      if (s_axi_rvalid && !read_outstanding)
        bench_fail($sformatf("AXI read response with no read in flight at cycle %0d", cycle));
      if (write_outstanding && write_alone && !s_axi_bvalid && cycle >= write_accept + 8)
        bench_fail($sformatf("AXI write response later than 3 clocks after the access at cycle %0d", write_accept));
      if (read_outstanding && read_alone && !s_axi_rvalid && cycle >= read_accept + 8)
        bench_fail($sformatf("AXI read response later than 3 clocks after the access at cycle %0d", read_accept));
      if (s_axi_bvalid && (s_axi_bresp === 2'd1 || s_axi_bresp === 2'd3))
        bench_fail($sformatf("AXI write response %0d at cycle %0d", s_axi_bresp, cycle));
      if (s_axi_rvalid && (s_axi_rresp === 2'd1 || s_axi_rresp === 2'd3))
        bench_fail($sformatf("AXI read response %0d at cycle %0d", s_axi_rresp, cycle));

      write_held = s_axi_bvalid && !s_axi_bready;
      read_held = s_axi_rvalid && !s_axi_rready;
      held_write_response = s_axi_bresp;
      held_read_response = s_axi_rresp;
      held_data = s_axi_rdata;
      if (s_axi_bvalid && s_axi_bready)
        write_outstanding = 1'b0;
      if (s_axi_rvalid && s_axi_rready)
        read_outstanding = 1'b0;
      if (write_taken) begin
        write_alone = !read_outstanding && !read_taken;
        write_outstanding = 1'b1;
        write_accept = cycle;
        write_accepts++;
      end
      if (read_taken) begin
        read_alone = !write_outstanding && !write_taken;
        read_outstanding = 1'b1;
        read_accept = cycle;
        read_accepts++;
      end
    end
    outstanding = write_outstanding || read_outstanding;
  end

endmodule
