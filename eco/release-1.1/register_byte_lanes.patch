--- a/rtl/zpe_ahb.sv
+++ b/rtl/zpe_ahb.sv
@@ -9,9 +9,10 @@
   input  logic                  hresetn,
 
   input  logic                  ahb_hsel,
-  input  logic [11:2]           ahb_haddr,
+  input  logic [11:0]           ahb_haddr,
   input  logic [1:0]            ahb_htrans,
   input  logic                  ahb_hwrite,
+  input  logic [2:0]            ahb_hsize,
   input  logic [31:0]           ahb_hwdata,
   input  logic                  ahb_hready,
   output logic                  ahb_hreadyout,
@@ -58,6 +59,9 @@
   localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
   localparam logic [1:0] HTRANS_SEQ = 2'b11;
 
+  localparam logic [2:0] HSIZE_BYTE = 3'b000;
+  localparam logic [2:0] HSIZE_HALFWORD = 3'b001;
+
   // COMPUTE DOMAIN INPUTS
 
   logic acknowledge_sync;
@@ -69,6 +73,22 @@
     .data_out ({acknowledge_sync, compute_in_reset})
   );
 
+  // BYTE LANES
+  // A halfword takes its lanes from address bit 1 alone, and a size wider than the bus is taken as a word.
+
+  logic [9:0] word_address;
+  logic [3:0] lanes;
+
+  assign word_address = ahb_haddr[11:2];
+
+  always_comb begin
+    case (ahb_hsize)
+      HSIZE_BYTE:     lanes = 4'b0001 << ahb_haddr[1:0];
+      HSIZE_HALFWORD: lanes = ahb_haddr[1] ? 4'b1100 : 4'b0011;
+      default:        lanes = 4'b1111;
+    endcase
+  end
+
   // DATA PHASE
 
   logic       start;
@@ -77,16 +97,18 @@
   logic       data_valid;
   logic       data_write;
   logic [9:0] data_address;
+  logic [3:0] data_lanes;
   logic       data_end;
   logic       commit_write;
   logic       commit_hold;
 
   assign start = ahb_hsel & ((ahb_htrans == HTRANS_NONSEQ) | (ahb_htrans == HTRANS_SEQ)) & ahb_hready;
-  assign start_compute_read = !ahb_hwrite & (ahb_haddr >= ADDR_STATUS) & (ahb_haddr <= ADDR_QUAD_COUNT);
-  assign start_commit_write = ahb_hwrite & (ahb_haddr == ADDR_COMMIT);
+  assign start_compute_read = !ahb_hwrite & (word_address >= ADDR_STATUS) & (word_address <= ADDR_QUAD_COUNT);
+  assign start_commit_write = ahb_hwrite & (word_address == ADDR_COMMIT) & lanes[0];
 
+  // A write of COMMIT that leaves byte 0 alone starts nothing and never waits
   assign data_end = data_valid & ahb_hreadyout & ahb_hready;
-  assign commit_write = data_write & (data_address == ADDR_COMMIT);
+  assign commit_write = data_write & (data_address == ADDR_COMMIT) & data_lanes[0];
 
   assign commit_start = data_end & commit_write & (ahb_hwdata[0] | ahb_hwdata[1]);
   assign commit_apply = ahb_hwdata[0];
@@ -127,7 +149,8 @@
   always_ff @(posedge hclk) begin
     if (ahb_hready & ahb_hreadyout) begin
       data_write <= ahb_hwrite;
-      data_address <= ahb_haddr;
+      data_address <= word_address;
+      data_lanes <= lanes;
     end
   end
 
@@ -145,10 +168,19 @@
   logic [4:0]  quad_y_q [SAMPLES];
 
   logic        write_end;
-  logic [31:0] range_data;
+  logic [31:0] lane_mask;
+  logic [31:0] zmin_merged;
+  logic [31:0] zmax_merged;
 
   assign write_end = data_end & data_write;
