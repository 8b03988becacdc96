diff --git a/rtl/control_registers.sv b/rtl/control_registers.sv
index ab3f5d3..94e9e00 100644
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -35,7 +35,7 @@ module control_registers (
   localparam logic [9:0]  ADDRESS_CREDIT_WAIT = 10'h007;
   localparam logic [9:0]  ADDRESS_SCRATCH = 10'h008;
   localparam logic [23:0] IDENTIFIER = 24'h4D_4944;
-  localparam logic [7:0]  REVISION = 8'h02;
+  localparam logic [7:0]  REVISION = 8'h03;
 
   // Take the layout release from tie cells
   logic [7:0] revision;
@@ -86,7 +86,7 @@ module control_registers (
 
   assign error_new = {error_length, error_index, error_first_code, error_reserved};
 
-  // Let a clear beat a count, and a new error beat its clear
+  // Let a count in the clearing clock restart its counter, and a new error beat its clear
   always_ff @(posedge clk) begin
     if (reset) begin
       enable <= 1'b1;
@@ -104,19 +104,19 @@ module control_registers (
       else
         error <= error | error_new;
       if (clear_meshlets)
-        meshlets <= 32'd0;
+        meshlets <= {31'd0, meshlet_sent};
       else if (meshlet_sent)
         meshlets <= meshlets + 32'd1;
       if (clear_triangles)
-        triangles <= 32'd0;
+        triangles <= {28'd0, triangles_sent};
       else if (triangles_sent != 4'd0)
         triangles <= triangles + {28'd0, triangles_sent};
       if (clear_beats)
-        beats <= 32'd0;
+        beats <= {31'd0, beat_sent};
       else if (beat_sent)
         beats <= beats + 32'd1;
       if (clear_credit_wait)
-        credit_waits <= 32'd0;
+        credit_waits <= {31'd0, credit_wait};
       else if (credit_wait)
         credit_waits <= credit_waits + 32'd1;
       if (write_scratch)
diff --git a/tb/meshlet_bench_pkg.sv b/tb/meshlet_bench_pkg.sv
index ea746b2..55923f6 100644
--- a/tb/meshlet_bench_pkg.sv
+++ b/tb/meshlet_bench_pkg.sv
@@ -24,7 +24,7 @@ package meshlet_bench_pkg;
   localparam bit [11:0] REGISTER_BEATS = 12'h018;
   localparam bit [11:0] REGISTER_CREDIT_WAIT = 12'h01C;
   localparam bit [11:0] REGISTER_SCRATCH = 12'h020;
-  localparam bit [31:0] ID_VALUE = 32'h4D49_4402;
+  localparam bit [31:0] ID_VALUE = 32'h4D49_4403;
 
   localparam bit [1:0] RESPONSE_OKAY = 2'd0;
   localparam bit [1:0] RESPONSE_SLVERR = 2'd2;
diff --git a/tb/meshlet_decoder_tb.sv b/tb/meshlet_decoder_tb.sv
index 7db3ee1..2aa55e9 100644
--- a/tb/meshlet_decoder_tb.sv
+++ b/tb/meshlet_decoder_tb.sv
@@ -2089,6 +2089,173 @@ module meshlet_decoder_tb;
     expect_register(REGISTER_ERROR, 32'h0);
     clear_counters();
     check_all_registers();
+
+    // Clears that meet a count or a core reset
+    test_counter_clear();
+  endtask
+
+  // ------------------------------------------------------------------
+  // Counter clears that meet a count
+
+  string     counter_names [4] = '{"MESHLETS", "TRIANGLES", "BEATS", "CREDIT_WAIT"};
+  bit [11:0] counter_addresses [4] = '{REGISTER_MESHLETS, REGISTER_TRIANGLES, REGISTER_BEATS, REGISTER_CREDIT_WAIT};
+  access_t   sweep_access;
+
+  // Sum what a counter counted at the edges from first to last, from the beats seen at those edges
+  function automatic int counted_between(int counter, int first, int last);
+    return counter_cumulative(counter, last - 1) - counter_cumulative(counter, first - 2);
+  endfunction
+
+  // Keep short meshlets queued, of one to three beats
+  task automatic keep_short_meshlets();
+    while (offered.size() < 8)
+      void'(send(random_within(1, 20, 3, 24, 0, 40, 20, 90, 0, 1)));
+  endtask
+
+  // Clear a counter in traffic and read it back exactly
+  // The core serves an access at the first clk edge after the axi_clk edge that takes it, so a
+  // write taken at edge c clears at edge c + 1, and a read taken at edge r returns the count after edge r.
+  task automatic clear_in_traffic(int counter, output int restart, output bit failed);
+    access_t   cleared;
+    access_t   read;
+    int        expected;
+    string     clock_kind;
+
+    register_write(counter_addresses[counter], 32'h0, 4'hF, cleared);
+    register_read(counter_addresses[counter], read);
+    wait_until_cycle(read.accept_cycle + 2);
+    if (counter == 3) begin
+      restart = 1;
+      expected = read.accept_cycle - cleared.accept_cycle;
+    end else begin
+      restart = counted_between(counter, cleared.accept_cycle + 1, cleared.accept_cycle + 1);
+      expected = counted_between(counter, cleared.accept_cycle + 1, read.accept_cycle);
+    end
+    clock_kind = (restart != 0) ? "a counting clock" : "a clock with no count";
+    failed = read.response !== RESPONSE_OKAY || read.data !== 32'(expected);
+    if (failed)
+      bench_fail($sformatf("%s reads 0x%08h after a clear in %s, expected 0x%08h (write taken at cycle %0d, read at %0d)",
+                           counter_names[counter], read.data, clock_kind, expected, cleared.accept_cycle,
+                           read.accept_cycle));
+  endtask
+
+  // Clear a counter at one offset from the start of a core reset, then expect it at zero
+  task automatic clear_into_reset(int counter, int offset);
+    bit       done = 1'b0;
+    bit [1:0] expected;
+    access_t  read;
+
+    while (u_axi.outstanding || register_jobs_done != register_jobs_submitted)
+      @(posedge clk);
+
+    // Line up on a falling edge of clk before a rising edge of axi_clk, so that the write is taken
+    // at the fourth rising edge of clk from here and rst_n is first sampled low at edge offset
+    do
+      @(negedge clk);
+    while (axi_clk !== 1'b0);
+    fork
+      begin
+        repeat (2) @(negedge clk);
+        u_axi.write(counter_addresses[counter], 32'h0, 4'hF, sweep_access);
+        done = 1'b1;
+      end
+    join_none
+    repeat (offset) @(negedge clk);
+    rst_n = 1'b0;
+    repeat (6) @(negedge clk);
+    rst_n = 1'b1;
+    while (!done)
+      @(posedge clk);
+    wait_reset_release();
+
+    // Expect SLVERR for a write taken while the core reset starts, else OKAY
+    expected = (sweep_access.accept_cycle >= reset_first_cycle && sweep_access.accept_cycle <= reset_release_cycle)
+               ? RESPONSE_SLVERR : RESPONSE_OKAY;
+    $display("counter_clear: %s clear taken at cycle %0d, rst_n first sampled low at %0d, answered %0d",
+             counter_names[counter], sweep_access.accept_cycle, reset_first_cycle, sweep_access.response);
+    if (sweep_access.response !== expected)
+      bench_fail($sformatf("%s clear taken at cycle %0d, rst_n first sampled low at %0d, answered %0d, expected %0d",
+                           counter_names[counter], sweep_access.accept_cycle, reset_first_cycle,
+                           sweep_access.response, expected));
+    foreach (counter_addresses[i]) begin
+      register_read(counter_addresses[i], read);
+      if (read.response !== RESPONSE_OKAY || read.data !== 32'h0)
+        bench_fail($sformatf("%s reads 0x%08h after a clear in the first clock of a core reset, expected 0x00000000",
+                             counter_names[i], read.data));
+    end
+  endtask
+
+  task automatic test_counter_clear();
+    bit [7:0] triangle_values;
+    int       hits;
+    int       restart;
+    bit       failed;
+    int       mark;
+
+    // Spread the line returns, so that beats do not fall into step with the AXI clock
+    u_l2.latency = 5;
+    u_l2.latency_spread = 3;
+    u_setup.consume_percent = 100;
+    u_setup.credit_delay_max = 0;
+    u_axi.data_skew = 0;
+    u_axi.response_delay_max = 0;
+
+    // Clear MESHLETS, TRIANGLES and BEATS in clocks that count
+    for (int counter = 0; counter < 3; counter++) begin
+      int attempts = 0;
+      hits = 0;
+      triangle_values = '0;
+      failed = 1'b0;
+      while (!failed && attempts < 300
+             && (counter == 1 ? triangle_values[7:1] != 7'h7F : hits < 3)) begin
+        keep_short_meshlets();
+        clear_in_traffic(counter, restart, failed);
+        attempts++;
+        if (restart != 0) begin
+          hits++;
+          triangle_values[restart] = 1'b1;
+        end
+      end
+      $display("counter_clear: %s cleared %0d times, %0d in a counting clock (restart values %b)",
+               counter_names[counter], attempts, hits, triangle_values[7:1]);
+      if (!failed && attempts >= 300)
+        bench_fail($sformatf("%s: %0d clears met a count only %0d times (restart values %b)", counter_names[counter],
+                             attempts, hits, triangle_values[7:1]));
+    end
+    wait_quiet();
+
+    // Clear CREDIT_WAIT during a stall, which counts every clock
+    u_setup.withhold = 1'b1;
+    for (int i = 0; i < 2; i++)
+      void'(send(random_meshlet(200, 256, 20, 60, 1)));
+    wait_credit_stall();
+    failed = 1'b0;
+    for (int i = 0; i < 3 && !failed; i++)
+      clear_in_traffic(3, restart, failed);
+    if (!credit_stalled())
+      bench_fail($sformatf("stall ended before the CREDIT_WAIT clears at cycle %0d", cycle));
+    u_setup.withhold = 1'b0;
+    wait_quiet();
+
+    // Start a core reset at each offset around a counting clear
+    for (int counter = 0; counter < 4; counter++) begin
+      for (int offset = 0; offset <= 8; offset++) begin
+        mark = beats_seen;
+        if (counter == 3) begin
+          u_setup.withhold = 1'b1;
+          void'(send(random_meshlet(200, 256, 20, 60, 1)));
+          wait_credit_stall();
+        end else begin
+          // Let every descriptor in before the reset, since one taken after it would count
+          for (int i = 0; i < 8; i++)
+            void'(send(random_within(8, 13, 3, 7, 0, 40, 20, 90, 0, 1)));
+          while (beats_seen < mark + 2 || offered.size() > 0)
+            @(posedge clk);
+        end
+        clear_into_reset(counter, offset);
+        u_setup.withhold = 1'b0;
+      end
+    end
   endtask
 
   // Report and stop
@@ -2152,6 +2319,7 @@ module meshlet_decoder_tb;
       "random":         test_random();
       "malformed":      test_malformed();
       "registers":      test_registers();
+      "counter_clear":  test_counter_clear();
       default:          bench_fail($sformatf("unknown test %s", test_name));
     endcase
     wait_quiet();
