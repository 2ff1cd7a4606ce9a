// Compute side of the commit handshake and the applied configuration.
module zpe_apply
  import zpe_pkg::*;
#(
  parameter int CONFIG_W = CB_END - CB_FORMAT_LSB + 3 * 32
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                request,       // fabric domain
  input  logic [CONFIG_W+1:0] buffer,        // fabric domain
  output logic                acknowledge,

  output logic [CONFIG_W-1:0] applied,
  output logic                apply,
  output logic                clear
);

  localparam int CFG_PIXEL = CB_PIXEL_LSB - CB_FORMAT_LSB;
  localparam int CFG_QUAD = CB_QUAD_LSB - CB_FORMAT_LSB;
  localparam int CFG_ZMAX = CB_ZMAX_LSB - CB_FORMAT_LSB;

  function automatic logic [CONFIG_W-1:0] config_reset();
    logic [CONFIG_W-1:0] value;
    value = '0;
    value[CFG_ZMAX +: 32] = ZMAX_RESET;
    for (int s = 0; s < SAMPLES; s++) begin
      value[CFG_PIXEL + 8 * s +: 8] = {pixel_y_reset(s), pixel_x_reset(s)};
      value[CFG_QUAD + 10 * s +: 10] = {quad_y_reset(s), quad_x_reset(s)};
    end
    return value;
  endfunction

  // HANDSHAKE

  logic request_sync;
  logic land;

  zpe_sync u_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  assign land = request_sync & !acknowledge & !rst;
  assign apply = land & buffer[CONFIG_W];
  assign clear = land & buffer[CONFIG_W+1];

  // APPLIED CONFIGURATION

  logic applied_clk;

  zpe_clock_gate u_gate_applied (
    .clk       (clk),
    .enable    (apply | rst),
    .scan_en   (scan_en),
    .gated_clk (applied_clk)
  );

  always_ff @(posedge applied_clk) begin
    if (rst) begin
      applied <= config_reset();
    end else begin
      applied <= buffer[CONFIG_W-1:0];
    end
  end

endmodule
