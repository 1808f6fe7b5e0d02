--- a/rtl/itof_collect.v
+++ b/rtl/itof_collect.v
@@ -147,9 +147,13 @@
     reg [31:0] word;
     reg        word_frame_end;
     wire       word_clk;
+    // The rounding half is bit 7 of the low bytes' sum, so it reaches the
+    // distance as a second carry into bit 8. Written as one sum of three
+    // operands, this adder missed setup by 0.8 ns in the routed top.
     /* verilator lint_off UNUSEDSIGNAL */
-    wire [23:0] product = product_high + {8'd0, product_low};
+    wire [8:0]  low_sum = {1'b0, product_high[7:0]} + {1'b0, product_low[7:0]};
     /* verilator lint_on UNUSEDSIGNAL */
+    wire [15:0] distance = product_high[23:8] + {8'd0, product_low[15:8]} + {15'd0, low_sum[8]} + {15'd0, low_sum[7]};
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -167,7 +171,7 @@
     );
 
     always @(posedge word_clk) begin
-        word <= {product[23:8], product_amplitude, product_flags};
+        word <= {distance, product_amplitude, product_flags};
         word_frame_end <= product_frame_end;
     end
 
