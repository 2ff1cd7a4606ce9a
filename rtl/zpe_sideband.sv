// Delay line for the result valid, tag and attribute.
module zpe_sideband
  import zpe_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              request_valid,
  input  logic [TAG_W-1:0]  request_tag,
  input  logic [ATTR_W-1:0] record_attr,

  output logic              res_valid,
  output logic [TAG_W-1:0]  res_tag,
  output logic [ATTR_W-1:0] res_attr
);

  // The line starts at E2 with the record read and ends on the result edge
  localparam int STAGES = LATENCY - 2;
  localparam int DATA_W = TAG_W + ATTR_W;

  logic [STAGES-1:0]             valid;
  logic [DATA_W-1:0]             first;
  logic [STAGES-2:0][DATA_W-1:0] delay;
  logic              first_clk;
  logic              result_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      res_valid <= 1'b0;
    end else begin
      valid <= {valid[STAGES-2:0], request_valid};
      res_valid <= valid[STAGES-1];
    end
  end

  // FIRST STAGE (E2)

  zpe_clock_gate u_gate_first (
    .clk       (clk),
    .enable    (request_valid),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first <= {request_tag, record_attr};
  end

  // DELAY STAGES

  always_ff @(posedge clk) begin
    delay <= {delay[STAGES-3:0], first};
  end

  // RESULT REGISTER (E17)

  // A reset on this edge drops the beat, so its tag and attribute must not load either
  zpe_clock_gate u_gate_result (
    .clk       (clk),
    .enable    (valid[STAGES-1] & !rst),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    {res_tag, res_attr} <= delay[STAGES-2];
  end

endmodule
