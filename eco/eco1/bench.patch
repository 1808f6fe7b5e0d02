--- a/tb/itof_tb.sv
+++ b/tb/itof_tb.sv
@@ -121,7 +121,8 @@
   // Each set is a template and its pixels. The drivers and checks use the active set.
   // Sets 2 to 5 are the template steps: the pixels of each step with the table before it, then after it.
   // Sets 6 and 7 are the templates at the edges of the first-harmonic unit.
-  localparam int SETS = 8;
+  // Set 8 holds the rounding pixels of the first template, each of which is run alone.
+  localparam int SETS = 9;
   localparam int STEP_PIXELS = 48;
 
   logic [191:0] pixel_vectors [0:MAX_VECTORS-1];   // {samples, cal, res_phase, res_amplitude}
@@ -137,7 +138,7 @@
     logic [191:0] pixels [0:MAX_VECTORS-1];
     logic [31:0]  words [0:63];
     int           step_total;
-    int           file_sets [4] = '{0, 1, 6, 7};
+    int           file_sets [5] = '{0, 1, 6, 7, 8};
 
     foreach (file_sets[f]) begin
       int set;
@@ -164,6 +165,10 @@
           $readmemh("tests/cases/pixels4.hex", pixels);
           $readmemh("tests/cases/template4.hex", words);
         end
+        8: begin
+          $readmemh("eco/eco1/rounding.hex", pixels);
+          $readmemh("tests/cases/template.hex", words);
+        end
         default: ;
       endcase
 
@@ -205,6 +210,13 @@
     vector_count = set_count[set];
   endfunction
 
+  // One pixel of a set, repeated through the run
+  function automatic void use_one_vector(input int set, input int vector);
+    pixel_vectors[0] = set_pixels[set][vector];
+    template_words = set_template[set];
+    vector_count = 1;
+  endfunction
+
   // ERRORS AND END OF RUN
   int error_count = 0;
 
@@ -286,7 +298,7 @@
     row = position / active_row_length;
     frame = row / active_frame_length;
     frequency = frame[0];
-    product = {16'd0, phase} * {16'd0, active_scale[frequency]};
+    product = {16'd0, phase} * {16'd0, active_scale[frequency]} + 32'h0000_8000;
 
     return {product[31:16],
             amplitude[15:4],
@@ -1033,13 +1045,68 @@
   task automatic test_harmonic();
     bring_up(2.0 * reset_min_ns, 1'b0);
     set_traffic(0, 0, 100);
-    for (int set = 6; set < SETS; set++) begin
+    for (int set = 6; set < 8; set++) begin
       use_vectors(set);
       load_template();
       run_rows(32, 1, 1, 16'hFFFF, 16'hFFFF);
     end
   endtask
 
+  // Inverse of an odd value modulo 2^16. Each Newton step doubles the number of correct low bits.
+  function automatic logic [15:0] odd_inverse(input logic [15:0] value);
+    logic [15:0] inverse;
+
+    inverse = value;
+    repeat (4)
+      inverse = inverse * (16'd2 - value * inverse);
+    return inverse;
+  endfunction
+
+  // Distances at the rounding boundary: products whose low half is 0x7FFF, 0x8000 or 0xFFFF, and
+  // the scales 0 and 0xFFFF. Each pixel runs alone with scales chosen from its own phase, and every
+  // scale is used on both frequencies.
+  task automatic test_rounding();
+    logic [15:0] halves [3] = '{16'h7FFF, 16'h8000, 16'hFFFF};
+    logic [15:0] scales [3];
+    logic [15:0] phase;
+    logic [31:0] product;
+    int odd_phases;
+    bit zero_seen;
+    bit full_seen;
+
+    bring_up(2.0 * reset_min_ns);
+    set_traffic(0, 0, 100);
+    odd_phases = 0;
+    zero_seen = 1'b0;
+    full_seen = 1'b0;
+    for (int vector = 0; vector < set_count[8]; vector++) begin
+      use_one_vector(8, vector);
+      phase = pixel_vectors[0][31:16];
+      zero_seen |= phase == 16'h0000;
+      full_seen |= phase == 16'hFFFF;
+      run_rows(4, 1, 2, 16'h0000, 16'hFFFF);
+      run_rows(4, 1, 2, 16'hFFFF, 16'h0000);
+
+      // A scale of low half * phase^-1 gives exactly that low half.
+      if (phase[0]) begin
+        odd_phases++;
+        foreach (halves[n]) begin
+          scales[n] = halves[n] * odd_inverse(phase);
+          product = {16'd0, phase} * {16'd0, scales[n]};
+          if (product[15:0] !== halves[n])
+            report_error($sformatf("phase %04h, scale %04h: low half %04h, expected %04h", phase, scales[n],
+                                   product[15:0], halves[n]));
+        end
+        for (int n = 0; n < 3; n++)
+          run_rows(4, 1, 2, scales[n], scales[(n + 1) % 3]);
+      end
+    end
+
+    note($sformatf("%0d pixels, %0d of them with odd phases", set_count[8], odd_phases));
+    if (!zero_seen || !full_seen || odd_phases == 0)
+      report_error("rounding vectors lack phase 0, phase 0xFFFF or an odd phase");
+  endtask
+
   // Short rows, then the rate at one and two pixels a row.
   task automatic test_rows();
     real cycles_per_pixel;
@@ -1864,7 +1931,7 @@
     for (int set = 0; set < SETS; set++)
       if (set_count[set] == 0 || $isunknown(set_template[set][63]) || $isunknown(set_template[set][10])) begin
         $display("BENCH FAIL");
-        $error("vectors missing in tests/cases");
+        $error("vectors missing in tests/cases or eco/eco1");
         $finish;
       end
     note($sformatf("%0d pixel vectors, seed %0d, clk %0.2f ns", vector_count, seed, clk_period));
@@ -1897,6 +1964,7 @@
         "drain":         test_drain();
         "restart":       test_restart();
         "commit_one":    test_commit_one();
+        "rounding":      test_rounding();
         default:         report_error($sformatf("unknown test %s", test_name));
       endcase
       report_lanes();
