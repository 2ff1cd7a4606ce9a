// Commit buffer and the fabric side of the commit handshake.
module zpe_commit
  import zpe_pkg::*;
#(
  parameter int CONFIG_W = CB_END - CB_FORMAT_LSB + 3 * 32
) (
  input  logic                hclk,
  input  logic                hresetn,
  input  logic                scan_en,

  input  logic                start,
  input  logic                apply,
  input  logic                clear,
  input  logic [CONFIG_W-1:0] staging,
  output logic                busy,

  output logic                request,
  input  logic                acknowledge,   // compute domain
  output logic [CONFIG_W+1:0] buffer         // {clear, apply, configuration}
);

  // HANDSHAKE

  logic acknowledge_sync;

  zpe_sync u_sync (
    .clk      (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // The slave starts a commit only while the last acknowledge is low
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  assign busy = request | acknowledge_sync;

  // BUFFER

  // No reset, so a fabric reset during a commit still lets the compute domain apply it
  logic buffer_clk;

  zpe_clock_gate u_gate_buffer (
    .clk       (hclk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer <= {clear, apply, staging};
  end

endmodule
