// Chain launch registers for the north and south tile rows.
module zpe_launch
  import zpe_pkg::*;
#(
  parameter int BEAT_W = CB_END - CB_FORMAT_LSB
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      request_valid,
  input  logic                      request_zero,
  input  logic [1:0]                request_select,
  input  logic                      request_mode,
  input  logic [SLOTS*SLOT_W-1:0]   request_slots,
  input  logic [3:0][127:0]         read_data,
  output logic [ATTR_W-1:0]         record_attr,

  input  logic                      beat,
  input  logic [BEAT_W-1:0]         beat_config,

  output logic [CHAIN_W-1:0]        north_chain,
  output logic [CHAIN_W-1:0]        south_chain
);

  localparam int ROW_SLOTS_W = CHAIN_SLOTS * SLOT_W;
  localparam int PAYLOAD_W = CHAIN_W - CH_MODE;
  localparam int RECORD_W = CH_SLOT_LSB - CH_DZDX_LSB;

  // RECORD AND SLOTS

  logic [127:0]                    word;
  logic [RECORD_W-1:0]             record;
  logic [SLOTS*SLOT_W-1:0]         slots;
  logic                            unused_word;

  assign word = read_data[request_select];
  assign record = request_zero ? '0 : word[RECORD_W-1:0];
  assign record_attr = request_zero ? '0 : word[WORD_ATTR_LSB +: ATTR_W];
  assign unused_word = ^word[127:WORD_ATTR_LSB+ATTR_W];

  // A request beyond the record count is sent with zero coverage
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    assign slots[k * SLOT_W +: 2 * POS_W] = request_slots[k * SLOT_W +: 2 * POS_W];
    assign slots[k * SLOT_W + 2 * POS_W +: SAMPLES] = request_zero ? '0 : request_slots[k * SLOT_W + 2 * POS_W +: SAMPLES];
  end

  // NORTH CHAIN (E2)

  logic                   north_valid;
  logic                   north_config;
  logic [PAYLOAD_W-1:0]   north_payload;
  logic [PAYLOAD_W-1:0]   north_payload_d;
  logic [ROW_SLOTS_W-1:0] south_slots;
  logic [ROW_SLOTS_W-1:0] south_slots_d;
  logic                   north_clk;

  // A configuration beat carries the same payload on both rows
  assign north_payload_d = beat ? PAYLOAD_W'({beat_config, 1'b0}) : {slots[ROW_SLOTS_W-1:0], record, request_mode};
  assign south_slots_d = beat ? north_payload_d[PAYLOAD_W-1 -: ROW_SLOTS_W] : slots[SLOTS*SLOT_W-1 -: ROW_SLOTS_W];

  always_ff @(posedge clk) begin
    if (rst) begin
      north_valid <= 1'b0;
      north_config <= 1'b0;
    end else begin
      north_valid <= request_valid;
      north_config <= beat;
    end
  end

  zpe_clock_gate u_gate_north (
    .clk       (clk),
    .enable    (request_valid | beat),
    .scan_en   (scan_en),
    .gated_clk (north_clk)
  );

  always_ff @(posedge north_clk) begin
    north_payload <= north_payload_d;
    south_slots <= south_slots_d;
  end

  assign north_chain = {north_payload, north_config, north_valid, rst};

  // SOUTH CHAIN (E3)

  logic                 south_reset;
  logic                 south_valid;
  logic                 south_config;
  logic [PAYLOAD_W-1:0] south_payload;
  logic                 south_clk;

  always_ff @(posedge clk) begin
    south_reset <= rst;
    if (rst) begin
      south_valid <= 1'b0;
      south_config <= 1'b0;
    end else begin
      south_valid <= north_valid;
      south_config <= north_config;
    end
  end

  zpe_clock_gate u_gate_south (
    .clk       (clk),
    .enable    (north_valid | north_config),
    .scan_en   (scan_en),
    .gated_clk (south_clk)
  );

  always_ff @(posedge south_clk) begin
    south_payload <= {south_slots, north_payload[PAYLOAD_W-ROW_SLOTS_W-1:0]};
  end

  assign south_chain = {south_payload, south_config, south_valid, south_reset};

endmodule
