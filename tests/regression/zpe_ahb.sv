// AHB-Lite register slave with the staging registers and the fabric side of the status read.
module zpe_ahb
  import zpe_pkg::*;
#(
  parameter int CONFIG_W = CB_END - CB_FORMAT_LSB + 3 * 32,
  parameter int SNAPSHOT_W = 7 + 2 * 32
) (
  input  logic                  hclk,
  input  logic                  hresetn,

  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic [31:0]           ahb_hrdata,

  output logic [CONFIG_W-1:0]   staging,
  output logic                  commit_start,
  output logic                  commit_apply,
  output logic                  commit_clear,
  input  logic                  commit_busy,

  output logic                  status_request,
  input  logic                  status_acknowledge,   // compute domain
  input  logic [SNAPSHOT_W-1:0] snapshot,             // compute domain
  input  logic                  compute_rst           // compute domain
);

  localparam int CFG_FORMAT = CB_FORMAT_LSB - CB_FORMAT_LSB;
  localparam int CFG_ZMIN = CB_ZMIN_LSB - CB_FORMAT_LSB;
  localparam int CFG_ZMAX = CB_ZMAX_LSB - CB_FORMAT_LSB;
  localparam int CFG_PIXEL = CB_PIXEL_LSB - CB_FORMAT_LSB;
  localparam int CFG_QUAD = CB_QUAD_LSB - CB_FORMAT_LSB;
  localparam int CFG_SLOPE = CB_END - CB_FORMAT_LSB;
  localparam int CFG_CONST = CFG_SLOPE + 32;
  localparam int CFG_CLAMP = CFG_CONST + 32;

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_FORMAT = 10'h004;
  localparam logic [9:0] ADDR_ZMIN = 10'h005;
  localparam logic [9:0] ADDR_ZMAX = 10'h006;
  localparam logic [9:0] ADDR_SLOPE = 10'h007;
  localparam logic [9:0] ADDR_CONST = 10'h008;
  localparam logic [9:0] ADDR_CLAMP = 10'h009;
  localparam logic [9:0] ADDR_OFFSET = 10'h010;
  localparam logic [9:0] ADDR_COMMIT = 10'h020;
  localparam logic [9:0] ADDR_STATUS = 10'h021;
  localparam logic [9:0] ADDR_PRIM_COUNT = 10'h022;
  localparam logic [9:0] ADDR_QUAD_COUNT = 10'h023;

  localparam logic [31:0] RANGE_LIMIT = 32'h8000_0000;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  localparam logic [2:0] HSIZE_BYTE = 3'b000;
  localparam logic [2:0] HSIZE_HALFWORD = 3'b001;

  // COMPUTE DOMAIN INPUTS

  logic acknowledge_sync;
  logic compute_in_reset;

  zpe_sync #(.WIDTH(2)) u_sync (
    .clk      (hclk),
    .data_in  ({status_acknowledge, compute_rst}),
    .data_out ({acknowledge_sync, compute_in_reset})
  );

  // BYTE LANES
  // A halfword takes its lanes from address bit 1 alone, and a size wider than the bus is taken as a word.

  logic [9:0] word_address;
  logic [3:0] lanes;

  assign word_address = ahb_haddr[11:2];

  always_comb begin
    case (ahb_hsize)
      HSIZE_BYTE:     lanes = 4'b0001 << ahb_haddr[1:0];
      HSIZE_HALFWORD: lanes = ahb_haddr[1] ? 4'b1100 : 4'b0011;
      default:        lanes = 4'b1111;
    endcase
  end

  // DATA PHASE

  logic       start;
  logic       start_compute_read;
  logic       start_commit_write;
  logic       data_valid;
  logic       data_write;
  logic [9:0] data_address;
  logic [3:0] data_lanes;
  logic       data_end;
  logic       commit_write;
  logic       commit_hold;

  assign start = ahb_hsel & ((ahb_htrans == HTRANS_NONSEQ) | (ahb_htrans == HTRANS_SEQ)) & ahb_hready;
  assign start_compute_read = !ahb_hwrite & (word_address >= ADDR_STATUS) & (word_address <= ADDR_QUAD_COUNT);
  assign start_commit_write = ahb_hwrite & (word_address == ADDR_COMMIT) & lanes[0];

  // A write of COMMIT that leaves byte 0 alone starts nothing and never waits
  assign data_end = data_valid & ahb_hreadyout & ahb_hready;
  assign commit_write = data_write & (data_address == ADDR_COMMIT) & data_lanes[0];

  assign commit_start = data_end & commit_write & (ahb_hwdata[0] | ahb_hwdata[1]);
  assign commit_apply = ahb_hwdata[0];
  assign commit_clear = ahb_hwdata[1];

  // A commit write that follows one that starts a commit on this edge must wait as well
  assign commit_hold = commit_busy | commit_start;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_valid <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      status_request <= 1'b0;
    end else if (data_valid & !ahb_hreadyout) begin
      // Wait states
      if (ahb_hresp) begin
        ahb_hreadyout <= 1'b1;
      end else if (commit_write) begin
        ahb_hreadyout <= !commit_busy;
      end else if (status_request & acknowledge_sync) begin
        ahb_hreadyout <= 1'b1;
        status_request <= 1'b0;
      end else if (compute_in_reset) begin
        ahb_hresp <= 1'b1;
        status_request <= 1'b0;
      end else if (!acknowledge_sync) begin
        status_request <= 1'b1;
      end
    end else if (ahb_hready) begin
      // Address phase
      data_valid <= start;
      ahb_hreadyout <= !(start & (start_compute_read | start_commit_write & commit_hold));
      ahb_hresp <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_hready & ahb_hreadyout) begin
      data_write <= ahb_hwrite;
      data_address <= word_address;
      data_lanes <= lanes;
    end
  end

  // STAGING REGISTERS

  logic [1:0]  format_q;
  logic [31:0] zmin_q;
  logic [31:0] zmax_q;
  logic [31:0] slope_q;
  logic [31:0] const_q;
  logic [31:0] clamp_q;
  logic [3:0]  pixel_x_q [SAMPLES];
  logic [3:0]  pixel_y_q [SAMPLES];
  logic [4:0]  quad_x_q [SAMPLES];
  logic [4:0]  quad_y_q [SAMPLES];

  logic        write_end;
  logic [31:0] lane_mask;
  logic [31:0] zmin_merged;
  logic [31:0] zmax_merged;

  assign write_end = data_end & data_write;

  for (genvar b = 0; b < 4; b++) begin : g_lane_mask
    assign lane_mask[8 * b +: 8] = {8{data_lanes[b]}};
  end

  // The range bound applies to the merged word
  assign zmin_merged = ahb_hwdata & lane_mask | zmin_q & ~lane_mask;
  assign zmax_merged = ahb_hwdata & lane_mask | zmax_q & ~lane_mask;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      format_q <= FMT_D16;
      zmin_q <= ZMIN_RESET;
      zmax_q <= ZMAX_RESET;
      slope_q <= '0;
      const_q <= '0;
      clamp_q <= '0;
    end else if (write_end) begin
      case (data_address)
        ADDR_FORMAT: format_q <= data_lanes[0] ? ahb_hwdata[1:0] : format_q;
        ADDR_ZMIN:   zmin_q <= (zmin_merged > RANGE_LIMIT) ? RANGE_LIMIT : zmin_merged;
        ADDR_ZMAX:   zmax_q <= (zmax_merged > RANGE_LIMIT) ? RANGE_LIMIT : zmax_merged;
        ADDR_SLOPE:  slope_q <= ahb_hwdata & lane_mask | slope_q & ~lane_mask;
        ADDR_CONST:  const_q <= ahb_hwdata & lane_mask | const_q & ~lane_mask;
        ADDR_CLAMP:  clamp_q <= ahb_hwdata & lane_mask | clamp_q & ~lane_mask;
        default:     ;
      endcase
    end
  end

  for (genvar s = 0; s < SAMPLES; s++) begin : g_offset
    always_ff @(posedge hclk) begin
      if (!hresetn) begin
        pixel_x_q[s] <= pixel_x_reset(s);
        pixel_y_q[s] <= pixel_y_reset(s);
        quad_x_q[s] <= quad_x_reset(s);
        quad_y_q[s] <= quad_y_reset(s);
      end else if (write_end & (data_address == ADDR_OFFSET + 10'(s))) begin
        if (data_lanes[0]) begin
          pixel_x_q[s] <= ahb_hwdata[3:0];
          pixel_y_q[s] <= ahb_hwdata[7:4];
        end
        if (data_lanes[1]) begin
          quad_x_q[s] <= ahb_hwdata[12:8];
        end
        if (data_lanes[2]) begin
          quad_y_q[s] <= ahb_hwdata[20:16];
        end
      end
    end

    assign staging[CFG_PIXEL + 8 * s +: 8] = {pixel_y_q[s], pixel_x_q[s]};
    assign staging[CFG_QUAD + 10 * s +: 10] = {quad_y_q[s], quad_x_q[s]};
  end

  assign staging[CFG_FORMAT +: 2] = format_q;
  assign staging[CFG_ZMIN +: 32] = zmin_q;
  assign staging[CFG_ZMAX +: 32] = zmax_q;
  assign staging[CFG_SLOPE +: 32] = slope_q;
  assign staging[CFG_CONST +: 32] = const_q;
  assign staging[CFG_CLAMP +: 32] = clamp_q;

  // READ DATA

  always_comb begin
    ahb_hrdata = '0;
    case (data_address)
      ADDR_ID:         ahb_hrdata = ID_VALUE;
      ADDR_FORMAT:     ahb_hrdata[1:0] = format_q;
      ADDR_ZMIN:       ahb_hrdata = zmin_q;
      ADDR_ZMAX:       ahb_hrdata = zmax_q;
      ADDR_SLOPE:      ahb_hrdata = slope_q;
      ADDR_CONST:      ahb_hrdata = const_q;
      ADDR_CLAMP:      ahb_hrdata = clamp_q;
      ADDR_COMMIT:     ahb_hrdata[0] = commit_busy;
      ADDR_STATUS:     ahb_hrdata[7:0] = {snapshot[6:3], 1'b0, snapshot[2:0]};
      ADDR_PRIM_COUNT: ahb_hrdata = snapshot[38:7];
      ADDR_QUAD_COUNT: ahb_hrdata = snapshot[70:39];
      default:         ;
    endcase
    for (int s = 0; s < SAMPLES; s++) begin
      if (data_address == ADDR_OFFSET + 10'(s)) begin
        ahb_hrdata[3:0] = pixel_x_q[s];
        ahb_hrdata[7:4] = pixel_y_q[s];
        ahb_hrdata[12:8] = quad_x_q[s];
        ahb_hrdata[20:16] = quad_y_q[s];
      end
    end
  end

endmodule
