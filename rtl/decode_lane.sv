// Decode lane predecode

module decode_lane #(
  parameter int LANES = 8,
  parameter int LANE = 0
) (
  input  logic [28:0][7:0]      window,
  input  logic [LANES:0]        start_select,
  input  logic [LANES:0]        second_select,
  input  logic [LANES+1:0]      end_select,
  input  logic [LANES-1:0]      sum_mask,
  input  logic [LANES-1:0][7:0] end_bytes,
  output logic [7:0]            start_byte,
  output logic [7:0]            second_byte,
  output logic [7:0]            end_byte,
  output logic [2:0][7:0]       relative
);

  localparam int WINDOW = 29;

  // Select the lane's bytes by the restarts ahead of it
  always_comb begin
    start_byte = '0;
    second_byte = '0;
    for (int r = 0; r <= LANE; r++) begin
      if (LANE + 2*r < WINDOW) begin
        start_byte = start_byte | (start_select[r] ? window[LANE + 2*r] : 8'd0);
      end
      if (LANE + 2*r + 1 < WINDOW) begin
        second_byte = second_byte | (second_select[r] ? window[LANE + 2*r + 1] : 8'd0);
      end
    end
  end

  always_comb begin
    end_byte = '0;
    for (int r = 0; r <= LANE + 1; r++) begin
      if (LANE + 2*r < WINDOW) begin
        end_byte = end_byte | (end_select[r] ? window[LANE + 2*r] : 8'd0);
      end
    end
  end

  // Reduce the deltas back to the last restart to three rows, which the decode stage adds
  // up together with the delta base
  always_comb begin
    logic [LANES-1:0][7:0] row;
    logic [LANES-1:0][7:0] reduced;
    int                    count;
    int                    kept;
    row = '0;
    for (int j = 0; j <= LANE; j++) begin
      row[j] = sum_mask[j] ? end_bytes[j] : 8'd0;
    end
    count = LANE + 1;
    for (int level = 0; level < LANES; level++) begin
      if (count > 3) begin
        reduced = '0;
        kept = 0;
        for (int g = 0; g < LANES / 3; g++) begin
          if (3*g + 2 < count) begin
            reduced[kept] = row[3*g] ^ row[3*g + 1] ^ row[3*g + 2];
            reduced[kept + 1] = {(row[3*g][6:0] & row[3*g + 1][6:0])
                                 | (row[3*g][6:0] & row[3*g + 2][6:0])
                                 | (row[3*g + 1][6:0] & row[3*g + 2][6:0]), 1'b0};
            kept = kept + 2;
          end
        end
        for (int j = 0; j < LANES; j++) begin
          if (j >= 3 * (count / 3) && j < count) begin
            reduced[kept] = row[j];
            kept = kept + 1;
          end
        end
        row = reduced;
        count = kept;
      end
    end
    relative[0] = row[0];
    relative[1] = row[1];
    relative[2] = row[2];
  end

endmodule
