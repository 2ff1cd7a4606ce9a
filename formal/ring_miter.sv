// Release 1.1's deskew line against the deskew ring, each in its own tile with the lanes cut off.
module ring_miter
  import zpe_pkg::*;
#(
  parameter logic [2:0] COLUMN = 3'd0
) (
  input  logic               clk,
  input  logic [CHAIN_W-1:0] chain_in,
  input  logic [1:0]         lane_depth_ends,
  input  logic [1:0]         lane_mask_ends,
  input  logic [1:0]         up_depth_ends,
  input  logic [1:0]         up_mask_ends
);

  // REDUCED DATA
  // Only the two end bits of each word are free, and the bits between them are held at 0. The width does not matter
  // because results are only moved, never combined: an entry or stage loads a whole word from the lanes or from
  // another stage, the output stage loads one whole word, and no data bit reaches the control. Every bit therefore
  // takes the path of either end bit, and the end bits also show a word that is shifted or cut short.
  logic [TILE_DEPTH_W-1:0] lane_depth;
  logic [SAMPLES-1:0]      lane_mask;
  logic [TILE_DEPTH_W-1:0] up_depth;
  logic [SAMPLES-1:0]      up_mask;

  assign lane_depth = {lane_depth_ends[1], (TILE_DEPTH_W - 2)'(0), lane_depth_ends[0]};
  assign lane_mask = {lane_mask_ends[1], (SAMPLES - 2)'(0), lane_mask_ends[0]};
  assign up_depth = {up_depth_ends[1], (TILE_DEPTH_W - 2)'(0), up_depth_ends[0]};
  assign up_mask = {up_mask_ends[1], (SAMPLES - 2)'(0), up_mask_ends[0]};

  // TILES

  logic [CHAIN_W-1:0]      line_chain_out;
  logic [TILE_DEPTH_W-1:0] line_own_depth;
  logic [SAMPLES-1:0]      line_own_mask;
  logic [TILE_DEPTH_W-1:0] line_pass_depth;
  logic [SAMPLES-1:0]      line_pass_mask;
  logic [CHAIN_W-1:0]      ring_chain_out;
  logic [TILE_DEPTH_W-1:0] ring_own_depth;
  logic [SAMPLES-1:0]      ring_own_mask;
  logic [TILE_DEPTH_W-1:0] ring_pass_depth;
  logic [SAMPLES-1:0]      ring_pass_mask;

  zpe_tile_golden u_line (
    .clk         (clk),
    .chain_in    (chain_in),
    .chain_out   (line_chain_out),
    .lane_depth  (lane_depth),
    .lane_mask   (lane_mask),
    .up_depth    (up_depth),
    .up_mask     (up_mask),
    .own_depth   (line_own_depth),
    .own_mask    (line_own_mask),
    .pass_depth  (line_pass_depth),
    .pass_mask   (line_pass_mask),
    .tile_column (COLUMN),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_en_out (),
    .scan_out    ()
  );

  zpe_tile u_ring (
    .clk         (clk),
    .chain_in    (chain_in),
    .chain_out   (ring_chain_out),
    .lane_depth  (lane_depth),
    .lane_mask   (lane_mask),
    .up_depth    (up_depth),
    .up_mask     (up_mask),
    .own_depth   (ring_own_depth),
    .own_mask    (ring_own_mask),
    .pass_depth  (ring_pass_depth),
    .pass_mask   (ring_pass_mask),
    .tile_column (COLUMN),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_en_out (),
    .scan_out    ()
  );

  // PROPERTY
  // Every register of both tiles starts at 0, and the chain reset is held for the first two cycles, as in the unit
  // comparison. The strap is tied, as at the top.
  logic [1:0] cycles = 2'd0;

  always_ff @(posedge clk) begin
    if (cycles != 2'd2) cycles <= cycles + 2'd1;
  end

  always_comb begin
    if (cycles != 2'd2) assume (chain_in[CH_RESET]);
    assert (line_own_depth == ring_own_depth);
    assert (line_own_mask == ring_own_mask);
    assert (line_pass_depth == ring_pass_depth);
    assert (line_pass_mask == ring_pass_mask);
    assert (line_chain_out == ring_chain_out);
  end

endmodule
