// Configuration bound to each bin when it starts filling.
module zpe_bind
  import zpe_pkg::*;
#(
  parameter int BEAT_W = CB_END - CB_FORMAT_LSB,
  parameter int CONFIG_W = BEAT_W + 3 * 32
) (
  input  logic                clk,
  input  logic                scan_en,

  input  logic [1:0]          bind_enable,
  input  logic [CONFIG_W-1:0] applied,

  output logic [1:0]          record_format,
  output logic [3*32-1:0]     record_bias,    // {BIAS_CLAMP, CONST_BIAS, SLOPE_SCALE}
  input  logic                read_bin,
  output logic [BEAT_W-1:0]   beat_config
);

  // TILE CONFIGURATION PER BIN

  for (genvar b = 0; b < 2; b++) begin : g_bin
    logic              bound_clk;
    logic [BEAT_W-1:0] bound_q;

    zpe_clock_gate u_gate (
      .clk       (clk),
      .enable    (bind_enable[b]),
      .scan_en   (scan_en),
      .gated_clk (bound_clk)
    );

    always_ff @(posedge bound_clk) begin
      bound_q <= applied[BEAT_W-1:0];
    end
  end

  assign beat_config = read_bin ? g_bin[1].bound_q : g_bin[0].bound_q;

  // BIAS CONFIGURATION OF THE BIN BEING FILLED

  // A record enters the bias unit one cycle after it is accepted, so a bin bound on that edge
  // cannot be the record's own. One register therefore serves both bins.
  logic record_clk;

  zpe_clock_gate u_gate_record (
    .clk       (clk),
    .enable    (bind_enable[0] | bind_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_format <= applied[1:0];
    record_bias <= applied[CONFIG_W-1:BEAT_W];
  end

endmodule
