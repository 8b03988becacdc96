// Meshlet decoder bench support

`timescale 1ns / 1ps

package meshlet_bench_pkg;

  import meshlet_model_pkg::*;

  int error_count = 0;

  // Report a failed check
  function automatic void bench_fail(string message);
    error_count++;
    $display("BENCH FAIL: %s", message);
  endfunction

  // Register offsets
  localparam bit [11:0] REGISTER_ID = 12'h000;
  localparam bit [11:0] REGISTER_CONTROL = 12'h004;
  localparam bit [11:0] REGISTER_STATUS = 12'h008;
  localparam bit [11:0] REGISTER_ERROR = 12'h00C;
  localparam bit [11:0] REGISTER_MESHLETS = 12'h010;
  localparam bit [11:0] REGISTER_TRIANGLES = 12'h014;
  localparam bit [11:0] REGISTER_BEATS = 12'h018;
  localparam bit [11:0] REGISTER_CREDIT_WAIT = 12'h01C;
  localparam bit [11:0] REGISTER_SCRATCH = 12'h020;
  localparam bit [31:0] ID_VALUE = 32'h4D49_4407;

  localparam bit [1:0] RESPONSE_OKAY = 2'd0;
  localparam bit [1:0] RESPONSE_SLVERR = 2'd2;

  // Outcome of one register access
  typedef struct {
    bit [1:0]  response;
    bit [31:0] data;
    int        accept_cycle;
    int        response_cycle;
    bit        dropped;
  } access_t;

  // Deterministic random source
  class random_source;
    bit [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == '0)
        state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32] ^ state[31:0];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit percent(int chance);
      return int'(next() % 100) < chance;
    endfunction

    function bit [511:0] line();
      bit [511:0] value;
      for (int i = 0; i < 16; i++)
        value[32 * i +: 32] = next();
      return value;
    endfunction
  endclass

  // Lines the L2 model returns, by line address
  bit [511:0] line_memory [bit [33:0]];

  // A meshlet's descriptor and memory contents
  class meshlet_stimulus;
    descriptor_t descriptor;
    line_t       connectivity [MAX_CONNECTIVITY_LINES];
    line_t       positions [MAX_POSITION_LINES];
    bit [1:0]    codes [$];
    bit [7:0]    stream [$];
    bit [7:0]    previous;

    function new();
      previous = '0;
    endfunction

    // Append a restart
    function void restart(int v0, int v1, int v2);
      codes.push_back(2'd0);
      stream.push_back(8'(v0));
      stream.push_back(8'(v1));
      stream.push_back(8'(v2));
      previous = 8'(v2);
    endfunction

    // Append a strip step to vertex n
    function void step(int code, int n);
      codes.push_back(2'(code));
      stream.push_back(8'(n) - previous);
      previous = 8'(n);
    endfunction

    // Lay the codes, bytes and positions out in lines
    function void finish(random_source source, bit [33:0] connectivity_base, bit [33:0] position_base,
                         int vertex_last, int byte_length, bit [15:0] tag);
      descriptor = '0;
      descriptor.position_base = position_base;
      descriptor.connectivity_base = connectivity_base;
      descriptor.byte_length = 10'(byte_length);
      descriptor.vertex_last = 8'(vertex_last);
      descriptor.triangle_last = 8'(codes.size() - 1);
      descriptor.meshlet_tag = tag;
      foreach (connectivity[i])
        connectivity[i] = source.line();
      foreach (positions[i])
        positions[i] = source.line();
      foreach (codes[t])
        connectivity[0][2 * t +: 2] = codes[t];
      foreach (stream[k])
        if (k < 64 * (MAX_CONNECTIVITY_LINES - 1))
          connectivity[1 + k / 64][8 * (k % 64) +: 8] = stream[k];
    endfunction

    // Store the lines that the block will fetch and predict its output
    function meshlet_expect publish();
      meshlet_expect prediction = new();
      foreach (connectivity[i])
        prediction.connectivity[i] = connectivity[i];
      foreach (positions[i])
        prediction.positions[i] = positions[i];
      prediction.decode(descriptor);
      for (int line = 0; line < prediction.connectivity_lines; line++)
        line_memory[descriptor.connectivity_base + 34'(line)] = connectivity[line];
      for (int line = 0; line < prediction.position_lines; line++)
        line_memory[descriptor.position_base + 34'(line)] = positions[line];
      return prediction;
    endfunction
  endclass

  // Meshlet shapes for the tests
  class meshlet_builder;
    random_source source;
    bit [23:0]    address_counter;
    int           tag_counter;
    bit [33:0]    used_start [$];
    int           used_count [$];

    function new(int seed);
      source = new(seed);
      address_counter = 24'h000100;
      tag_counter = 0;
    endfunction

    // Place some ranges just below a power of two, so that the line count carries far
    function bit [33:0] allocate_lines(int count);
      bit [33:0] base;
      if (source.percent(30)) begin
        int power = source.range(6, 33);
        base = (34'(source.next()) << power) - 34'(source.range(1, count));
        if (35'(base) + 35'(count) > 35'h3_FFFF_FFFF)
          return allocate_lines(count);
      end else begin
        base = {10'(source.next()), address_counter};
        address_counter += 24'(count + source.range(0, 3));
      end
      foreach (used_start[i])
        if (base < used_start[i] + 34'(used_count[i]) && used_start[i] < base + 34'(count))
          return allocate_lines(count);
      used_start.push_back(base);
      used_count.push_back(count);
      return base;
    endfunction

    function bit [15:0] next_tag();
      tag_counter++;
      return 16'(tag_counter * 16'h9E37) ^ 16'(tag_counter);
    endfunction

    // Lay out a meshlet in fresh lines
    function void place(meshlet_stimulus stimulus, int vertex_last, int byte_length);
      bit [33:0] connectivity_base = allocate_lines(1 + (byte_length + 63) / 64);
      bit [33:0] position_base = allocate_lines(vertex_last / 8 + 1);
      bit [15:0] tag = next_tag();
      stimulus.finish(source, connectivity_base, position_base, vertex_last, byte_length, tag);
    endfunction

    // Build a strip meshlet of the 16 x 8 grid
    function meshlet_stimulus strip();
      meshlet_stimulus stimulus = new();
      int number [8][16];
      int strip_vertex [32];
      for (int column = 0; column < 16; column++) begin
        number[0][column] = 2 * column;
        number[1][column] = 2 * column + 1;
      end
      for (int row = 2; row < 8; row++)
        for (int column = 0; column < 16; column++)
          number[row][column] = 32 + 16 * (row - 2) + column;
      for (int band = 0; band < 7; band++) begin
        for (int k = 0; k < 16; k++) begin
          strip_vertex[2 * k] = number[band][k];
          strip_vertex[2 * k + 1] = number[band + 1][k];
        end
        stimulus.restart(strip_vertex[0], strip_vertex[1], strip_vertex[2]);
        for (int i = 3; i < 32; i++)
          stimulus.step((i % 2 == 1) ? 1 : 2, strip_vertex[i]);
      end
      place(stimulus, 127, stimulus.stream.size());
      return stimulus;
    endfunction

    // Build a random meshlet; order 0 numbers vertices by first use, 1 shuffles them, 2 groups them by bank
    function meshlet_stimulus random_meshlet(int triangles, int vertices, int restart_percent, int new_percent,
                                             int order);
      meshlet_stimulus stimulus = new();
      int first_use [$];
      int used [$];
      int next_new = 0;
      int picks [3];

      // Choose the order in which vertices appear
      if (order == 2) begin
        for (int bank = 0; bank < BANKS; bank++)
          for (int v = bank; v < vertices; v += BANKS)
            first_use.push_back(v);
      end else begin
        for (int v = 0; v < vertices; v++)
          first_use.push_back(v);
      end
      if (order == 1) begin
        for (int i = vertices - 1; i > 0; i--) begin
          int j = source.range(0, i);
          int swap = first_use[i];
          first_use[i] = first_use[j];
          first_use[j] = swap;
        end
      end

      for (int t = 0; t < triangles; t++) begin
        int count = (t == 0 || source.percent(restart_percent)) ? 3 : 1;
        for (int i = 0; i < count; i++) begin
          if (next_new < vertices && (used.size() == 0 || source.percent(new_percent))) begin
            picks[i] = first_use[next_new++];
            used.push_back(picks[i]);
          end else begin
            picks[i] = used[source.range(0, used.size() - 1)];
          end
        end
        if (count == 3)
          stimulus.restart(picks[0], picks[1], picks[2]);
        else
          stimulus.step(source.range(1, 3), picks[0]);
      end
      place(stimulus, vertices - 1, stimulus.stream.size());
      return stimulus;
    endfunction

    // Draw each setting of a random meshlet from a range, one after another
    function meshlet_stimulus random_within(int triangles_low, int triangles_high, int vertices_low,
                                            int vertices_high, int restart_low, int restart_high, int new_low,
                                            int new_high, int order_low, int order_high);
      int triangles = source.range(triangles_low, triangles_high);
      int vertices = source.range(vertices_low, vertices_high);
      int restart_percent = source.range(restart_low, restart_high);
      int new_percent = source.range(new_low, new_high);
      int order = source.range(order_low, order_high);
      return random_meshlet(triangles, vertices, restart_percent, new_percent, order);
    endfunction

    function meshlet_stimulus random_shape();
      bit long = source.percent(15);
      bit full = source.percent(20);
      return random_within(long ? 200 : 1, long ? 256 : 60, full ? 256 : 3, full ? 256 : 140, 0, 40, 20, 90, 0, 2);
    endfunction
  endclass

endpackage
