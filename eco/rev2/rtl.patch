--- a/rtl/rmsc_input_stage.sv
+++ b/rtl/rmsc_input_stage.sv
@@ -134,7 +134,8 @@
   logic        virtual_end;
   logic [13:0] blank_clocks;
 
-  assign size_ok = (reg_width >= 12'd4) && (reg_width <= 12'd2048) && (reg_height >= 16'd4);
+  assign size_ok = (reg_width >= 12'd4) && (reg_width <= 12'd2048) && (reg_height >= 16'd4) &&
+                   (reg_height[15:13] == 3'd0);
 
   assign starting   = port_valid && port_user && (!stripe_open || (blank == '0 && !line_open));
   assign accept     = starting && (blank == '0) && size_ok;
--- a/rtl/rmsc_pkg.sv
+++ b/rtl/rmsc_pkg.sv
@@ -37,7 +37,7 @@
   localparam logic [11:0] ADDR_STRENGTH = 12'h018;
   localparam logic [11:0] ADDR_STATUS   = 12'h01C;
 
-  localparam logic [31:0] ID_VALUE = {16'h524D, 8'h01, 4'h0, 4'(PASSES)};
+  localparam logic [31:0] ID_VALUE = {16'h524D, 8'h02, 4'h0, 4'(PASSES)};
 
   // -------------------------------------------------------------- colour codes
   localparam logic [1:0] COLOUR_R = 2'd0;
--- a/rtl/rmsc_regfile.sv
+++ b/rtl/rmsc_regfile.sv
@@ -143,19 +143,23 @@
   logic [3:0]           errors_q;
   logic [3:0]           errors_set;
   logic [3:0]           errors_clear;
+  logic                 stripes_clear;
 
   assign errors_set = {status_err_size, status_err_blank, status_err_start, status_err_line};
 
   // Write one to clear, in byte lane 2
   assign errors_clear = write_select[INDEX_STATUS] ? write_data[19:16] & write_mask[19:16] : 4'd0;
 
-  // A set at the clearing edge wins
+  // STRIPES clear, bit 8 in byte lane 1
+  assign stripes_clear = write_select[INDEX_STATUS] && write_data[8] && write_mask[8];
+
+  // A set at the clearing edge wins, and a stripe counted there is kept
   always_ff @(posedge axil_clk) begin
     if (reset) begin
       stripes_q <= 8'd0;
       errors_q  <= 4'd0;
     end else begin
-      stripes_q <= stripes_q + 8'(status_done);
+      stripes_q <= (stripes_clear ? 8'd0 : stripes_q) + 8'(status_done);
       errors_q  <= (errors_q & ~errors_clear) | errors_set;
     end
   end
