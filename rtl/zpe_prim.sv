// Record write path with the input register, the bias unit and the SRAM write.
module zpe_prim
  import zpe_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                prim_accept,
  input  logic [PRIM_W-1:0]   prim_data,
  input  logic                fill_bin,
  input  logic [8:0]          fill_index,
  input  logic                fill_store,
  input  logic                fill_close,
  input  logic                fill_records,

  input  logic [1:0]          record_format,
  input  logic [3*32-1:0]     record_bias,

  output logic                land_valid,
  output logic                land_store,
  output logic                land_close,
  output logic                land_records,
  output logic                land_bin,

  output logic [3:0]          write_enable,
  output logic [7:0]          write_address,
  output logic [127:0]        write_data
);

  localparam int INFO_W = 13;                 // records, close, store, bin, index
  localparam int STORED_W = WORD_ATTR_LSB + ATTR_W;

  // INPUT REGISTER

  logic                input_valid;
  logic [STORED_W-1:0] input_word;             // stored word layout
  logic                input_bias_en;
  logic [ZEXP_W-1:0]   input_zexp;
  logic [INFO_W-1:0]   input_info;
  logic                input_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= prim_accept;
    end
  end

  zpe_clock_gate u_gate_input (
    .clk       (clk),
    .enable    (prim_accept),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_word <= {prim_data[PRIM_ATTR_LSB +: ATTR_W], prim_data[WORD_ATTR_LSB-1:0]};
    input_bias_en <= prim_data[PRIM_BIAS_BIT];
    input_zexp <= prim_data[PRIM_ZEXP_LSB +: ZEXP_W];
    input_info <= {fill_records, fill_close, fill_store, fill_bin, fill_index};
  end

  // BIAS UNIT

  logic [8:0]        land_index;
  logic [PRIM_W-1:0] land_word;
  logic              unused_word;

  zpe_bias #(
    .TAG_BITS (INFO_W)
  ) u_bias (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (input_valid),
    .in_word        (input_word),
    .in_bias_en     (input_bias_en),
    .in_format      (record_format),
    .in_zexp        (input_zexp),
    .in_slope_scale (record_bias[0 +: 32]),
    .in_const_bias  (record_bias[32 +: 32]),
    .in_bias_clamp  (record_bias[64 +: 32]),
    .in_tag         (input_info),
    .out_valid      (land_valid),
    .out_word       (land_word),
    .out_tag        ({land_records, land_close, land_store, land_bin, land_index})
  );

  // SRAM WRITE

  // The bias unit's output register drives the SRAMs, and the write lands on the next edge
  for (genvar i = 0; i < 4; i++) begin : g_write
    assign write_enable[i] = land_valid & land_store & ({land_bin, land_index[8]} == 2'(i));
  end

  assign write_address = land_index[7:0];
  assign write_data = {{(128 - STORED_W){1'b0}}, land_word[STORED_W-1:0]};
  assign unused_word = ^land_word[PRIM_W-1:STORED_W];

endmodule
