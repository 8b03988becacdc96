// Control and status registers

module control_registers (
  input  logic        clk,
  input  logic        reset,

  input  logic        register_request,
  input  logic        register_write,
  input  logic [9:0]  register_address,
  input  logic [31:0] register_write_data,
  input  logic [3:0]  register_write_strobe,
  output logic        register_acknowledge,
  output logic [31:0] register_read_data,

  output logic        enable,
  input  logic [3:0]  slots_occupied,
  input  logic [3:0]  credits_held,
  input  logic        meshlet_sent,
  input  logic [3:0]  triangles_sent,
  input  logic        beat_sent,
  input  logic        credit_wait,
  input  logic        error_reserved,
  input  logic        error_first_code,
  input  logic        error_index,
  input  logic        error_length
);

  localparam logic [9:0]  ADDRESS_ID = 10'h000;
  localparam logic [9:0]  ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0]  ADDRESS_STATUS = 10'h002;
  localparam logic [9:0]  ADDRESS_ERROR = 10'h003;
  localparam logic [9:0]  ADDRESS_MESHLETS = 10'h004;
  localparam logic [9:0]  ADDRESS_TRIANGLES = 10'h005;
  localparam logic [9:0]  ADDRESS_BEATS = 10'h006;
  localparam logic [9:0]  ADDRESS_CREDIT_WAIT = 10'h007;
  localparam logic [9:0]  ADDRESS_SCRATCH = 10'h008;
  localparam logic [23:0] IDENTIFIER = 24'h4D_4944;
  localparam logic [7:0]  REVISION = 8'h07;

  // Take the layout release from tie cells
  logic [7:0] revision;

  revision_byte #(
    .VALUE (REVISION)
  ) u_revision (
    .revision (revision)
  );

  // Start an access on a new request
  logic access;
  logic write_access;
  logic any_strobe;
  logic [31:0] strobe_mask;

  assign access = register_request & ~register_acknowledge;
  assign write_access = access & register_write;
  assign any_strobe = |register_write_strobe;
  assign strobe_mask = {{8{register_write_strobe[3]}}, {8{register_write_strobe[2]}},
                        {8{register_write_strobe[1]}}, {8{register_write_strobe[0]}}};

  // Decode the writes
  logic write_control;
  logic write_error;
  logic clear_meshlets;
  logic clear_triangles;
  logic clear_beats;
  logic clear_credit_wait;
  logic write_scratch;

  assign write_control = write_access & register_write_strobe[0] & (register_address == ADDRESS_CONTROL);
  assign write_error = write_access & any_strobe & (register_address == ADDRESS_ERROR);
  assign clear_meshlets = write_access & any_strobe & (register_address == ADDRESS_MESHLETS);
  assign clear_triangles = write_access & any_strobe & (register_address == ADDRESS_TRIANGLES);
  assign clear_beats = write_access & any_strobe & (register_address == ADDRESS_BEATS);
  assign clear_credit_wait = write_access & any_strobe & (register_address == ADDRESS_CREDIT_WAIT);
  assign write_scratch = write_access & any_strobe & (register_address == ADDRESS_SCRATCH);

  // Update the registers
  logic [3:0]  error;
  logic [3:0]  error_new;
  logic [31:0] meshlets;
  logic [31:0] triangles;
  logic [31:0] beats;
  logic [31:0] credit_waits;
  logic [31:0] scratch;

  assign error_new = {error_length, error_index, error_first_code, error_reserved};

  // Let a count in the clearing clock restart its counter, and a new error beat its clear
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b1;
      error <= 4'd0;
      meshlets <= 32'd0;
      triangles <= 32'd0;
      beats <= 32'd0;
      credit_waits <= 32'd0;
      scratch <= 32'd0;
    end else begin
      if (write_control)
        enable <= register_write_data[0];
      if (write_error)
        error <= (error & ~register_write_data[3:0]) | error_new;
      else
        error <= error | error_new;
      if (clear_meshlets)
        meshlets <= {31'd0, meshlet_sent};
      else if (meshlet_sent)
        meshlets <= meshlets + 32'd1;
      if (clear_triangles)
        triangles <= {28'd0, triangles_sent};
      else if (triangles_sent != 4'd0)
        triangles <= triangles + {28'd0, triangles_sent};
      if (clear_beats)
        beats <= {31'd0, beat_sent};
      else if (beat_sent)
        beats <= beats + 32'd1;
      if (clear_credit_wait)
        credit_waits <= {31'd0, credit_wait};
      else if (credit_wait)
        credit_waits <= credit_waits + 32'd1;
      if (write_scratch)
        scratch <= (scratch & ~strobe_mask) | (register_write_data & strobe_mask);
    end
  end

  // Check that every write takes effect at the clock edge after its access
  // The AXI side's request crosses into clk with one core period and no further stage, and these
  // checks catch a stage added on that path.
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !$past(reset) && $past(write_control) |-> enable == $past(register_write_data[0]))
    else $error("register write to CONTROL did not take effect in the clock after its access");
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !$past(reset) && $past(write_error) |-> error == (($past(error) & ~$past(register_write_data[3:0])) | $past(error_new)))
    else $error("register write to ERROR did not take effect in the clock after its access");
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !$past(reset) && $past(clear_meshlets) |-> meshlets == {31'd0, $past(meshlet_sent)})
    else $error("register write to MESHLETS did not take effect in the clock after its access");
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !$past(reset) && $past(clear_triangles) |-> triangles == {28'd0, $past(triangles_sent)})
    else $error("register write to TRIANGLES did not take effect in the clock after its access");
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !$past(reset) && $past(clear_beats) |-> beats == {31'd0, $past(beat_sent)})
    else $error("register write to BEATS did not take effect in the clock after its access");
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !$past(reset) && $past(clear_credit_wait) |-> credit_waits == {31'd0, $past(credit_wait)})
    else $error("register write to CREDIT_WAIT did not take effect in the clock after its access");
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !$past(reset) && $past(write_scratch) |-> scratch == (($past(scratch) & ~$past(strobe_mask)) | ($past(register_write_data) & $past(strobe_mask))))
    else $error("register write to SCRATCH did not take effect in the clock after its access");

  // Select the read data
  logic [31:0] status;
  logic [31:0] read_value;

  assign status = {12'd0, credits_held, 4'd0, slots_occupied, 7'd0, slots_occupied == 4'd0};

  always_comb begin
    case (register_address)
      ADDRESS_ID:          read_value = {IDENTIFIER, revision};
      ADDRESS_CONTROL:     read_value = {31'd0, enable};
      ADDRESS_STATUS:      read_value = status;
      ADDRESS_ERROR:       read_value = {28'd0, error};
      ADDRESS_MESHLETS:    read_value = meshlets;
      ADDRESS_TRIANGLES:   read_value = triangles;
      ADDRESS_BEATS:       read_value = beats;
      ADDRESS_CREDIT_WAIT: read_value = credit_waits;
      ADDRESS_SCRATCH:     read_value = scratch;
      default:             read_value = 32'd0;
    endcase
  end

  // Answer the request
  always_ff @(posedge clk) begin
    if (reset) begin
      register_acknowledge <= 1'b0;
      register_read_data <= 32'd0;
    end else if (access) begin
      register_acknowledge <= 1'b1;
      if (!register_write)
        register_read_data <= read_value;
    end else if (!register_request) begin
      register_acknowledge <= 1'b0;
    end
  end

endmodule
