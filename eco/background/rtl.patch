--- a/rtl/compounder.sv
+++ b/rtl/compounder.sv
@@ -119,6 +119,7 @@
   logic [7:0][3:0]             cfg_size_z_m1;
   logic [7:0][2:0][9:0]        cfg_source_size;
   logic [7:0][7:0]             cfg_weight;
+  logic [7:0]                  cfg_background;
   logic                        frame_start;
   logic                        frame_continuous;
   logic                        frame_busy;
@@ -159,7 +160,8 @@
     .cfg_size_y_m1    (cfg_size_y_m1),
     .cfg_size_z_m1    (cfg_size_z_m1),
     .cfg_source_size  (cfg_source_size),
-    .cfg_weight       (cfg_weight)
+    .cfg_weight       (cfg_weight),
+    .cfg_background   (cfg_background)
   );
 
   // source port and loader
@@ -760,6 +762,7 @@
       .sum_valid   (sum_valid[lane]),
       .sum         (sum[lane]),
       .wsum        (wsum[lane]),
+      .background  (cfg_background),
       .voxel_valid (voxel_valid[lane]),
       .voxel       (voxel[lane]),
       .busy        (normalizer_busy[lane])
--- a/rtl/normalizer.sv
+++ b/rtl/normalizer.sv
@@ -5,6 +5,7 @@
   input  logic        sum_valid,
   input  logic [19:0] sum,
   input  logic [11:0] wsum,
+  input  logic [7:0]  background,
 
   output logic        voxel_valid,
   output logic [7:0]  voxel,
@@ -93,7 +94,7 @@
     remainder_2 <= remainder_2_next;
     divisor_2 <= divisor_1;
     quotient_2 <= {quotient_1, quotient_2_next};
-    voxel <= zero_pipe[1] ? 8'd0 : {quotient_2, quotient_3_next};
+    voxel <= zero_pipe[1] ? background : {quotient_2, quotient_3_next};
   end
 
   assign busy = sum_valid | (|valid_pipe) | voxel_valid;
--- a/rtl/reg_table.sv
+++ b/rtl/reg_table.sv
@@ -35,7 +35,8 @@
   output logic [7:0][3:0]          cfg_size_y_m1,
   output logic [7:0][3:0]          cfg_size_z_m1,
   output logic [7:0][2:0][9:0]     cfg_source_size,
-  output logic [7:0][7:0]          cfg_weight
+  output logic [7:0][7:0]          cfg_weight,
+  output logic [7:0]               cfg_background
 );
 
   localparam logic [9:0] ADDR_CTRL = 10'h000;
@@ -45,12 +46,14 @@
   localparam logic [9:0] ADDR_FRAME_COUNT = 10'h004;
   localparam logic [9:0] ADDR_MISS_COUNT = 10'h005;
   localparam logic [9:0] ADDR_ID = 10'h006;
+  localparam logic [9:0] ADDR_BACKGROUND = 10'h007;
   localparam logic [3:0] INDEX_OFFSET = 4'd12;
   localparam logic [3:0] INDEX_FOOTPRINT = 4'd13;
   localparam logic [3:0] INDEX_SOURCE_SIZE = 4'd14;
   localparam logic [3:0] INDEX_WEIGHT = 4'd15;
   localparam logic [7:0] ID_CODE = 8'h5C;
   localparam logic [3:0] ID_LANES = 4'(LANES);
+  localparam logic [3:0] ID_REVISION = 4'd1;
 
   // reset chain
   // The core's own reset trails the synchronizer by four cycles. core_up falls with the synchronizer
@@ -98,6 +101,7 @@
   logic        hit_status;
   logic        hit_geometry;
   logic        hit_angle_enable;
+  logic        hit_background;
   logic        hit_read_only;
   logic        hit_table;
   logic [2:0]  angle;
@@ -130,6 +134,7 @@
   assign hit_status = address == ADDR_STATUS;
   assign hit_geometry = address == ADDR_GEOMETRY;
   assign hit_angle_enable = address == ADDR_ANGLE_ENABLE;