-  assign range_data = (ahb_hwdata > RANGE_LIMIT) ? RANGE_LIMIT : ahb_hwdata;
+
+  for (genvar b = 0; b < 4; b++) begin : g_lane_mask
+    assign lane_mask[8 * b +: 8] = {8{data_lanes[b]}};
+  end
+
+  // The range bound applies to the merged word
+  assign zmin_merged = ahb_hwdata & lane_mask | zmin_q & ~lane_mask;
+  assign zmax_merged = ahb_hwdata & lane_mask | zmax_q & ~lane_mask;
 
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
@@ -160,12 +192,12 @@
       clamp_q <= '0;
     end else if (write_end) begin
       case (data_address)
-        ADDR_FORMAT: format_q <= ahb_hwdata[1:0];
-        ADDR_ZMIN:   zmin_q <= range_data;
-        ADDR_ZMAX:   zmax_q <= range_data;
-        ADDR_SLOPE:  slope_q <= ahb_hwdata;
-        ADDR_CONST:  const_q <= ahb_hwdata;
-        ADDR_CLAMP:  clamp_q <= ahb_hwdata;
+        ADDR_FORMAT: format_q <= data_lanes[0] ? ahb_hwdata[1:0] : format_q;
+        ADDR_ZMIN:   zmin_q <= (zmin_merged > RANGE_LIMIT) ? RANGE_LIMIT : zmin_merged;
+        ADDR_ZMAX:   zmax_q <= (zmax_merged > RANGE_LIMIT) ? RANGE_LIMIT : zmax_merged;
+        ADDR_SLOPE:  slope_q <= ahb_hwdata & lane_mask | slope_q & ~lane_mask;
+        ADDR_CONST:  const_q <= ahb_hwdata & lane_mask | const_q & ~lane_mask;
+        ADDR_CLAMP:  clamp_q <= ahb_hwdata & lane_mask | clamp_q & ~lane_mask;
         default:     ;
       endcase
     end
@@ -179,10 +211,16 @@
         quad_x_q[s] <= quad_x_reset(s);
         quad_y_q[s] <= quad_y_reset(s);
       end else if (write_end & (data_address == ADDR_OFFSET + 10'(s))) begin
-        pixel_x_q[s] <= ahb_hwdata[3:0];
-        pixel_y_q[s] <= ahb_hwdata[7:4];
-        quad_x_q[s] <= ahb_hwdata[12:8];
-        quad_y_q[s] <= ahb_hwdata[20:16];
+        if (data_lanes[0]) begin
+          pixel_x_q[s] <= ahb_hwdata[3:0];
+          pixel_y_q[s] <= ahb_hwdata[7:4];
+        end
+        if (data_lanes[1]) begin
+          quad_x_q[s] <= ahb_hwdata[12:8];
+        end
+        if (data_lanes[2]) begin
+          quad_y_q[s] <= ahb_hwdata[20:16];
+        end
       end
     end
 
--- a/rtl/zpe.sv
+++ b/rtl/zpe.sv
@@ -51,10 +51,10 @@
   localparam int CONFIG_W = BEAT_W + 3 * 32;
   localparam int SNAPSHOT_W = 7 + 2 * 32;
 
-  // Size, burst, protection and byte lane are not decoded, and the top's own scan chains are stitched in layout
+  // Burst and protection are not decoded, and the top's own scan chains are stitched in layout
   logic unused_inputs;
 
-  assign unused_inputs = ^{ahb_hsize, ahb_hburst, ahb_hprot, ahb_haddr[1:0], scan_in[10:8]};
+  assign unused_inputs = ^{ahb_hburst, ahb_hprot, scan_in[10:8]};
 
   // COMPUTE RESET
 
@@ -86,9 +86,10 @@
     .hclk               (hclk),
     .hresetn            (hresetn),
     .ahb_hsel           (ahb_hsel),
-    .ahb_haddr          (ahb_haddr[11:2]),
+    .ahb_haddr          (ahb_haddr),
     .ahb_htrans         (ahb_htrans),
     .ahb_hwrite         (ahb_hwrite),
+    .ahb_hsize          (ahb_hsize),
     .ahb_hwdata         (ahb_hwdata),
     .ahb_hready         (ahb_hready),
     .ahb_hreadyout      (ahb_hreadyout),
