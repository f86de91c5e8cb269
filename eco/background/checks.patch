--- a/checks/xprop.sv
+++ b/checks/xprop.sv
@@ -141,6 +141,24 @@
   // sink: ready two cycles in three
   always @(posedge clk) vox_ready <= (cycle % 3) != 0;
 
+  // data that the background value reaches, judged at each handshake
+  int data_checked [2];
+  int data_unknown [2];
+
+  always @(posedge clk) begin
+    if (vox_valid === 1'b1 && vox_ready === 1'b1) begin
+      data_checked[0]++;
+      if ($isunknown(vox_data)) data_unknown[0]++;
+    end
+  end
+
+  always @(posedge axi_clk) begin
+    if (rvalid === 1'b1 && rready === 1'b1) begin
+      data_checked[1]++;
+      if ($isunknown(rdata)) data_unknown[1]++;
+    end
+  end
+
   // traffic seen
   int source_beats;
   int voxel_beats;
@@ -172,10 +190,15 @@
       $display("%-16s %8d %8d %6d", names[index], checked[index], unknown[index], first_unknown[index]);
       if (unknown[index] != 0 || checked[index] == 0) failures++;
     end
+    foreach (data_checked[index]) begin
+      $display("%-16s %8d %8d %6s", index == 0 ? "vox_data" : "s_axil_rdata", data_checked[index],
+               data_unknown[index], "-");
+      if (data_unknown[index] != 0 || data_checked[index] == 0) failures++;
+    end
     $display("xprop: %0d core cycles, %0d source and %0d voxel beats, %0d writes and %0d reads (%0d SLVERR)",
              cycle, source_beats, voxel_beats, writes, reads, errors);
     if (failures == 0) $display("XPROP PASS");
-    else $error("xprop: %0d control outputs unknown after reset", failures);
+    else $error("xprop: %0d control or data outputs unknown after reset", failures);
   endfunction
 
   task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
@@ -252,8 +275,10 @@
     // idle
     repeat (100) @(posedge clk);
 
-    // register traffic and a one-tile frame of one angle
+    // register traffic and a one-tile frame of one angle, whose voxels outside the footprint take the
+    // background value
     axi_read(12'h018);
+    axi_read(12'h01c);
     axi_write(12'h008, 32'h0);
     axi_read(12'h008);
     axi_read(12'hffc);
@@ -262,6 +287,7 @@
     axi_write(12'h138, {10'd0, 10'd16, 10'd16} | 32'd16);
     axi_write(12'h13c, 32'd64);
     axi_write(12'h00c, 32'h1);
+    axi_write(12'h01c, 32'ha5);
     source_on = 1;
     axi_write(12'h000, 32'h1);
     axi_read(12'h004);
@@ -283,6 +309,7 @@
     axi_rst_n = 1'b1;
     source_on = 0;
     axi_read(12'h018);
+    axi_read(12'h01c);
     axi_write(12'h004, 32'he);
     repeat (100) @(posedge clk);
 