+  assign hit_background = address == ADDR_BACKGROUND;
   assign hit_read_only = (address == ADDR_FRAME_COUNT) | (address == ADDR_MISS_COUNT) | (address == ADDR_ID);
   assign hit_table = (address[9:8] == 2'b00) & (address[7] ^ address[6]);
   assign angle = {address[7], address[5:4]};
@@ -190,20 +195,22 @@
   logic       continuous_write;
   logic       geometry_write;
   logic       angle_enable_write;
+  logic       background_write;
   logic       table_write;
   logic       status_write;
   logic [7:0] angle_write;
 
-  assign unmapped = ~(hit_ctrl | hit_status | hit_geometry | hit_angle_enable | hit_read_only | hit_table);
+  assign unmapped = ~(hit_ctrl | hit_status | hit_geometry | hit_angle_enable | hit_background | hit_read_only | hit_table);
   assign start_request = write_access & hit_ctrl & write_strobe[0] & write_data[0];
   assign start_refused = start_request & ~busy & (cfg_angle_enable == 8'd0);
   assign start_accepted = start_request & ~busy & (cfg_angle_enable != 8'd0);
   assign continuous_write = write_access & hit_ctrl & write_strobe[0] & ~(start_request & busy) & ~start_refused;
   assign status_write = write_access & hit_status & write_strobe[0];
 
-  assign table_refused = write_access & (hit_geometry | hit_angle_enable | hit_table) & (busy | (hit_table & (index == INDEX_FOOTPRINT) & ~size_ok));
+  assign table_refused = write_access & (hit_geometry | hit_angle_enable | hit_background | hit_table) & (busy | (hit_table & (index == INDEX_FOOTPRINT) & ~size_ok));
   assign geometry_write = write_access & hit_geometry & ~busy;
   assign angle_enable_write = write_access & hit_angle_enable & ~busy;
+  assign background_write = write_access & hit_background & ~busy;
   assign table_write = write_access & hit_table & ~busy;
 
   // the size check reaches only the footprint enables, to keep it off the clock gate paths
@@ -223,6 +230,7 @@
   logic [3:0] tiles_j_m1;
   logic [4:0] tiles_k_m1;
   logic [7:0] angle_enable;
+  logic [7:0] background;
   logic [15:0] frame_count;
   logic [19:0] miss_count;
   logic [1:0]  miss_increment;
@@ -237,6 +245,7 @@
       tiles_j_m1 <= '0;
       tiles_k_m1 <= '0;
       angle_enable <= '0;
+      background <= '0;
       table_refused_flag <= 1'b0;
       start_refused_flag <= 1'b0;
       frame_done_flag <= 1'b0;
@@ -264,6 +273,10 @@
         angle_enable <= (angle_enable & ~byte_mask[7:0]) | (write_data[7:0] & byte_mask[7:0]);
       end
 
+      if (background_write) begin
+        background <= (background & ~byte_mask[7:0]) | (write_data[7:0] & byte_mask[7:0]);
+      end
+
       // set wins over a clear in the same cycle
       if (table_refused) begin
         table_refused_flag <= 1'b1;
@@ -441,6 +454,9 @@
     if (hit_angle_enable) begin
       read_value = {24'd0, angle_enable};
     end
+    if (hit_background) begin
+      read_value = {24'd0, background};
+    end
     if (address == ADDR_FRAME_COUNT) begin
       read_value = {16'd0, frame_count};
     end
@@ -448,7 +464,7 @@
       read_value = {12'd0, miss_count};
     end
     if (address == ADDR_ID) begin
-      read_value = {20'd0, ID_LANES, ID_CODE};
+      read_value = {16'd0, ID_REVISION, ID_LANES, ID_CODE};
     end
     if (hit_table) begin
       read_value = table_value_q;
@@ -484,5 +500,6 @@
   assign cfg_tiles_j_m1 = tiles_j_m1;
   assign cfg_tiles_k_m1 = tiles_k_m1;
   assign cfg_angle_enable = angle_enable;
+  assign cfg_background = background;
 
 endmodule
