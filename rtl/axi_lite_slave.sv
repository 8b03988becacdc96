// AXI4-Lite register slave

module axi_lite_slave (
  input  logic        axi_clk,
  input  logic        axi_reset,
  input  logic        axi_reset_first,
  input  logic        core_reset_first,
  input  logic        core_reset,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        register_request,
  output logic        register_write,
  output logic [9:0]  register_address,
  output logic [31:0] register_write_data,
  output logic [3:0]  register_write_strobe,
  input  logic        register_acknowledge,
  input  logic [31:0] register_read_data
);

  localparam logic [1:0] RESPONSE_OKAY = 2'd0;
  localparam logic [1:0] RESPONSE_SLVERR = 2'd2;

  // Track the core reset
  // The flag rises from the first synchronizer stage and falls only after the last, and covers the whole core reset.
  logic core_in_reset;
  logic core_in_reset_next;

  assign core_in_reset_next = core_reset_first | (core_in_reset & core_reset);

  // Drive the channel handshakes
  logic write_address_ready;
  logic write_data_ready;
  logic read_address_ready;
  logic write_response_valid;
  logic read_response_valid;

  assign s_axi_awready = write_address_ready & ~axi_reset_first;
  assign s_axi_wready = write_data_ready & ~axi_reset_first;
  assign s_axi_arready = read_address_ready & ~axi_reset_first;
  assign s_axi_bvalid = write_response_valid & ~axi_reset_first;
  assign s_axi_rvalid = read_response_valid & ~axi_reset_first;

  logic write_address_take;
  logic write_data_take;
  logic read_address_take;
  logic write_response_taken;
  logic read_response_taken;

  assign write_address_take = s_axi_awvalid & s_axi_awready;
  assign write_data_take = s_axi_wvalid & s_axi_wready;
  assign read_address_take = s_axi_arvalid & s_axi_arready;
  assign write_response_taken = s_axi_bvalid & s_axi_bready;
  assign read_response_taken = s_axi_rvalid & s_axi_rready;

  // Collect the halves of a write and a waiting read
  logic       write_address_held;
  logic       write_address_unaligned;
  logic [9:0] write_address;
  logic       write_data_held;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic       read_address_held;
  logic       read_address_unaligned;
  logic [9:0] read_address;

  logic       write_address_now;
  logic       write_unaligned_now;
  logic [9:0] write_address_word_now;
  logic       write_data_now;
  logic       write_waiting;
  logic       read_waiting;
  logic       read_unaligned_now;
  logic [9:0] read_address_word_now;

  assign write_address_now = write_address_held | write_address_take;
  assign write_unaligned_now = write_address_held ? write_address_unaligned : |s_axi_awaddr[1:0];
  assign write_address_word_now = write_address_held ? write_address : s_axi_awaddr[11:2];
  assign write_data_now = write_data_held | write_data_take;
  assign write_waiting = write_address_now & write_data_now;
  assign read_waiting = read_address_held | read_address_take;
  assign read_unaligned_now = read_address_held ? read_address_unaligned : |s_axi_araddr[1:0];
  assign read_address_word_now = read_address_held ? read_address : s_axi_araddr[11:2];

  // Close the handshake with the core
  // After the request falls, settle waits for the acknowledge to fall before the next request.
  logic request_q;
  logic request_write_q;
  logic [9:0] request_address_q;
  logic settle_q;
  logic answer;
  logic handshake_idle;

  assign answer = request_q & (register_acknowledge | core_in_reset_next);
  assign handshake_idle = ~request_q & ~(settle_q & register_acknowledge);

  // Start the next access, the write first
  logic start_write;
  logic start_read;
  logic start_error;
  logic start_request;

  assign start_write = handshake_idle & write_waiting;
  assign start_read = handshake_idle & ~write_waiting & read_waiting;
  assign start_error = core_in_reset_next | (start_write ? write_unaligned_now : read_unaligned_now);
  assign start_request = (start_write | start_read) & ~start_error;

  // Set the responses
  logic write_response_set;
  logic read_response_set;
  logic [1:0] answer_response;

  assign answer_response = core_in_reset_next ? RESPONSE_SLVERR : RESPONSE_OKAY;
  assign write_response_set = (answer & request_write_q) | (start_write & start_error);
  assign read_response_set = (answer & ~request_write_q) | (start_read & start_error);

  // Work out the next state
  logic request_next;
  logic settle_next;
  logic write_address_held_next;
  logic write_data_held_next;
  logic read_address_held_next;
  logic write_response_valid_next;
  logic read_response_valid_next;
  logic free_next;

  assign request_next = (request_q & ~answer) | start_request;
  assign settle_next = answer | (settle_q & register_acknowledge);
  assign write_address_held_next = write_address_now & ~start_write;
  assign write_data_held_next = write_data_now & ~start_write;
  assign read_address_held_next = read_waiting & ~start_read;
  assign write_response_valid_next = (write_response_valid & ~write_response_taken) | write_response_set;
  assign read_response_valid_next = (read_response_valid & ~read_response_taken) | read_response_set;
  assign free_next = ~request_next & ~settle_next & ~read_address_held_next
                   & ~write_response_valid_next & ~read_response_valid_next & ~core_in_reset_next;

  // Update the control state
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      core_in_reset <= core_reset_first | core_reset;
      write_address_ready <= 1'b0;
      write_data_ready <= 1'b0;
      read_address_ready <= 1'b0;
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
      request_q <= 1'b0;
      // Wait for an acknowledge left over from an access that the reset dropped
      settle_q <= 1'b1;
      write_response_valid <= 1'b0;
      read_response_valid <= 1'b0;
    end else begin
      core_in_reset <= core_in_reset_next;
      write_address_ready <= free_next & ~write_address_held_next;
      write_data_ready <= free_next & ~write_data_held_next;
      read_address_ready <= free_next & ~write_address_held_next & ~write_data_held_next;
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      read_address_held <= read_address_held_next;
      request_q <= request_next;
      settle_q <= settle_next;
      write_response_valid <= write_response_valid_next;
      read_response_valid <= read_response_valid_next;
    end
  end

  // Capture the addresses and the write data
  always_ff @(posedge axi_clk) begin
    if (write_address_take) begin
      write_address <= s_axi_awaddr[11:2];
      write_address_unaligned <= |s_axi_awaddr[1:0];
    end
    if (write_data_take) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (read_address_take) begin
      read_address <= s_axi_araddr[11:2];
      read_address_unaligned <= |s_axi_araddr[1:0];
    end
    if (start_request) begin
      request_write_q <= start_write;
      request_address_q <= start_write ? write_address_word_now : read_address_word_now;
    end
  end

  // Register the responses
  logic [1:0]  write_response;
  logic [1:0]  read_response;
  logic [31:0] read_data;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_response <= RESPONSE_OKAY;
      read_response <= RESPONSE_OKAY;
      read_data <= 32'd0;
    end else begin
      if (write_response_set)
        write_response <= answer ? answer_response : RESPONSE_SLVERR;
      if (read_response_set) begin
        read_response <= answer ? answer_response : RESPONSE_SLVERR;
        read_data <= (answer & ~core_in_reset_next) ? register_read_data : 32'd0;
      end
    end
  end

  assign s_axi_bresp = write_response;
  assign s_axi_rresp = read_response;
  assign s_axi_rdata = read_data;

  // Hide the request from a core whose reset has begun
  // The flag reaches axi_clk one edge late, and without this gate the core could act on an access that gets SLVERR.
  assign register_request = request_q & ~core_reset_first;
  assign register_write = request_write_q;
  assign register_address = request_address_q;
  assign register_write_data = write_data;
  assign register_write_strobe = write_strobe;

  // Check that the request's address and data change only while request and acknowledge are low
  // The core's access is then low at the clk edge that rises with this edge, so the constraints
  // drop the hold check of these registers into the core at that edge.
  assert property (@(posedge axi_clk) disable iff (axi_reset !== 1'b0)
    (request_q || register_acknowledge) |=> $stable({request_write_q, request_address_q, write_data, write_strobe}))
    else $error("request address or data changed during an access");

  // Check that one access runs at a time
  assert property (@(posedge axi_clk) disable iff (axi_reset !== 1'b0) !(write_response_set && write_response_valid && !write_response_taken));
  assert property (@(posedge axi_clk) disable iff (axi_reset !== 1'b0) !(read_response_set && read_response_valid && !read_response_taken));

endmodule
