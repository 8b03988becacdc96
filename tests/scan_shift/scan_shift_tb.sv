// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int LANES = 7;
  localparam int MARGIN = 64;
  localparam realtime HALF_PERIOD = 5ns;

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

  int    scan_flops;
  int    length [CHAINS];
  bit    invert [CHAINS];
  string clock_name [CHAINS];
  bit    pattern [CHAINS][];
  logic [CHAINS-1:0] captured [$];
  int    cycles;
  int    longest = 0;
  int    total = 0;
  int    failures = 0;

  // Give both clocks one shift period, in phase
  task automatic pulse_clocks();
    #(HALF_PERIOD);
    clk = 1'b1;
    axi_clk = 1'b1;
    #(HALF_PERIOD);
    clk = 1'b0;
    axi_clk = 1'b0;
  endtask

  // Read a chain's length, polarity and clock
  function automatic bit read_chain(int chain);
    int value;
    if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]))
      return 1'b0;
    if (!$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), value))
      return 1'b0;
    invert[chain] = value[0];
    if (!$value$plusargs($sformatf("chain_clock_%0d=%%s", chain), clock_name[chain]))
      clock_name[chain] = "an unnamed clock";
    return 1'b1;
  endfunction

  // Build a chain's input stream
  // Alternating bits, a walking one, a walking zero, then a sequence of the chain's own, so that
  // neither a shift by a few flops nor a swap between chains can match it.
  function automatic void make_pattern(int chain);
    logic [15:0] lfsr = 16'hace1 ^ 16'(chain * 16'h1f35);
    pattern[chain] = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle < 16)
        pattern[chain][cycle] = cycle[0];
      else if (cycle < 32)
        pattern[chain][cycle] = (cycle - 16 == chain % 16);
      else if (cycle < 48)
        pattern[chain][cycle] = (cycle - 32 != (chain + 5) % 16);
      else begin
        pattern[chain][cycle] = lfsr[0];
        lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hb400 : 16'h0000);
      end
    end
  endfunction

  // Count the output bits that differ from the input at a given delay and polarity
  function automatic int count_errors(int chain, int delay, bit inverted, output int unknown);
    int errors = 0;
    unknown = 0;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if ($isunknown(captured[cycle][chain]))
        unknown++;
      else if (captured[cycle][chain] !== (pattern[chain][cycle - delay] ^ inverted))
        errors++;
    end
    return errors + unknown;
  endfunction

  // Compare one chain and report it
  task automatic check_chain(int chain);
    string polarity = invert[chain] ? "inverting" : "non-inverting";
    int unknown;
    int errors;
    int checked;

    if (length[chain] == 0) begin
      $display("scan_shift: chain %0d: FAIL, no flop traced from scan_out[%0d]", chain, chain);
      failures++;
      return;
    end
    errors = count_errors(chain, length[chain], invert[chain], unknown);
    checked = cycles - length[chain];
    if (errors == 0) begin
      $display("scan_shift: chain %0d: %0d flops on %s, %s, %0d bits shifted through",
               chain, length[chain], clock_name[chain], polarity, checked);
      return;
    end
    failures++;
    $display("scan_shift: chain %0d: FAIL, %0d flops %s expected, %0d of %0d bits wrong, %0d of them unknown",
             chain, length[chain], polarity, errors, checked, unknown);

    // Look for the length and polarity that the chain shows instead
    for (int delay = 1; delay <= cycles - 16; delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        int ignored;
        if (count_errors(chain, delay, inverted[0], ignored) == 0) begin
          $display("scan_shift: chain %0d: shifts as %0d flops, %s",
                   chain, delay, inverted ? "inverting" : "non-inverting");
          return;
        end
      end
    end
    $display("scan_shift: chain %0d: matches no length", chain);
  endtask

  initial begin
    // Read the chains from the plusargs
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $display("scan_shift: FAIL, no +scan_flops given");
      $error("scan chains not given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!read_chain(chain)) begin
        $display("scan_shift: FAIL, no length or polarity given for chain %0d", chain);
        $error("scan chains not given");
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
      total += length[chain];
    end
    cycles = longest + MARGIN;
    for (int chain = 0; chain < CHAINS; chain++)
      make_pattern(chain);

    // Hold the block in shift mode
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    scan_en = 1'b1;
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

    // Shift, sampling and driving the chains while the clocks are low
    $display("scan_shift: shifting %0d cycles through %0d chains of up to %0d flops",
             cycles, CHAINS, longest);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      captured.push_back(scan_out);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      pulse_clocks();
      if ((cycle + 1) % 100 == 0)
        $display("scan_shift: %0d of %0d cycles", cycle + 1, cycles);
    end

    // Check every chain, then the flop count
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
      if (clock_name[chain] == "mixed") begin
        $display("scan_shift: chain %0d: FAIL, its flops are on more than one clock", chain);
        failures++;
      end
    end
    if (total != scan_flops) begin
      $display("scan_shift: FAIL, the chains hold %0d of %0d scan flops", total, scan_flops);
      failures++;
    end

    if (failures != 0) begin
      $display("scan_shift: FAIL, %0d faults in %0d chains of %0d flops", failures, CHAINS, total);
      $error("scan shift failed");
    end
    else begin
      $display("scan_shift: PASS, %0d chains, %0d flops", CHAINS, total);
    end
    $finish;
  end

endmodule
