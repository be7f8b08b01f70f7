--- a/rtl/fmc_reg_core.sv
+++ b/rtl/fmc_reg_core.sv
@@ -48,6 +48,9 @@
   localparam logic [9:0] ADDRESS_AXI_ERRORS = 10'h026;
   localparam logic [9:0] ADDRESS_TILE_COUNT = 10'h027;
   localparam logic [9:0] ADDRESS_INDEX_RELEASE = 10'h028;
+  localparam logic [9:0] ADDRESS_REVISION = 10'h029;
+
+  localparam logic [7:0] METAL_REVISION = 8'd1;
 
   typedef enum logic [3:0] {
     IDLE,
@@ -204,6 +207,7 @@
   // STATUS AND COUNTERS
   logic        refused;
   logic        framing_seen;
+  logic        axi_error_seen;
   logic [15:0] axi_errors;
   logic [15:0] tile_count;
   logic [9:0]  tiles_in_block;
@@ -218,6 +222,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       framing_seen <= 1'b0;
+      axi_error_seen <= 1'b0;
       axi_errors <= 16'd0;
       tiles_in_block <= 10'd0;
     end else begin
@@ -226,6 +231,11 @@
       end else if (status_write && command_wdata[3]) begin
         framing_seen <= 1'b0;
       end
+      if (response_error) begin
+        axi_error_seen <= 1'b1;
+      end else if (status_write && command_wdata[5]) begin
+        axi_error_seen <= 1'b0;
+      end
       if (errors_clear) begin
         axi_errors <= {15'd0, response_error};
       end else if (response_error && axi_errors != 16'hFFFF) begin
@@ -266,10 +276,11 @@
         ADDRESS_STEP_INIT: read_value = {27'd0, step_init};
         ADDRESS_BASE_LO: read_value = {base_low, 4'd0};
         ADDRESS_BASE_HI: read_value = {24'd0, base_high};
-        ADDRESS_STATUS: read_value = {27'd0, block_empty, framing_seen, refused, incomplete, configured};
+        ADDRESS_STATUS: read_value = {26'd0, axi_error_seen, block_empty, framing_seen, refused, incomplete, configured};
         ADDRESS_AXI_ERRORS: read_value = {16'd0, axi_errors};
         ADDRESS_TILE_COUNT: read_value = {16'd0, tile_count};
         ADDRESS_INDEX_RELEASE: read_value = {23'd0, unreleased};
+        ADDRESS_REVISION: read_value = {24'd0, METAL_REVISION};
         default: read_value = 32'd0;
       endcase
     end
