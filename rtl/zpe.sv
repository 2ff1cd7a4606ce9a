// Top level of the depth plane evaluator.
module zpe
  import zpe_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          hclk,
  input  logic                          hresetn,

  // PRIMITIVE PORT
  input  logic                          prim_valid,
  output logic                          prim_ready,
  input  logic [PRIM_W-1:0]             prim_data,

  // QUAD REQUEST PORT
  input  logic                          quad_valid,
  output logic                          quad_ready,
  input  logic [QUAD_W-1:0]             quad_data,

  // RESULT PORT
  output logic                          res_valid,
  output logic [TAG_W-1:0]              res_tag,
  output logic [ATTR_W-1:0]             res_attr,
  output logic [RES_DEPTH_W-1:0]        res_depth,
  output logic [SLOTS*SAMPLES-1:0]      res_mask,
  input  logic                          res_credit,
  input  logic                          res_idle,

  // REGISTER SLAVE
  input  logic                          ahb_hsel,
  input  logic [11:0]                   ahb_haddr,
  input  logic [1:0]                    ahb_htrans,
  input  logic                          ahb_hwrite,
  input  logic [2:0]                    ahb_hsize,
  input  logic [2:0]                    ahb_hburst,
  input  logic [3:0]                    ahb_hprot,
  input  logic [31:0]                   ahb_hwdata,
  input  logic                          ahb_hready,
  output logic                          ahb_hreadyout,
  output logic                          ahb_hresp,
  output logic [31:0]                   ahb_hrdata,

  // SCAN
  input  logic                          scan_en,
  input  logic [10:0]                   scan_in,
  output logic [10:0]                   scan_out
);

  localparam int BEAT_W = CB_END - CB_FORMAT_LSB;
  localparam int CONFIG_W = BEAT_W + 3 * 32;
  localparam int SNAPSHOT_W = 7 + 2 * 32;

  // Burst and protection are not decoded, and the top's own scan chains are stitched in layout
  logic unused_inputs;

  assign unused_inputs = ^{ahb_hburst, ahb_hprot, scan_in[10:8]};

  // COMPUTE RESET

  logic ready_rst;
  logic rst;

  zpe_reset u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .ready_rst (ready_rst),
    .rst       (rst)
  );

  // REGISTER SLAVE AND COMMIT

  logic [CONFIG_W-1:0]   staging;
  logic                  commit_start;
  logic                  commit_apply;
  logic                  commit_clear;
  logic                  commit_busy;
  logic                  commit_request;
  logic                  commit_acknowledge;
  logic [CONFIG_W+1:0]   commit_buffer;
  logic                  status_request;
  logic                  status_acknowledge;
  logic [SNAPSHOT_W-1:0] snapshot;

  zpe_ahb u_ahb (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .staging            (staging),
    .commit_start       (commit_start),
    .commit_apply       (commit_apply),
    .commit_clear       (commit_clear),
    .commit_busy        (commit_busy),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .snapshot           (snapshot),
    .compute_rst        (rst)
  );

  zpe_commit u_commit (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .scan_en     (scan_en),
    .start       (commit_start),
    .apply       (commit_apply),
    .clear       (commit_clear),
    .staging     (staging),
    .busy        (commit_busy),
    .request     (commit_request),
    .acknowledge (commit_acknowledge),
    .buffer      (commit_buffer)
  );

  // APPLIED CONFIGURATION AND STATUS

  logic [CONFIG_W-1:0] applied;
  logic                apply;
  logic                clear;
  logic                overflow;
  logic                out_of_range;
  logic                land_valid;
  logic                land_store;
  logic                quad_accept;
  logic                request_accepted;
  logic [1:0][1:0]     bin_state;

  zpe_apply u_apply (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .request     (commit_request),
    .buffer      (commit_buffer),
    .acknowledge (commit_acknowledge),
    .applied     (applied),
    .apply       (apply),
    .clear       (clear)
  );

  zpe_status u_status (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .apply        (apply),
    .clear        (clear),
    .overflow     (overflow),
    .out_of_range (out_of_range),
    .stored       (land_valid & land_store),
    .accepted     (request_accepted),
    .bin_state    (bin_state),
    .request      (status_request),
    .acknowledge  (status_acknowledge),
    .snapshot     (snapshot)
  );

  // BIN CONTROL

  logic            prim_accept;
  logic            fill_bin;
  logic [8:0]      fill_index;
  logic            fill_store;
  logic            fill_close;
  logic            fill_records;
  logic [1:0]      bind_enable;
  logic            land_close;
  logic            land_records;
  logic            land_bin;
  logic            credit_ok;
  logic            read_bin;
  logic            release_valid;
  logic            release_bin;
  logic [1:0][9:0] bin_count;
  logic            beat;

  zpe_bins u_bins (
    .clk           (clk),
    .rst           (rst),
    .ready_rst     (ready_rst),
    .prim_valid    (prim_valid),
    .prim_end      (prim_data[PRIM_END_BIT]),
    .prim_marker   (prim_data[PRIM_MARKER_BIT]),
    .prim_ready    (prim_ready),
    .prim_accept   (prim_accept),
    .fill_bin      (fill_bin),
    .fill_index    (fill_index),
    .fill_store    (fill_store),
    .fill_close    (fill_close),
    .fill_records  (fill_records),
    .bind_enable   (bind_enable),
    .overflow      (overflow),
    .land_valid    (land_valid),
    .land_close    (land_close),
    .land_records  (land_records),
    .land_bin      (land_bin),
    .quad_valid    (quad_valid),
    .quad_last     (quad_data[QUAD_LAST_BIT]),
    .credit_ok     (credit_ok),
    .quad_ready    (quad_ready),
    .quad_accept   (quad_accept),
    .read_bin      (read_bin),
    .release_valid (release_valid),
    .release_bin   (release_bin),
    .bin_count     (bin_count),
    .bin_state     (bin_state),
    .apply         (apply),
    .beat          (beat)
  );

  logic [1:0]        record_format;
  logic [3*32-1:0]   record_bias;
  logic [BEAT_W-1:0] beat_config;

  zpe_bind u_bind (
    .clk           (clk),
    .scan_en       (scan_en),
    .bind_enable   (bind_enable),
    .applied       (applied),
    .record_format (record_format),
    .record_bias   (record_bias),
    .read_bin      (read_bin),
    .beat_config   (beat_config)
  );

  zpe_credit u_credit (
    .clk         (clk),
    .rst         (rst),
    .quad_accept (quad_accept),
    .accepted    (request_accepted),
    .res_credit  (res_credit),
    .res_idle    (res_idle),
    .credit_ok   (credit_ok)
  );

  // RECORD WRITE PATH

  logic [3:0]   write_enable;
  logic [7:0]   write_address;
  logic [127:0] write_data;

  zpe_prim u_prim (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .prim_accept   (prim_accept),
    .prim_data     (prim_data),
    .fill_bin      (fill_bin),
    .fill_index    (fill_index),
    .fill_store    (fill_store),
    .fill_close    (fill_close),
    .fill_records  (fill_records),
    .record_format (record_format),
    .record_bias   (record_bias),
    .land_valid    (land_valid),
    .land_store    (land_store),
    .land_close    (land_close),
    .land_records  (land_records),
    .land_bin      (land_bin),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // REQUEST PATH

  logic [3:0]              read_enable;
  logic [7:0]              read_address;
  logic                    request_valid;
  logic                    request_zero;
  logic [1:0]              request_select;
  logic                    request_mode;
  logic [TAG_W-1:0]        request_tag;
  logic [SLOTS*SLOT_W-1:0] request_slots;

  zpe_request u_request (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .quad_accept    (quad_accept),
    .quad_data      (quad_data),
    .read_bin       (read_bin),
    .bin_count      (bin_count),
    .accepted       (request_accepted),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .release_valid  (release_valid),
    .release_bin    (release_bin),
    .out_of_range   (out_of_range),
    .request_valid  (request_valid),
    .request_zero   (request_zero),
    .request_select (request_select),
    .request_mode   (request_mode),
    .request_tag    (request_tag),
    .request_slots  (request_slots)
  );

  // SRAMS

  // Bin b is held in SRAMs 2b and 2b + 1. Reads and writes never meet in one SRAM, so the write wins the address.
  logic [3:0][127:0] read_data;

  zpe_sram u_sram_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (write_enable[0] | read_enable[0]),
    .write_enable (write_enable[0]),
    .address      (write_enable[0] ? write_address : read_address),
    .write_data   (write_data),
    .read_data    (read_data[0])
  );

  zpe_sram u_sram_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (write_enable[1] | read_enable[1]),
    .write_enable (write_enable[1]),
    .address      (write_enable[1] ? write_address : read_address),
    .write_data   (write_data),
    .read_data    (read_data[1])
  );

  zpe_sram u_sram_2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (write_enable[2] | read_enable[2]),
    .write_enable (write_enable[2]),
    .address      (write_enable[2] ? write_address : read_address),
    .write_data   (write_data),
    .read_data    (read_data[2])
  );

  zpe_sram u_sram_3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (write_enable[3] | read_enable[3]),
    .write_enable (write_enable[3]),
    .address      (write_enable[3] ? write_address : read_address),
    .write_data   (write_data),
    .read_data    (read_data[3])
  );

  // CHAIN LAUNCH AND SIDEBAND

  logic [ATTR_W-1:0]  record_attr;
  logic [CHAIN_W-1:0] north_chain;
  logic [CHAIN_W-1:0] south_chain;

  zpe_launch u_launch (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .request_valid  (request_valid),
    .request_zero   (request_zero),
    .request_select (request_select),
    .request_mode   (request_mode),
    .request_slots  (request_slots),
    .read_data      (read_data),
    .record_attr    (record_attr),
    .beat           (beat),
    .beat_config    (beat_config),
    .north_chain    (north_chain),
    .south_chain    (south_chain)
  );

  zpe_sideband u_sideband (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .request_valid (request_valid),
    .request_tag   (request_tag),
    .record_attr   (record_attr),
    .res_valid     (res_valid),
    .res_tag       (res_tag),
    .res_attr      (res_attr)
  );

  // TILE ARRAY

  // Row r joins the four chains of its tiles into scan chains 4r to 4r + 3
  // The north row's pass outputs and the chain and scan enable beyond the east column are left open
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][TILE_COLS:0][CHAIN_W-1:0]      chain;
  logic [1:0][TILE_COLS:0]                   tile_scan_en;
  logic [1:0][TILE_COLS:0][3:0]              tile_scan;
  logic [TILE_COLS-1:0][TILE_DEPTH_W-1:0]    north_depth;
  logic [TILE_COLS-1:0][SAMPLES-1:0]         north_mask;
  logic [TILE_COLS-1:0][TILE_DEPTH_W-1:0]    north_pass_depth;
  logic [TILE_COLS-1:0][SAMPLES-1:0]         north_pass_mask;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLOTS-1:0][TILE_DEPTH_W-1:0]        slot_depth;

  assign chain[0][0] = north_chain;
  assign chain[1][0] = south_chain;
  assign tile_scan_en[0][0] = scan_en;
  assign tile_scan_en[1][0] = scan_en;
  assign tile_scan[0][0] = scan_in[3:0];
  assign tile_scan[1][0] = scan_in[7:4];
  assign scan_out[3:0] = tile_scan[0][TILE_COLS];
  assign scan_out[7:4] = tile_scan[1][TILE_COLS];
  assign scan_out[10:8] = '0;

  // Bits 31:30 of every depth value are zero in every format
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    for (genvar s = 0; s < SAMPLES; s++) begin : g_sample
      assign res_depth[(k*SAMPLES+s)*DEPTH_W +: DEPTH_W] = {2'b00, slot_depth[k][s*RESULT_W +: RESULT_W]};
    end
  end

  // NORTH ROW

  zpe_tile u_tile_r0_c0 (
    .clk         (clk),
    .chain_in    (chain[0][0]),
    .chain_out   (chain[0][1]),
    .up_depth    ('0),
    .up_mask     ('0),
    .own_depth   (north_depth[0]),
    .own_mask    (north_mask[0]),
    .pass_depth  (north_pass_depth[0]),
    .pass_mask   (north_pass_mask[0]),
    .tile_column (3'd0),
    .scan_en     (tile_scan_en[0][0]),
    .scan_in     (tile_scan[0][0]),
    .scan_en_out (tile_scan_en[0][1]),
    .scan_out    (tile_scan[0][1])
  );

  zpe_tile u_tile_r0_c1 (
    .clk         (clk),
    .chain_in    (chain[0][1]),
    .chain_out   (chain[0][2]),
    .up_depth    ('0),
    .up_mask     ('0),
    .own_depth   (north_depth[1]),
    .own_mask    (north_mask[1]),
    .pass_depth  (north_pass_depth[1]),
    .pass_mask   (north_pass_mask[1]),
    .tile_column (3'd1),
    .scan_en     (tile_scan_en[0][1]),
    .scan_in     (tile_scan[0][1]),
    .scan_en_out (tile_scan_en[0][2]),
    .scan_out    (tile_scan[0][2])
  );

  zpe_tile u_tile_r0_c2 (
    .clk         (clk),
    .chain_in    (chain[0][2]),
    .chain_out   (chain[0][3]),
    .up_depth    ('0),
    .up_mask     ('0),
    .own_depth   (north_depth[2]),
    .own_mask    (north_mask[2]),
    .pass_depth  (north_pass_depth[2]),
    .pass_mask   (north_pass_mask[2]),
    .tile_column (3'd2),
    .scan_en     (tile_scan_en[0][2]),
    .scan_in     (tile_scan[0][2]),
    .scan_en_out (tile_scan_en[0][3]),
    .scan_out    (tile_scan[0][3])
  );

  zpe_tile u_tile_r0_c3 (
    .clk         (clk),
    .chain_in    (chain[0][3]),
    .chain_out   (chain[0][4]),
    .up_depth    ('0),
    .up_mask     ('0),
    .own_depth   (north_depth[3]),
    .own_mask    (north_mask[3]),
    .pass_depth  (north_pass_depth[3]),
    .pass_mask   (north_pass_mask[3]),
    .tile_column (3'd3),
    .scan_en     (tile_scan_en[0][3]),
    .scan_in     (tile_scan[0][3]),
    .scan_en_out (tile_scan_en[0][4]),
    .scan_out    (tile_scan[0][4])
  );

  zpe_tile u_tile_r0_c4 (
    .clk         (clk),
    .chain_in    (chain[0][4]),
    .chain_out   (chain[0][5]),
    .up_depth    ('0),
    .up_mask     ('0),
    .own_depth   (north_depth[4]),
    .own_mask    (north_mask[4]),
    .pass_depth  (north_pass_depth[4]),
    .pass_mask   (north_pass_mask[4]),
    .tile_column (3'd4),
    .scan_en     (tile_scan_en[0][4]),
    .scan_in     (tile_scan[0][4]),
    .scan_en_out (tile_scan_en[0][5]),
    .scan_out    (tile_scan[0][5])
  );

  zpe_tile u_tile_r0_c5 (
    .clk         (clk),
    .chain_in    (chain[0][5]),
    .chain_out   (chain[0][6]),
    .up_depth    ('0),
    .up_mask     ('0),
    .own_depth   (north_depth[5]),
    .own_mask    (north_mask[5]),
    .pass_depth  (north_pass_depth[5]),
    .pass_mask   (north_pass_mask[5]),
    .tile_column (3'd5),
    .scan_en     (tile_scan_en[0][5]),
    .scan_in     (tile_scan[0][5]),
    .scan_en_out (tile_scan_en[0][6]),
    .scan_out    (tile_scan[0][6])
  );

  zpe_tile u_tile_r0_c6 (
    .clk         (clk),
    .chain_in    (chain[0][6]),
    .chain_out   (chain[0][7]),
    .up_depth    ('0),
    .up_mask     ('0),
    .own_depth   (north_depth[6]),
    .own_mask    (north_mask[6]),
    .pass_depth  (north_pass_depth[6]),
    .pass_mask   (north_pass_mask[6]),
    .tile_column (3'd6),
    .scan_en     (tile_scan_en[0][6]),
    .scan_in     (tile_scan[0][6]),
    .scan_en_out (tile_scan_en[0][7]),
    .scan_out    (tile_scan[0][7])
  );

  zpe_tile u_tile_r0_c7 (
    .clk         (clk),
    .chain_in    (chain[0][7]),
    .chain_out   (chain[0][8]),
    .up_depth    ('0),
    .up_mask     ('0),
    .own_depth   (north_depth[7]),
    .own_mask    (north_mask[7]),
    .pass_depth  (north_pass_depth[7]),
    .pass_mask   (north_pass_mask[7]),
    .tile_column (3'd7),
    .scan_en     (tile_scan_en[0][7]),
    .scan_in     (tile_scan[0][7]),
    .scan_en_out (tile_scan_en[0][8]),
    .scan_out    (tile_scan[0][8])
  );

  // SOUTH ROW

  zpe_tile u_tile_r1_c0 (
    .clk         (clk),
    .chain_in    (chain[1][0]),
    .chain_out   (chain[1][1]),
    .up_depth    (north_depth[0]),
    .up_mask     (north_mask[0]),
    .own_depth   (slot_depth[8]),
    .own_mask    (res_mask[8 * SAMPLES +: SAMPLES]),
    .pass_depth  (slot_depth[0]),
    .pass_mask   (res_mask[0 * SAMPLES +: SAMPLES]),
    .tile_column (3'd0),
    .scan_en     (tile_scan_en[1][0]),
    .scan_in     (tile_scan[1][0]),
    .scan_en_out (tile_scan_en[1][1]),
    .scan_out    (tile_scan[1][1])
  );

  zpe_tile u_tile_r1_c1 (
    .clk         (clk),
    .chain_in    (chain[1][1]),
    .chain_out   (chain[1][2]),
    .up_depth    (north_depth[1]),
    .up_mask     (north_mask[1]),
    .own_depth   (slot_depth[9]),
    .own_mask    (res_mask[9 * SAMPLES +: SAMPLES]),
    .pass_depth  (slot_depth[1]),
    .pass_mask   (res_mask[1 * SAMPLES +: SAMPLES]),
    .tile_column (3'd1),
    .scan_en     (tile_scan_en[1][1]),
    .scan_in     (tile_scan[1][1]),
    .scan_en_out (tile_scan_en[1][2]),
    .scan_out    (tile_scan[1][2])
  );

  zpe_tile u_tile_r1_c2 (
    .clk         (clk),
    .chain_in    (chain[1][2]),
    .chain_out   (chain[1][3]),
    .up_depth    (north_depth[2]),
    .up_mask     (north_mask[2]),
    .own_depth   (slot_depth[10]),
    .own_mask    (res_mask[10 * SAMPLES +: SAMPLES]),
    .pass_depth  (slot_depth[2]),
    .pass_mask   (res_mask[2 * SAMPLES +: SAMPLES]),
    .tile_column (3'd2),
    .scan_en     (tile_scan_en[1][2]),
    .scan_in     (tile_scan[1][2]),
    .scan_en_out (tile_scan_en[1][3]),
    .scan_out    (tile_scan[1][3])
  );

  zpe_tile u_tile_r1_c3 (
    .clk         (clk),
    .chain_in    (chain[1][3]),
    .chain_out   (chain[1][4]),
    .up_depth    (north_depth[3]),
    .up_mask     (north_mask[3]),
    .own_depth   (slot_depth[11]),
    .own_mask    (res_mask[11 * SAMPLES +: SAMPLES]),
    .pass_depth  (slot_depth[3]),
    .pass_mask   (res_mask[3 * SAMPLES +: SAMPLES]),
    .tile_column (3'd3),
    .scan_en     (tile_scan_en[1][3]),
    .scan_in     (tile_scan[1][3]),
    .scan_en_out (tile_scan_en[1][4]),
    .scan_out    (tile_scan[1][4])
  );

  zpe_tile u_tile_r1_c4 (
    .clk         (clk),
    .chain_in    (chain[1][4]),
    .chain_out   (chain[1][5]),
    .up_depth    (north_depth[4]),
    .up_mask     (north_mask[4]),
    .own_depth   (slot_depth[12]),
    .own_mask    (res_mask[12 * SAMPLES +: SAMPLES]),
    .pass_depth  (slot_depth[4]),
    .pass_mask   (res_mask[4 * SAMPLES +: SAMPLES]),
    .tile_column (3'd4),
    .scan_en     (tile_scan_en[1][4]),
    .scan_in     (tile_scan[1][4]),
    .scan_en_out (tile_scan_en[1][5]),
    .scan_out    (tile_scan[1][5])
  );

  zpe_tile u_tile_r1_c5 (
    .clk         (clk),
    .chain_in    (chain[1][5]),
    .chain_out   (chain[1][6]),
    .up_depth    (north_depth[5]),
    .up_mask     (north_mask[5]),
    .own_depth   (slot_depth[13]),
    .own_mask    (res_mask[13 * SAMPLES +: SAMPLES]),
    .pass_depth  (slot_depth[5]),
    .pass_mask   (res_mask[5 * SAMPLES +: SAMPLES]),
    .tile_column (3'd5),
    .scan_en     (tile_scan_en[1][5]),
    .scan_in     (tile_scan[1][5]),
    .scan_en_out (tile_scan_en[1][6]),
    .scan_out    (tile_scan[1][6])
  );

  zpe_tile u_tile_r1_c6 (
    .clk         (clk),
    .chain_in    (chain[1][6]),
    .chain_out   (chain[1][7]),
    .up_depth    (north_depth[6]),
    .up_mask     (north_mask[6]),
    .own_depth   (slot_depth[14]),
    .own_mask    (res_mask[14 * SAMPLES +: SAMPLES]),
    .pass_depth  (slot_depth[6]),
    .pass_mask   (res_mask[6 * SAMPLES +: SAMPLES]),
    .tile_column (3'd6),
    .scan_en     (tile_scan_en[1][6]),
    .scan_in     (tile_scan[1][6]),
    .scan_en_out (tile_scan_en[1][7]),
    .scan_out    (tile_scan[1][7])
  );

  zpe_tile u_tile_r1_c7 (
    .clk         (clk),
    .chain_in    (chain[1][7]),
    .chain_out   (chain[1][8]),
    .up_depth    (north_depth[7]),
    .up_mask     (north_mask[7]),
    .own_depth   (slot_depth[15]),
    .own_mask    (res_mask[15 * SAMPLES +: SAMPLES]),
    .pass_depth  (slot_depth[7]),
    .pass_mask   (res_mask[7 * SAMPLES +: SAMPLES]),
    .tile_column (3'd7),
    .scan_en     (tile_scan_en[1][7]),
    .scan_in     (tile_scan[1][7]),
    .scan_en_out (tile_scan_en[1][8]),
    .scan_out    (tile_scan[1][8])
  );

endmodule
