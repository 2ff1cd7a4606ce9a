// Request input register, range check and SRAM read.
module zpe_request
  import zpe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      quad_accept,
  input  logic [QUAD_W-1:0]         quad_data,
  input  logic                      read_bin,
  input  logic [1:0][9:0]           bin_count,

  output logic                      accepted,
  output logic [3:0]                read_enable,
  output logic [7:0]                read_address,
  output logic                      release_valid,
  output logic                      release_bin,
  output logic                      out_of_range,

  output logic                      request_valid,
  output logic                      request_zero,
  output logic [1:0]                request_select,
  output logic                      request_mode,
  output logic [TAG_W-1:0]          request_tag,
  output logic [SLOTS*SLOT_W-1:0]   request_slots
);

  // INPUT REGISTER (E0)

  logic              input_valid;
  logic [QUAD_W-1:0] input_data;
  logic              input_bin;
  logic              input_clk;
  logic [8:0]        input_index;
  logic              input_range;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= quad_accept;
    end
  end

  zpe_clock_gate u_gate_input (
    .clk       (clk),
    .enable    (quad_accept),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= quad_data;
    input_bin <= read_bin;
  end

  assign accepted = input_valid;
  assign input_index = input_data[QUAD_INDEX_LSB +: 9];
  assign input_range = {1'b0, input_index} < bin_count[input_bin];

  // SRAM READ

  for (genvar i = 0; i < 4; i++) begin : g_read
    assign read_enable[i] = input_valid & input_range & ({input_bin, input_index[8]} == 2'(i));
  end

  assign read_address = input_index[7:0];
  assign release_valid = input_valid & input_data[QUAD_LAST_BIT];
  assign release_bin = input_bin;
  assign out_of_range = input_valid & !input_range;

  // ADDRESS REGISTER (E1)

  logic request_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= input_valid;
    end
  end

  zpe_clock_gate u_gate_request (
    .clk       (clk),
    .enable    (input_valid),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_zero <= !input_range;
    request_select <= {input_bin, input_index[8]};
    request_mode <= input_data[QUAD_MODE_BIT];
    request_tag <= input_data[QUAD_TAG_LSB +: TAG_W];
    request_slots <= input_data[QUAD_SLOT_LSB +: SLOTS * SLOT_W];
  end

endmodule
