diff --git a/rtl/dfu_edge_guard.sv b/rtl/dfu_edge_guard.sv
index 2f568e0..a693a23 100644
--- a/rtl/dfu_edge_guard.sv
+++ b/rtl/dfu_edge_guard.sv
@@ -8,7 +8,10 @@ module dfu_edge_guard
   input  logic [DEPTH_BITS-1:0] sample_11,
   input  logic [5:0]            fraction_x,
   input  logic [5:0]            fraction_y,
+  /* verilator lint_off UNUSEDSIGNAL */
+  // SPREAD stays in the register map, but this revision sets the threshold from the samples
   input  logic [DEPTH_BITS-1:0] spread_threshold,
+  /* verilator lint_on UNUSEDSIGNAL */
   output logic                  usable,
   output logic [DEPTH_BITS-1:0] depth
 );
@@ -24,8 +27,6 @@ module dfu_edge_guard
   logic [WEIGHT_BITS-1:0]         weight_10;
   logic [WEIGHT_BITS-1:0]         weight_01;
   logic [WEIGHT_BITS-1:0]         weight_11;
-  logic                           near_x;
-  logic                           near_y;
 
   logic signed [PRODUCT_BITS-1:0] product_00;
   logic signed [PRODUCT_BITS-1:0] product_10;
@@ -41,10 +42,9 @@ module dfu_edge_guard
   logic [DEPTH_BITS-1:0]          lower_low;
   logic [DEPTH_BITS-1:0]          highest;
   logic [DEPTH_BITS-1:0]          lowest;
+  logic [DEPTH_BITS-1:0]          spread;
   logic                           edge_found;
 
-  logic [DEPTH_BITS-1:0]          nearest [3];
-
   // bilinear weights
   // the fractions arrive two cycles ahead of their samples, so that the weights are ready with them
   always_ff @(posedge clk_core) begin
@@ -59,8 +59,6 @@ module dfu_edge_guard
     weight_10 <= {1'b0, delayed_fraction_x, 6'd0} - WEIGHT_BITS'(fraction_product);
     weight_01 <= {1'b0, delayed_fraction_y, 6'd0} - WEIGHT_BITS'(fraction_product);
     weight_11 <= WEIGHT_BITS'(fraction_product);
-    near_x <= delayed_fraction_x[5];
-    near_y <= delayed_fraction_y[5];
   end
 
   // weighted samples
@@ -125,27 +123,17 @@ module dfu_edge_guard
     lowest <= (upper_low < lower_low) ? upper_low : lower_low;
   end
 
-  always_ff @(posedge clk_core) begin
-    edge_found <= highest - lowest > spread_threshold;
-  end
+  assign spread = highest - lowest;
 
-  // nearest sample
+  // threshold one eighth of the smallest sample
   always_ff @(posedge clk_core) begin
-    case ({near_y, near_x})
-      2'b00: nearest[0] <= sample_00;
-      2'b01: nearest[0] <= sample_10;
-      2'b10: nearest[0] <= sample_01;
-      default: nearest[0] <= sample_11;
-    endcase
-    nearest[1] <= nearest[0];
-    nearest[2] <= nearest[1];
+    edge_found <= spread > (lowest >> 3);
   end
 
-  // nearest sample across an edge, interpolated otherwise
+  // no vote across an edge
   always_ff @(posedge clk_core) begin
-    depth <= edge_found ? nearest[2] : interpolated;
+    usable <= !edge_found;
+    depth <= interpolated;
   end
 
-  assign usable = 1'b1;
-
 endmodule
