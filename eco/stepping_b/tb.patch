diff -ru a/tb/orthite_hdr_tb.sv b/tb/orthite_hdr_tb.sv
--- a/tb/orthite_hdr_tb.sv
+++ b/tb/orthite_hdr_tb.sv
@@ -42,7 +42,7 @@
   localparam logic [11:0] ADDR_TILES  = 12'h01C;
   localparam logic [11:0] ADDR_LAST   = 12'h020;
 
-  localparam logic [31:0] ID_VALUE    = 32'h4F48_5231;
+  localparam logic [31:0] ID_VALUE    = 32'h4F48_5232;
   localparam logic [31:0] CTRL_RESET  = 32'h0000_0001;
   localparam logic [31:0] RATIO_RESET = 32'h0000_0100;
   localparam logic [31:0] GHOST_RESET = 32'h0002_0040;
@@ -262,6 +262,24 @@
     return int'(segment_mem[segment * SEGMENT_WORDS + 6]);
   endfunction
 
+  // The data are read beside this file's own folder, found from its path,
+  // because sign-off runs a patched copy's bench from the project's root
+  // and a plain relative path would read the base's data.
+  function automatic string data_folder(input string source);
+    int slashes;
+    slashes = 0;
+    for (int index = source.len() - 1; index >= 0; index--) begin
+      if (source[index] == "/") begin
+        slashes++;
+        if (slashes == 2) begin
+          return {source.substr(0, index), "tests/cases/bench"};
+        end
+      end
+    end
+    $fatal(1, "the bench data folder can't be found from %s", source);
+    return "";
+  endfunction
+
   function automatic int plan_kind(input int entry);
     return int'(plan_mem[entry][31:28]);
   endfunction
@@ -1650,24 +1668,79 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Clipped long pixels
+  // ------------------------------------------------------------------
+
+  localparam int CLIPPED_MIN = 100;
+
+  // Central long pixels at full scale in a segment
+  function automatic int clipped_pixels(input int segment);
+    int          count;
+    logic [25:0] beat;
+    count = 0;
+    for (int index = 0; index < segment_beats(segment); index++) begin
+      beat = beat_mem[segment_offset(segment) + index];
+      if (index / 40 >= 4 && index / 40 < 36 && index % 40 >= 4 && index % 40 < 36 && beat[23:12] == 12'hFFF) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  // Every segment of the plan must hold clipped long pixels, so that the
+  // run cannot pass on data that no longer test the saturation weight.
+  // Part reset_knee merges the segments at the reset knee, and part
+  // knee_limits the others.
+  task automatic run_clipped();
+    int segment;
+    int segments;
+    int clipped;
+    apb_expect(ADDR_ID, ID_VALUE);
+    segments = 0;
+    for (int entry = 0; entry < PLAN_DEPTH && plan_mem[entry] !== PLAN_END; entry++) begin
+      segment = plan_segment(entry);
+      if (plan_kind(entry) == PLAN_SEGMENT
+          && part_on(segment_sat(segment) == SAT_RESET ? "reset_knee" : "knee_limits")) begin
+        segments++;
+        clipped = clipped_pixels(segment);
+        $display("INFO segment %0d, knee %0d: %0d clipped long pixels", segment, segment_sat(segment), clipped);
+        if (clipped < CLIPPED_MIN) begin
+          fail($sformatf("segment %0d holds %0d clipped long pixels, fewer than %0d", segment, clipped, CLIPPED_MIN));
+        end
+        if (settings_differ(segment)) begin
+          write_settings(segment_ratio(segment), segment_ghost(segment), segment_sat(segment));
+        end
+        queue_segment(segment);
+        drain();
+        check_tile_registers();
+      end
+    end
+    if (segments == 0) begin
+      fail($sformatf("plan of %s names no segment", test));
+    end
+  endtask
+
+  // ------------------------------------------------------------------
   // Test sequence
   // ------------------------------------------------------------------
 
   initial begin
-    real first_reset_ns;
+    real   first_reset_ns;
+    string data;
 
     // data
-    $readmemh("tests/cases/bench/beats.hex", beat_mem);
-    $readmemh("tests/cases/bench/segments.hex", segment_mem);
-    $readmemh("tests/cases/bench/status.hex", status_mem);
-    $readmemh("tests/cases/bench/pixels.hex", pixel_mem);
+    data = data_folder(`__FILE__);
+    $readmemh({data, "/beats.hex"}, beat_mem);
+    $readmemh({data, "/segments.hex"}, segment_mem);
+    $readmemh({data, "/status.hex"}, status_mem);
+    $readmemh({data, "/pixels.hex"}, pixel_mem);
     plan_mem[0] = PLAN_END;
-    $readmemh({"tests/cases/bench/plan_", test, ".hex"}, plan_mem);
+    $readmemh({data, "/plan_", test, ".hex"}, plan_mem);
 
     test_random   = 32'h9E37_79B9 ^ seed;
     driver_random = 32'h85EB_CA6B ^ seed;
     ready_random  = 32'hC2B2_AE35 ^ seed;
-    $display("INFO test %s, seed %0d, clk_core %0.3f ns", test, seed, core_period_ns);
+    $display("INFO test %s, seed %0d, clk_core %0.3f ns, data in %s", test, seed, core_period_ns, data);
 
     // Both resets are asserted just after time zero, from whatever state
     // the design starts in. The reset_min run holds them for the minimum
@@ -1729,6 +1802,10 @@
         run_pauses_and_reset_edges();
       end
 
+      "clipped_knees": begin
+        run_clipped();
+      end
+
       default: begin
         fail($sformatf("unknown test %s", test));
       end
