// Revision byte wrapper

module revision_byte #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  // Place both ties of every bit and connect only the one that the value
  // selects, so that a change of the metal layers alone can swap them
  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_tie_high (
      .H (high)
    );

    TIELOx1_ASAP7_75t_R u_tie_low (
      .L (low)
    );

    assign revision[i] = VALUE[i] ? high : low;
  end

endmodule
