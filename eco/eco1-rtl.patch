diff -ru a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -48,7 +48,8 @@
   input  logic [8:0]  rx_freed_count
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5644_0100;
+  // Low byte: ECO level, 1 for ECO 1 (release 1.2), 0 for releases 1.0 to 1.1
+  localparam logic [31:0] ID_VALUE = 32'h5644_0101;
 
   localparam logic [9:0] ID_INDEX = 10'h000;
   localparam logic [9:0] LINK_CTRL_INDEX = 10'h001;
diff -ru a/rtl/vireo_d2d_pkg.sv b/rtl/vireo_d2d_pkg.sv
--- a/rtl/vireo_d2d_pkg.sv
+++ b/rtl/vireo_d2d_pkg.sv
@@ -18,7 +18,8 @@
   localparam logic [31:0] ALIGN_WORD1 = 32'h5A3C_F069;
 
   // credits
-  localparam int RETURN_THRESHOLD = 8;
+  // Return-only row threshold in rows: 4 from ECO 1 (release 1.2), 8 in releases 1.0 to 1.1
+  localparam int RETURN_THRESHOLD = 4;
   localparam int LIMIT_MIN = 16;
   localparam int LIMIT_MAX = 120;
 
