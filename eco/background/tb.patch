--- a/tb/compounder_harness.sv
+++ b/tb/compounder_harness.sv
@@ -42,6 +42,7 @@
   localparam int AXI_LOST = 1;
   localparam int AXI_HUNG = 2;
   localparam int AXI_TIMEOUT = 2000;
+  localparam logic [31:0] ID_VALUE = id_value(LANES);
 
   typedef struct packed {
     logic [1:0] status;
@@ -627,6 +628,7 @@
     check_reg(REG_CTRL, model.read_value(REG_CTRL), '1, what);
     check_reg(REG_GEOMETRY, model.read_value(REG_GEOMETRY), '1, what);
     check_reg(REG_ANGLE_ENABLE, model.read_value(REG_ANGLE_ENABLE), '1, what);
+    check_reg(REG_BACKGROUND, model.read_value(REG_BACKGROUND), '1, what);
     for (int addr = 'h100; addr < 'h300; addr += 4)
       check_reg(12'(addr), model.read_value(12'(addr)), '1, what);
   endtask
@@ -635,7 +637,7 @@
     check_reg(REG_STATUS, 32'h0, '1, what);
     check_reg(REG_FRAME_COUNT, 32'h0, '1, what);
     check_reg(REG_MISS_COUNT, 32'h0, '1, what);
-    check_reg(REG_ID, 32'h5C | (LANES << 8), '1, what);
+    check_reg(REG_ID, ID_VALUE, '1, what);
     check_table(what);
   endtask
 
@@ -760,6 +762,7 @@
   int frames_started = 0;
   int frames_ended = 0;
   int expected_misses = 0;
+  int expected_empties = 0;
   longint start_cycle = 0;
 
   // Queue the controller's footprints and the expected beats for a number of frames with the present table,
@@ -769,6 +772,7 @@
     model.frame_footprints();
     model.predict_frame(0);
     expected_misses = model.misses;
+    expected_empties = model.empties;
     if (want == RESP_OKAY)
       for (int frame = 0; frame < count; frame++) begin
         foreach (model.passes[n])
@@ -827,8 +831,9 @@
     start_frames(1, 0);
     wait_frames(first, 1, timeout_cycles);
     check_reg(REG_MISS_COUNT, 32'(expected_misses), '1, " after the frame");
-    $display("%s: frame %0d, %0d tiles, angles %08b, %0d beats checked, %0d misses", what, first,
-             model.tile_count(), model.enable(), frame_beats[first], expected_misses);
+    $display("%s: frame %0d, %0d tiles, angles %08b, %0d beats checked, %0d misses, %0d voxels at background %02h",
+             what, first, model.tile_count(), model.enable(), frame_beats[first], expected_misses, expected_empties,
+             model.background());
   endtask
 
   task automatic clear_status();
@@ -882,6 +887,15 @@
     write_reg(REG_ANGLE_ENABLE, {24'b0, enable});
   endtask
 
+  // Narrowing every angle's source volume in x leaves the far end of the grid with weight sum 0.
+  task automatic trim_sources(input int size_x);
+    for (int angle = 0; angle < 8; angle++) begin
+      logic [31:0] value;
+      value = model.angle_word(angle, ANGLE_SOURCE);
+      write_reg(angle_reg(angle, ANGLE_SOURCE), {value[31:10], 10'(size_x)});
+    end
+  endtask
+
   // tests
 
   task automatic test_regs();
@@ -891,9 +905,18 @@
     axi_result_t write_result;
     axi_result_t read_result;
     logic [11:0] unmapped [$];
+    logic [11:0] controls [3];
 
     check_reset_values(" after reset");
 
+    // BACKGROUND under every strobe, with the low byte always changing
+    for (int n = 0; n < 16; n++) begin
+      data = {n % 2 == 0 ? 24'hFF_FFFF : 24'($urandom()), ~model.background()};
+      write_reg(REG_BACKGROUND, data, RESP_OKAY, 4'(n));
+      check_reg(REG_BACKGROUND, model.read_value(REG_BACKGROUND), '1,
+                $sformatf(" after a write with strobes %b", 4'(n)));
+    end
+
     // full words and reserved bits
     for (int a = 'h100; a < 'h300; a += 4) begin
       addr = 12'(a);
@@ -904,6 +927,7 @@
     end
     write_reg(REG_GEOMETRY, 32'hFFFF_FFFF);
     write_reg(REG_ANGLE_ENABLE, 32'hFFFF_FFFF);
+    write_reg(REG_BACKGROUND, 32'hFFFF_FFFF);
     check_table(" after all-ones writes");
     for (int a = 'h100; a < 'h300; a += 4)
       write_reg(12'(a), 32'h0080_8000);
@@ -911,9 +935,10 @@
 
     // random words and strobes
     response_delay_max = 3;
+    controls = '{REG_GEOMETRY, REG_ANGLE_ENABLE, REG_BACKGROUND};
     for (int n = 0; n < 240; n++) begin
       logic [1:0] want;
-      addr = n % 3 == 0 ? REG_CTRL + 12'(4 * $urandom_range(3, 2)) : angle_reg($urandom_range(7, 0), 4 * $urandom_range(15, 0));
+      addr = n % 3 == 0 ? controls[$urandom_range(2, 0)] : angle_reg($urandom_range(7, 0), 4 * $urandom_range(15, 0));
       data = $urandom();
       strb = 4'($urandom_range(15, 0));
       if (model.footprint_refused(addr, data, strb)) begin
@@ -969,10 +994,10 @@
     check_reg(REG_STATUS, 32'h0, '1, " after writes to read-only registers");
     check_reg(REG_FRAME_COUNT, 32'h0, '1, " after a write");
     check_reg(REG_MISS_COUNT, 32'h0, '1, " after a write");
-    check_reg(REG_ID, 32'h5C | (LANES << 8), '1, " after a write");
+    check_reg(REG_ID, ID_VALUE, '1, " after a write");
 
     // unmapped addresses
-    unmapped = '{12'h01C, 12'h020, 12'h040, 12'h0FC, 12'h300, 12'h304, 12'h400, 12'h800, 12'hFFC};
+    unmapped = '{12'h020, 12'h024, 12'h040, 12'h0FC, 12'h300, 12'h304, 12'h400, 12'h800, 12'hFFC};
     for (int n = 0; n < 8; n++)
       unmapped.push_back(12'h300 + 12'(4 * $urandom_range(831, 0)));
     foreach (unmapped[n]) begin
@@ -987,7 +1012,8 @@
     // a read and a write of one register on one edge
     for (int n = 0; n < 6; n++) begin
       logic [31:0] value;
-      addr = n == 0 ? REG_GEOMETRY : angle_reg($urandom_range(7, 0), 4 * $urandom_range(15, 0));
+      addr = n == 0 ? REG_GEOMETRY
+             : n == 1 ? REG_BACKGROUND : angle_reg($urandom_range(7, 0), 4 * $urandom_range(15, 0));
       value = $urandom();
       if (addr[5:0] == 6'(ANGLE_FOOTPRINT))
         value &= 32'h0001_0703;
@@ -1009,9 +1035,11 @@
     for (int n = 0; n < 18; n++) begin
       logic [11:0] second;
       logic [31:0] value;
-      addr = n % 6 == 0 ? REG_GEOMETRY : angle_reg($urandom_range(7, 0), 4 * $urandom_range(15, 0));
+      addr = n % 6 == 0 ? REG_GEOMETRY
+             : n % 6 == 3 ? REG_BACKGROUND : angle_reg($urandom_range(7, 0), 4 * $urandom_range(15, 0));
       second = n % 6 == 1 ? addr
-               : n % 6 == 2 ? REG_ANGLE_ENABLE : angle_reg($urandom_range(7, 0), 4 * $urandom_range(15, 0));
+               : n % 6 == 2 ? REG_ANGLE_ENABLE
+               : n % 6 == 4 ? REG_BACKGROUND : angle_reg($urandom_range(7, 0), 4 * $urandom_range(15, 0));
       value = $urandom();
       strb = n % 4 == 3 ? 4'($urandom_range(15, 1)) : 4'hF;
       write_pair(addr, value, second, n % 2 == 0 ? ~value : $urandom(), strb, n % 3);
@@ -1033,6 +1061,8 @@
 
   task automatic test_backpressure();
     reduce_workload(32'h0000_0101, 8'h1F);
+    trim_sources(32);
+    write_reg(REG_BACKGROUND, 32'hE1);
     source_mode = 1;
     sink_mode = 2;
     run_frame("bursty source, long voxel stalls");
@@ -1053,26 +1083,36 @@
 
   task automatic test_frames();
     int first;
+    int refusals;
     logic [31:0] status;
     reduce_workload(32'h0000_0001, 8'h03);
+    trim_sources(32);
+    write_reg(REG_BACKGROUND, 32'h3C);
 
-    // three frames back to back
+    // three frames back to back, with BACKGROUND refused between them
     first = frames_started;
     start_frames(3, 1);
+    refusals = 0;
     while (frame_beats[first + 2] == 0 && expected.size() != 0) begin
       int pending;
       pending = expected.size();
       read_reg(REG_STATUS, status);
       if (!status[0] && expected.size() != 0 && pending != 0)
         fail("BUSY fell between continuous frames");
+      write_reg(REG_BACKGROUND, 32'hC3, RESP_SLVERR);
+      refusals++;
     end
     write_reg(REG_CTRL, 32'h0);
     wait_frames(first, 3, 100000);
-    $display("continuous: frames %0d to %0d, %0d beats each", first, first + 2, frame_beats[first]);
+    $display("continuous: frames %0d to %0d, %0d beats each, %0d voxels each at background %02h, %0d writes refused",
+             first, first + 2, frame_beats[first], expected_empties, model.background(), refusals);
+    check_reg(REG_STATUS, STATUS_TABLE_REFUSED | STATUS_FRAME_DONE, '1, " after continuous frames");
+    check_reg(REG_BACKGROUND, 32'h3C, '1, " after continuous frames");
 
     // a changed table takes effect with the next start
     clear_status();
     write_reg(angle_reg(1, ANGLE_WEIGHT), 32'd200);
+    write_reg(REG_BACKGROUND, 32'hC3);
     write_reg(REG_ANGLE_ENABLE, 32'h0000_000A);
     sink_mode = 1;
     run_frame("after the table changed");
@@ -1085,14 +1125,22 @@
     logic [31:0] status;
     logic [11:0] table_regs [$];
     reduce_workload(32'h0000_0001, 8'h1F);
+    trim_sources(32);
+    write_reg(REG_BACKGROUND, 32'h96);
 
-    // a table write right behind the start
+    // BACKGROUND and a table write right behind the start
     first = frames_started;
     start_frames(1, 0);
+    write_reg(REG_BACKGROUND, 32'h69, RESP_SLVERR);
+    read_reg(REG_STATUS, status);
+    if (status[1:0] !== 2'b11)
+      fail($sformatf("STATUS %08h after a refused BACKGROUND write, expected BUSY and TABLE_REFUSED", status));
+    write_reg(REG_STATUS, STATUS_TABLE_REFUSED);
     write_reg(angle_reg(2, ANGLE_WEIGHT), 32'h11, RESP_SLVERR);
-    table_regs = '{REG_GEOMETRY, REG_ANGLE_ENABLE, angle_reg(0, ANGLE_ORIGIN), angle_reg(1, ANGLE_ORIGIN + 8),
-                   angle_reg(2, ANGLE_STEP + 20), angle_reg(3, ANGLE_OFFSET), angle_reg(4, ANGLE_FOOTPRINT),
-                   angle_reg(0, ANGLE_SOURCE), angle_reg(1, ANGLE_WEIGHT), angle_reg(7, ANGLE_WEIGHT)};
+    table_regs = '{REG_GEOMETRY, REG_ANGLE_ENABLE, REG_BACKGROUND, angle_reg(0, ANGLE_ORIGIN),
+                   angle_reg(1, ANGLE_ORIGIN + 8), angle_reg(2, ANGLE_STEP + 20), angle_reg(3, ANGLE_OFFSET),
+                   angle_reg(4, ANGLE_FOOTPRINT), angle_reg(0, ANGLE_SOURCE), angle_reg(1, ANGLE_WEIGHT),
+                   angle_reg(7, ANGLE_WEIGHT)};
     foreach (table_regs[n])
       write_reg(table_regs[n], 32'h0000_0404, RESP_SLVERR, 4'($urandom_range(15, 1)));
     read_reg(REG_STATUS, status);
@@ -1144,6 +1192,18 @@
     write_reg(angle_reg(0, ANGLE_ORIGIN), 32'h00FF_6000);
     write_reg(angle_reg(0, ANGLE_ORIGIN + 8), 32'h00FE_D000);
     run_frame("volume edge");
+    if (expected_empties == 0)
+      fail("volume edge leaves no voxel of weight sum 0 in the model");
+    write_reg(REG_BACKGROUND, 32'hA5);
+    run_frame("volume edge, background set");
+
+    // angle 1 covers the edge with weight 0, so the weight sum there stays 0
+    write_reg(angle_reg(1, ANGLE_WEIGHT), 32'h0);
+    write_reg(REG_ANGLE_ENABLE, 32'h3);
+    write_reg(REG_BACKGROUND, 32'h5A);
+    run_frame("volume edge under an angle of weight 0");
+    if (expected_empties == 0)
+      fail("angle of weight 0 leaves no voxel of weight sum 0 in the model");
   endtask
 
   // core reset alone
@@ -1151,19 +1211,29 @@
     int outcomes [3];
     logic [31:0] data;
     axi_result_t result;
+    axi_result_t background_result;
     int duration;
     int latency;
 
-    // mid-frame, then a write in the first axi_clk cycle after the reset
+    // mid-frame, then a write and a read of BACKGROUND in the first axi_clk cycle after the reset
     reduce_workload(32'h0000_0001, 8'h1F);
+    trim_sources(32);
+    write_reg(REG_BACKGROUND, 32'h7E);
     start_frames(1, 0);
     wait_beats_below(TILE_BEATS * 3 / 2);
     core_reset(ON_AXI_EDGE);
-    axi_write(REG_GEOMETRY, 32'h0000_0100, 4'hF, result);
+    fork
+      axi_write(REG_GEOMETRY, 32'h0000_0100, 4'hF, result);
+      axi_read(REG_BACKGROUND, background_result);
+    join
     if (result.status != AXI_DONE || result.resp != RESP_OKAY)
       fail("write in the first cycle after a core reset failed");
     else
       model.store(REG_GEOMETRY, 32'h0000_0100);
+    if (background_result.status != AXI_DONE || background_result.resp != RESP_OKAY
+        || background_result.data !== 32'h0)
+      fail($sformatf("read of BACKGROUND in the first cycle after a core reset returned %08h, %s",
+                     background_result.data, response_name(background_result.resp)));
     latency = int'(result.accept_edge - core_rise_axi_edge) + 1;
     $display("core reset: write presented in the first cycle after it, accepted at axi_clk edge %0d", latency);
     if (latency > 8)
@@ -1172,16 +1242,26 @@
       fail("controller still offers a beat after the core reset");
     check_reset_values(" after a core reset");
     reduce_workload(32'h0000_0001, 8'h1F);
+    trim_sources(32);
     run_frame("after a mid-frame core reset");
 
-    // during a footprint load, released between axi_clk edges, then a read
+    // during a footprint load, released between axi_clk edges, then a read of ID and a write of BACKGROUND
+    write_reg(REG_BACKGROUND, 32'h81);
     start_frames(1, 0);
     repeat (301) @(posedge clk);
     core_reset(BETWEEN_AXI_EDGES);
-    axi_read(REG_ID, result);
-    if (result.status != AXI_DONE || result.resp != RESP_OKAY || result.data !== (32'h5C | (LANES << 8)))
+    fork
+      axi_read(REG_ID, result);
+      axi_write(REG_BACKGROUND, 32'h42, 4'hF, background_result);
+    join
+    if (result.status != AXI_DONE || result.resp != RESP_OKAY || result.data !== ID_VALUE)
       fail($sformatf("read of ID in the first cycle after a core reset returned %08h, %s", result.data,
                      response_name(result.resp)));
+    if (background_result.status != AXI_DONE || background_result.resp != RESP_OKAY)
+      fail($sformatf("write of BACKGROUND in the first cycle after a core reset ended with %s",
+                     response_name(background_result.resp)));
+    else
+      model.store(REG_BACKGROUND, 32'h42);
     check_reset_values(" after a second core reset");
     load_case("tests/cases/heldword.hex");
     run_frame("after a core reset during a load");
@@ -1251,6 +1331,7 @@
     run_frame("after the reset sweeps");
 
     // in scan test the core takes its reset straight from the port
+    write_reg(REG_BACKGROUND, 32'h99);
     align_clk();
     test_mode = 1'b1;
     rst_n = 1'b0;
@@ -1275,12 +1356,15 @@
     logic [31:0] data;
     logic [31:0] old_value;
     axi_result_t result;
+    axi_result_t background_result;
     int duration;
     int first;
     int latency;
 
-    // mid-frame with a read in flight, then a read in the first cycle after
+    // mid-frame with a read in flight, then a read and a refused write of BACKGROUND in the first cycle after
     reduce_workload(32'h0000_0001, 8'h1F);
+    trim_sources(32);
+    write_reg(REG_BACKGROUND, 32'hB4);
     first = frames_started;
     start_frames(1, 0);
     wait_beats_below(TILE_BEATS * 3 / 2);
@@ -1294,14 +1378,23 @@
     join
     if (result.status != AXI_LOST)
       fail("status read meant to be cut by the AXI reset was answered");
-    axi_read(REG_STATUS, result);
-    if (result.status != AXI_DONE || result.resp != RESP_OKAY)
-      fail("read in the first cycle after an AXI reset failed");
+    fork
+      axi_read(REG_BACKGROUND, result);
+      axi_write(REG_BACKGROUND, 32'h4B, 4'hF, background_result);
+    join
+    if (result.status != AXI_DONE || result.resp != RESP_OKAY || result.data !== 32'hB4)
+      fail($sformatf("read of BACKGROUND in the first cycle after an AXI reset returned %08h, %s", result.data,
+                     response_name(result.resp)));
+    if (background_result.status != AXI_DONE || background_result.resp != RESP_SLVERR)
+      fail($sformatf("write of BACKGROUND in the first cycle after a mid-frame AXI reset ended with %s",
+                     response_name(background_result.resp)));
     latency = int'(result.accept_edge - axi_rise_axi_edge) + 1;
     $display("axi reset: read presented in the first cycle after it, accepted at axi_clk edge %0d", latency);
     if (latency > 6)
       fail($sformatf("slave took %0d axi_clk cycles to accept after an AXI reset", latency));
+    check_reg(REG_STATUS, STATUS_BUSY | STATUS_TABLE_REFUSED, '1, " after a refused write behind an AXI reset");
     wait_frames(first, 1, 100000);
+    write_reg(REG_STATUS, STATUS_TABLE_REFUSED);
     check_table(" after a mid-frame AXI reset");
 
     // a write with the reset falling in each of its clk cycles
@@ -1348,7 +1441,7 @@
           && (result.resp != RESP_OKAY || result.data !== model.read_value(angle_reg(7, ANGLE_WEIGHT))))
         fail($sformatf("read before an AXI reset in cycle %0d returned %08h, %s", offset, result.data,
                        response_name(result.resp)));
-      check_reg(REG_ID, 32'h5C | (LANES << 8), '1, " after an AXI reset");
+      check_reg(REG_ID, ID_VALUE, '1, " after an AXI reset");
     end
     check_table(" after the AXI reset sweeps");
     check_reg(REG_FRAME_COUNT, 32'(frames_ended), '1, " after the AXI reset sweeps");
@@ -1380,6 +1473,7 @@
       int delay;
       realtime skew;
       reduce_workload(32'h0000_0001 >> (round % 2), 8'($urandom_range(31, 1)));
+      write_reg(REG_BACKGROUND, 32'($urandom_range(255, 1)));
       source_mode = $urandom_range(1, 0);
       sink_mode = $urandom_range(2, 0);
       response_delay_max = 2;
@@ -1411,7 +1505,7 @@
       source_mode = 0;
       sink_mode = 0;
       axi_read(REG_ID, result);
-      if (result.status != AXI_DONE || result.resp != RESP_OKAY || result.data !== (32'h5C | (LANES << 8)))
+      if (result.status != AXI_DONE || result.resp != RESP_OKAY || result.data !== ID_VALUE)
         fail($sformatf("round %0d: ID read in the first cycle after both resets returned %08h, %s", round,
                        result.data, response_name(result.resp)));
       check_reset_values($sformatf(" after both resets, round %0d", round));
@@ -1532,6 +1626,7 @@
     for (int round = 0; round < 6; round++) begin
       int tiles [3];
       logic [7:0] enable;
+      logic [3:0] strb;
       for (int axis = 0; axis < 3; axis++)
         tiles[axis] = round < 2 ? 2 : $urandom_range(2, 1);
       enable = round < 2 ? 8'hFF : 8'($urandom_range(255, 1));
@@ -1540,6 +1635,10 @@
       for (int angle = 0; angle < 8; angle++)
         random_angle(angle, round == 0 || $urandom_range(2, 0) == 0, round >= 2 && $urandom_range(4, 0) == 0);
       write_reg(REG_ANGLE_ENABLE, {24'b0, enable});
+      strb = 4'($urandom_range(15, 0));
+      if ($urandom_range(3, 0) != 0)
+        strb[0] = 1'b1;
+      write_reg(REG_BACKGROUND, $urandom(), RESP_OKAY, strb);
       source_mode = round == 4;
       sink_mode = round == 4 ? 1 : 0;
       run_frame($sformatf("random geometry %0d", round));
--- a/tb/compounder_bench_pkg.sv
+++ b/tb/compounder_bench_pkg.sv
@@ -10,6 +10,7 @@
   localparam logic [11:0] REG_FRAME_COUNT = 12'h010;
   localparam logic [11:0] REG_MISS_COUNT = 12'h014;
   localparam logic [11:0] REG_ID = 12'h018;
+  localparam logic [11:0] REG_BACKGROUND = 12'h01C;
   localparam logic [11:0] REG_ANGLE_BASE = 12'h100;
 
   localparam int ANGLE_ORIGIN = 'h00;
@@ -34,6 +35,11 @@
   localparam int TILE_BEATS = TILE_VOXELS / 8;
   localparam int MAX_FOOTPRINT = 8192;
   localparam int MISS_MAX = (1 << 20) - 1;
+  localparam int REVISION = 1;
+
+  function automatic logic [31:0] id_value(int lanes);
+    return 32'h5C | 32'(lanes << 8) | 32'(REVISION << 12);
+  endfunction
 
   function automatic logic [11:0] angle_reg(int angle, int offset);
     return REG_ANGLE_BASE + 12'(64 * angle + offset);
@@ -125,6 +131,7 @@
     footprint_t passes [$];
     voxel_beat_t beats [$];
     int misses;
+    int empties;
 
     function new();
       clear();
@@ -138,13 +145,14 @@
     static function bit is_mapped(logic [11:0] addr);
       if (addr[1:0] != 2'b00)
         return 0;
-      if (addr <= REG_ID)
+      if (addr <= REG_BACKGROUND)
         return 1;
       return addr >= 12'h100 && addr < 12'h300;
     endfunction
 
     static function bit is_table(logic [11:0] addr);
-      return addr == REG_GEOMETRY || addr == REG_ANGLE_ENABLE || (addr >= 12'h100 && addr < 12'h300);
+      return addr == REG_GEOMETRY || addr == REG_ANGLE_ENABLE || addr == REG_BACKGROUND
+             || (addr >= 12'h100 && addr < 12'h300);
     endfunction
 
     static function bit is_writable(logic [11:0] addr);
@@ -160,7 +168,8 @@
         REG_ANGLE_ENABLE: return 32'h0000_00FF;
         REG_FRAME_COUNT: return 32'h0000_FFFF;
         REG_MISS_COUNT: return 32'h000F_FFFF;
-        REG_ID: return 32'h0000_0FFF;
+        REG_ID: return 32'h0000_FFFF;
+        REG_BACKGROUND: return 32'h0000_00FF;
         default: ;
       endcase
       offset = int'(addr) % 64;
@@ -244,6 +253,10 @@
       return regs[REG_ANGLE_ENABLE[11:2]][7:0];
     endfunction
 
+    function logic [7:0] background();
+      return regs[REG_BACKGROUND[11:2]][7:0];
+    endfunction
+
     function int enabled_angles();
       return $countones(enable());
     endfunction
@@ -340,12 +353,13 @@
             passes.push_back(pass_footprint(tile, angle));
     endfunction
 
-    // every voxel beat of one frame, and the misses that it counts
+    // every voxel beat of one frame, the misses that it counts and its voxels of weight sum 0
     function void predict_frame(int frame);
       int sum [TILE_VOXELS];
       int weight_sum [TILE_VOXELS];
       beats.delete();
       misses = 0;
+      empties = 0;
       for (int tile = 0; tile < tile_count(); tile++) begin
         int tile_i;
         int tile_j;
@@ -434,7 +448,12 @@
             int index;
             int q;
             index = ((m / 16) * TILE_J + (m / 2) % 8) * TILE_I + 8 * (m % 2) + n;
-            q = weight_sum[index] > 0 ? (2 * sum[index] + weight_sum[index]) / (2 * weight_sum[index]) : 0;
+            if (weight_sum[index] > 0) begin
+              q = (2 * sum[index] + weight_sum[index]) / (2 * weight_sum[index]);
+            end else begin
+              q = int'(background());
+              empties++;
+            end
             beat.data[8*n +: 8] = 8'(q);
           end
           beat.frame = 16'(frame);
