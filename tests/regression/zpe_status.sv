// Sticky errors, counters and the compute side of the status read.
module zpe_status
  import zpe_pkg::*;
#(
  parameter int SNAPSHOT_W = 7 + 2 * 32
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  apply,
  input  logic                  clear,
  input  logic                  overflow,
  input  logic                  out_of_range,
  input  logic                  stored,
  input  logic                  accepted,
  input  logic [1:0][1:0]       bin_state,

  input  logic                  request,       // fabric domain
  output logic                  acknowledge,
  output logic [SNAPSHOT_W-1:0] snapshot
);

  // STICKY BITS AND COUNTERS

  logic        config_lost;
  logic        prim_overflow;
  logic        quad_range;
  logic [31:0] prim_count;
  logic [31:0] quad_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_lost <= 1'b1;
      prim_overflow <= 1'b0;
      quad_range <= 1'b0;
      prim_count <= '0;
      quad_count <= '0;
    end else begin
      if (apply) begin
        config_lost <= 1'b0;
      end
      if (overflow) begin
        prim_overflow <= 1'b1;
      end else if (clear) begin
        prim_overflow <= 1'b0;
      end
      if (out_of_range) begin
        quad_range <= 1'b1;
      end else if (clear) begin
        quad_range <= 1'b0;
      end
      if (stored) begin
        prim_count <= prim_count + 32'd1;
      end
      if (accepted) begin
        quad_count <= quad_count + 32'd1;
      end
    end
  end

  // HANDSHAKE

  logic request_sync;
  logic take;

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

  assign take = request_sync & !acknowledge & !rst;

  // SNAPSHOT

  logic snapshot_clk;

  zpe_clock_gate u_gate_snapshot (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= {quad_count, prim_count, bin_state, quad_range, prim_overflow, config_lost};
  end

endmodule
