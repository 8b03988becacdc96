// Connectivity buffer

module connectivity_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         read_valid,
  input  logic [7:0]   read_row,
  output logic [511:0] read_data,

  input  logic         write_valid,
  input  logic [7:0]   write_row,
  input  logic [511:0] write_data,
  output logic         write_accept
);

  logic       macro_enable;
  logic       macro_write;
  logic [7:0] macro_address;

  // Give the single port to a read first
  assign write_accept = write_valid & ~read_valid;
  assign macro_enable = read_valid | write_valid;
  assign macro_write = ~read_valid;
  assign macro_address = read_valid ? read_row : write_row;

  // Spread each line over four macros
  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    sram_sp_256x128 u_sram (
      .clk         (clk),
      .reset       (reset),
      .test_enable (test_enable),
      .enable      (macro_enable),
      .write       (macro_write),
      .address     (macro_address),
      .write_data  (write_data[128*macro +: 128]),
      .read_data   (read_data[128*macro +: 128])
    );
  end

endmodule
