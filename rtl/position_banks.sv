// Position banks

module position_banks (
  input  logic                clk,
  input  logic                reset,
  input  logic                test_enable,

  input  logic                address_load,
  input  logic [15:0]         read_request,
  input  logic [15:0][6:0]    read_row,
  output logic [15:0][62:0]   read_data,

  input  logic [15:0]         write_enable,
  input  logic [6:0]          write_row,
  input  logic [511:0]        write_data
);

  // Register the bank addresses
  logic [15:0]       bank_read;
  logic [15:0]       bank_read_late;
  logic [15:0][6:0]  bank_row;
  logic              address_gated_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_read      <= '0;
      bank_read_late <= '0;
    end else begin
      bank_read      <= read_request;
      bank_read_late <= bank_read;
    end
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load | reset),
    .test_enable (test_enable),
    .gated_clk   (address_gated_clk)
  );

  always_ff @(posedge address_gated_clk) begin
    bank_row <= read_row;
  end

  // Read and write the banks
  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic [63:0] macro_data;
    logic        data_gated_clk;

    sram_1r1w_128x64 u_bank (
      .clk           (clk),
      .reset         (reset),
      .test_enable   (test_enable),
      .read_enable   (bank_read[b]),
      .read_address  (bank_row[b]),
      .read_data     (macro_data),
      .write_enable  (write_enable[b]),
      .write_address (write_row),
      .write_data    (write_data[64*(b%8) +: 64])
    );

    // Capture the word in the clock after the read
    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (bank_read_late[b] | reset),
      .test_enable (test_enable),
      .gated_clk   (data_gated_clk)
    );

    logic [62:0] word;

    always_ff @(posedge data_gated_clk) begin
      word <= macro_data[62:0];
    end

    assign read_data[b] = word;
  end

endmodule
