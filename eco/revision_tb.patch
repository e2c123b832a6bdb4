diff --git a/model/clt_model_pkg.sv b/model/clt_model_pkg.sv
index 223c613..bbf1a32 100644
--- a/model/clt_model_pkg.sv
+++ b/model/clt_model_pkg.sv
@@ -30,7 +30,7 @@ package clt_model_pkg;
   // ID REGISTER
   localparam logic [23:0] ID_CODE = 24'h434C54;          // bits 31:8
   localparam logic [3:0] ID_BASE_REVISION = 4'h2;        // bits 7:4, release 2.0
-  localparam logic [3:0] ID_METAL_FIX = 4'h0;            // bits 3:0
+  localparam logic [3:0] ID_METAL_FIX = 4'h1;            // bits 3:0, metal fix 1
   localparam logic [31:0] ID_VALUE = {ID_CODE, ID_BASE_REVISION, ID_METAL_FIX};
 
   // One write of the stream, as the engine injects it.
