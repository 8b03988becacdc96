// Decode byte window

module decode_window (
  input  logic [3:0][511:0]  line,
  input  logic [3:0][3:0]    span_select,
  input  logic [3:0]         word_select,
  input  logic [3:0]         byte_select,
  input  logic [511:0]       bypass_line,
  input  logic               bypass,
  output logic [28:0][7:0]   window
);

  logic [3:0][91:0][7:0] span;
  logic [43:0][7:0]      shift_quarter;
  logic [31:0][7:0]      shift_word;
  logic [28:0][7:0]      shift_byte;

  // Join each line with the start of the one after it
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      for (int b = 0; b < 64; b++) begin
        span[e][b] = line[e][8*b +: 8];
      end
      for (int b = 0; b < 28; b++) begin
        span[e][64+b] = line[(e + 1) % 4][8*b +: 8];
      end
    end
  end

  // Pick the line and the quarter of the offset together, or a line that is still arriving
  always_comb begin
    shift_quarter = '0;
    for (int b = 0; b < 29; b++) begin
      shift_quarter[b] = bypass ? bypass_line[8*b +: 8] : 8'd0;
    end
    for (int e = 0; e < 4; e++) begin
      for (int k = 0; k < 4; k++) begin
        for (int b = 0; b < 44; b++) begin
          shift_quarter[b] = shift_quarter[b] | (span_select[e][k] ? span[e][b + 16*k] : 8'd0);
        end
      end
    end
  end

  // Shift by the rest of the offset, in steps of 4 and 1 bytes
  always_comb begin
    shift_word = '0;
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 32; b++) begin
        shift_word[b] = shift_word[b] | (word_select[k] ? shift_quarter[b + 4*k] : 8'd0);
      end
    end
    shift_byte = '0;
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 29; b++) begin
        shift_byte[b] = shift_byte[b] | (byte_select[k] ? shift_word[b + k] : 8'd0);
      end
    end
  end

  assign window = shift_byte;

endmodule
