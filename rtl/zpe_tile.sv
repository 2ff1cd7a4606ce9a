// Evaluation tile with its chain register, configuration, lanes and deskew line.
module zpe_tile
  import zpe_pkg::*;
(
  input  logic                     clk,

  input  logic [CHAIN_W-1:0]       chain_in,
  output logic [CHAIN_W-1:0]       chain_out,

  input  logic [TILE_DEPTH_W-1:0]  up_depth,
  input  logic [SAMPLES-1:0]       up_mask,
  output logic [TILE_DEPTH_W-1:0]  own_depth,
  output logic [SAMPLES-1:0]       own_mask,
  output logic [TILE_DEPTH_W-1:0]  pass_depth,
  output logic [SAMPLES-1:0]       pass_mask,

  input  logic [2:0]               tile_column,

  input  logic                     scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]               scan_in,    // chains are stitched in layout
  // verilator lint_on UNUSEDSIGNAL
  output logic                     scan_en_out,
  output logic [3:0]               scan_out
);

  localparam int DESKEW_STAGES = TILE_COLS;
  localparam int SLOTS_W = CHAIN_SLOTS * SLOT_W;

  // CHAIN REGISTER

  logic                       chain_reset_q;
  logic                       chain_valid_q;
  logic                       chain_config_q;
  logic [CHAIN_W-1:CH_MODE]   chain_payload_q;
  logic                       chain_clk;

  always_ff @(posedge clk) begin
    chain_reset_q <= chain_in[CH_RESET];
    chain_valid_q <= chain_in[CH_VALID];
    chain_config_q <= chain_in[CH_CONFIG];
  end

  // The payload of an idle beat carries nothing, so it is not loaded
  zpe_clock_gate u_gate_chain (
    .clk       (clk),
    .enable    (chain_in[CH_RESET] | chain_in[CH_VALID] | chain_in[CH_CONFIG]),
    .scan_en   (scan_en),
    .gated_clk (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    chain_payload_q <= chain_in[CHAIN_W-1:CH_MODE];
  end

  // Slot j + 1 moves to slot j for the next column, except on a configuration beat
  logic [SLOTS_W-1:0] slots;
  logic [SLOTS_W-1:0] next_slots;

  assign slots = chain_payload_q[CHAIN_W-1:CH_SLOT_LSB];
  assign next_slots = chain_config_q ? slots : {slots[SLOT_W-1:0], slots[SLOTS_W-1:SLOT_W]};

  assign chain_out = {next_slots, chain_payload_q[CH_SLOT_LSB-1:CH_MODE],
                      chain_config_q, chain_valid_q, chain_reset_q};

  // CONFIGURATION

  logic [1:0]         format_q;
  logic [RANGE_W-1:0] zmin_q;
  logic [RANGE_W-1:0] zmax_q;
  logic               range_inverted_q;
  logic [3:0]         pixel_x_q [SAMPLES];
  logic [3:0]         pixel_y_q [SAMPLES];
  logic [4:0]         quad_x_q [SAMPLES];
  logic [4:0]         quad_y_q [SAMPLES];
  logic               config_clk;

  zpe_clock_gate u_gate_config (
    .clk       (clk),
    .enable    (chain_reset_q | chain_config_q),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  logic [RANGE_W-1:0] beat_zmin;
  logic [RANGE_W-1:0] beat_zmax;

  assign beat_zmin = chain_payload_q[CB_ZMIN_LSB +: RANGE_W];
  assign beat_zmax = chain_payload_q[CB_ZMAX_LSB +: RANGE_W];

  always_ff @(posedge config_clk) begin
    if (chain_reset_q) begin
      format_q <= FMT_D16;
      zmin_q <= ZMIN_RESET;
      zmax_q <= ZMAX_RESET;
      range_inverted_q <= ZMIN_RESET > ZMAX_RESET;
      for (int s = 0; s < SAMPLES; s++) begin
        pixel_x_q[s] <= pixel_x_reset(s);
        pixel_y_q[s] <= pixel_y_reset(s);
        quad_x_q[s] <= quad_x_reset(s);
        quad_y_q[s] <= quad_y_reset(s);
      end
    end else begin
      format_q <= chain_payload_q[CB_FORMAT_LSB +: 2];
      zmin_q <= beat_zmin;
      zmax_q <= beat_zmax;
      range_inverted_q <= beat_zmin > beat_zmax;
      for (int s = 0; s < SAMPLES; s++) begin
        pixel_x_q[s] <= chain_payload_q[CB_PIXEL_LSB + 8 * s +: 4];
        pixel_y_q[s] <= chain_payload_q[CB_PIXEL_LSB + 8 * s + 4 +: 4];
        quad_x_q[s] <= chain_payload_q[CB_QUAD_LSB + 10 * s +: 5];
        quad_y_q[s] <= chain_payload_q[CB_QUAD_LSB + 10 * s + 5 +: 5];
      end
    end
  end

  // Leading zeros of the clamp bounds for the FP32 conversion
  logic [4:0] lower_zeros;
  logic [4:0] upper_zeros;

  zpe_leading_zeros u_lower_zeros (
    .word  ({zmin_q[RANGE_W-2:0], 1'b0}),
    .count (lower_zeros)
  );

  zpe_leading_zeros u_upper_zeros (
    .word  ({zmax_q[RANGE_W-2:0], 1'b0}),
    .count (upper_zeros)
  );

  // LANE VALIDS AND CLOCK GATES

  logic position_valid_q;
  logic tree_valid_q;
  logic sum_valid_q;
  logic clamp_valid_q;
  logic convert_valid_q;

  always_ff @(posedge clk) begin
    if (chain_reset_q) begin
      position_valid_q <= 1'b0;
      tree_valid_q <= 1'b0;
      sum_valid_q <= 1'b0;
      clamp_valid_q <= 1'b0;
      convert_valid_q <= 1'b0;
    end else begin
      position_valid_q <= chain_valid_q;
      tree_valid_q <= position_valid_q;
      sum_valid_q <= tree_valid_q;
      clamp_valid_q <= sum_valid_q;
      convert_valid_q <= clamp_valid_q;
    end
  end

  logic position_clk;
  logic tree_clk;
  logic sum_clk;
  logic clamp_clk;
  logic convert_clk;

  zpe_clock_gate u_gate_position (
    .clk       (clk),
    .enable    (chain_valid_q),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  zpe_clock_gate u_gate_tree (
    .clk       (clk),
    .enable    (position_valid_q),
    .scan_en   (scan_en),
    .gated_clk (tree_clk)
  );

  zpe_clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (tree_valid_q),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  zpe_clock_gate u_gate_clamp (
    .clk       (clk),
    .enable    (sum_valid_q),
    .scan_en   (scan_en),
    .gated_clk (clamp_clk)
  );

  zpe_clock_gate u_gate_convert (
    .clk       (clk),
    .enable    (clamp_valid_q),
    .scan_en   (scan_en),
    .gated_clk (convert_clk)
  );

  // PLANE FOR THE TREE STAGE

  logic [GRAD_W-1:0] dzdx_q;
  logic [GRAD_W-1:0] dzdy_q;
  logic [Z0_W-1:0]   z0_q;

  always_ff @(posedge position_clk) begin
    dzdx_q <= chain_payload_q[CH_DZDX_LSB +: GRAD_W];
    dzdy_q <= chain_payload_q[CH_DZDY_LSB +: GRAD_W];
    z0_q <= chain_payload_q[CH_Z0_LSB +: Z0_W];
  end

  // LANES

  logic [POS_W-1:0]            slot_x;
  logic [POS_W-1:0]            slot_y;
  logic [SAMPLES-1:0]          slot_cover;
  logic [SAMPLES*RESULT_W-1:0] lane_depth;
  logic [SAMPLES-1:0]          lane_mask;

  assign slot_x = chain_payload_q[CH_SLOT_LSB +: POS_W];
  assign slot_y = chain_payload_q[CH_SLOT_LSB + POS_W +: POS_W];
  assign slot_cover = chain_payload_q[CH_SLOT_LSB + 2 * POS_W +: SAMPLES];

  for (genvar s = 0; s < SAMPLES; s++) begin : g_lane
    logic [4:0] offset_x;
    logic [4:0] offset_y;

    assign offset_x = chain_payload_q[CH_MODE] ? quad_x_q[s] : {1'b0, pixel_x_q[s]};
    assign offset_y = chain_payload_q[CH_MODE] ? quad_y_q[s] : {1'b0, pixel_y_q[s]};

    zpe_lane u_lane (
      .position_clk   (position_clk),
      .tree_clk       (tree_clk),
      .sum_clk        (sum_clk),
      .clamp_clk      (clamp_clk),
      .convert_clk    (convert_clk),
      .x              (slot_x),
      .y              (slot_y),
      .offset_x       (offset_x),
      .offset_y       (offset_y),
      .covered_in     (slot_cover[s]),
      .dzdx           (dzdx_q),
      .dzdy           (dzdy_q),
      .z0             (z0_q),
      .format         (format_q),
      .zmin           (zmin_q),
      .zmax           (zmax_q),
      .range_inverted (range_inverted_q),
      .lower_zeros    (lower_zeros),
      .upper_zeros    (upper_zeros),
      .depth          (lane_depth[s*RESULT_W +: RESULT_W]),
      .covered        (lane_mask[s])
    );
  end

  // DESKEW LINE
  // A column's results wait 7 - tile_column cycles and then load the output stage, so that every column reaches
  // the south edge on the same edge. They wait in a ring of entries that is written once and read once per
  // beat, rather than in a shift line, so that one entry is clocked a beat instead of every stage.

  localparam int WAIT_ENTRIES = DESKEW_STAGES - 1;
  localparam int DEPTH_BITS = SAMPLES * RESULT_W;

  logic [2:0]                 wait_cycles;      // the strap's wait, registered
  logic                       bypass;
  logic [2:0]                 write_entry;
  logic [2:0]                 read_entry;
  logic [WAIT_ENTRIES-1:0]    wait_valid_q;     // convert_valid_q delayed by 1 to 7 cycles
  logic [DEPTH_BITS-1:0]      entry_depth [WAIT_ENTRIES];
  logic [SAMPLES-1:0]         entry_mask [WAIT_ENTRIES];
  logic [WAIT_ENTRIES-1:0]    entry_clk;

  // The strap is tied at the top, so its wait is taken through a register, and no path runs from the strap's pin to
  // the output stage.
  always_ff @(posedge clk) begin
    wait_cycles <= 3'(DESKEW_STAGES - 1) - tile_column;
  end

  assign bypass = wait_cycles == 3'd0;

  // The write pointer counts every cycle, so an entry is read exactly wait_cycles cycles after it was written
  always_ff @(posedge clk) begin
    if (chain_reset_q) begin
      write_entry <= '0;
      wait_valid_q <= '0;
    end else begin
      write_entry <= (write_entry == 3'(WAIT_ENTRIES - 1)) ? 3'd0 : write_entry + 3'd1;
      wait_valid_q <= {wait_valid_q[WAIT_ENTRIES-2:0], convert_valid_q};
    end
  end

  assign read_entry = (write_entry >= wait_cycles) ? write_entry - wait_cycles : write_entry + 3'(WAIT_ENTRIES) - wait_cycles;

  for (genvar k = 0; k < WAIT_ENTRIES; k++) begin : g_entry
    logic [DEPTH_BITS-1:0] depth_q;
    logic [SAMPLES-1:0]    mask_q;

    zpe_clock_gate u_gate (
      .clk       (clk),
      .enable    (convert_valid_q & !bypass & (write_entry == 3'(k))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      depth_q <= lane_depth;
      mask_q <= lane_mask;
    end

    assign entry_depth[k] = depth_q;
    assign entry_mask[k] = mask_q;
  end

  // OUTPUT STAGE

  logic                  output_load;
  logic                  output_clk;
  logic [DEPTH_BITS-1:0] output_depth_d;
  logic [SAMPLES-1:0]    output_mask_d;
  logic [DEPTH_BITS-1:0] output_depth_q;
  logic [SAMPLES-1:0]    output_mask_q;

  always_comb begin
    output_load = convert_valid_q;
    output_depth_d = lane_depth;
    output_mask_d = lane_mask;
    if (!bypass) begin
      output_load = wait_valid_q[wait_cycles - 3'd1];
      output_depth_d = '0;
      output_mask_d = '0;
      for (int k = 0; k < WAIT_ENTRIES; k++) begin
        if (read_entry == 3'(k)) begin
          output_depth_d = entry_depth[k];
          output_mask_d = entry_mask[k];
        end
      end
    end
  end

  zpe_clock_gate u_gate_output (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_depth_q <= output_depth_d;
    output_mask_q <= output_mask_d;
  end

  // SOUTH EDGE
  // The north results pass on the edge that registers this tile's own results.

  logic [TILE_DEPTH_W-1:0] pass_depth_q;
  logic [SAMPLES-1:0]      pass_mask_q;

  always_ff @(posedge output_clk) begin
    pass_depth_q <= up_depth;
    pass_mask_q <= up_mask;
  end

  assign own_depth = output_depth_q;
  assign own_mask = output_mask_q;
  assign pass_depth = pass_depth_q;
  assign pass_mask = pass_mask_q;

  // SCAN

  assign scan_en_out = scan_en;
  assign scan_out = '0;

endmodule
