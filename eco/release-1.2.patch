--- a/rtl/jtag_tap.sv
+++ b/rtl/jtag_tap.sv
@@ -42,7 +42,7 @@
     localparam logic [3:0] MBIST_STATUS = 4'b1001;
     localparam logic [3:0] IR_CAPTURE   = 4'b0101;
 
-    localparam logic [31:0] IDCODE_VALUE = 32'h1DB8_0001;
+    localparam logic [31:0] IDCODE_VALUE = 32'h2DB8_0001;
 
     // Version field on metal-programmable ties
     logic [3:0] version;
--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -107,7 +107,7 @@
     localparam logic [6:0] ADDR_PHASE_ERROR    = 7'h42;
     localparam logic [6:0] ADDR_FILL           = 7'h43;
 
-    localparam logic [15:0] CHIP_ID    = 16'hDB01;
+    localparam logic [15:0] CHIP_ID    = 16'hDB02;
     localparam logic [15:0] CTRL_RESET = 16'h0006;
 
     // Revision bits on metal-programmable ties
--- a/rtl/spi_target.sv
+++ b/rtl/spi_target.sv
@@ -33,16 +33,17 @@
         .q     (sck_sync)
     );
 
-    // Resets to deselected, so that a frame can start in the first cycle after reset and none is
-    // seen while the synchronizer fills
-    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) u_cs_sync (
+    // Runs through reset, so that from the first cycle after the release its output is a sample
+    // of the pin taken after rst_n rose. A reset value of "deselected" would read as the pin high.
+    // It holds the inverted pin, as the flops of the earlier releases do.
+    sync_bit #(.STAGES(2)) u_cs_sync (
         .clk   (clk),
-        .rst_n (rst_n),
-        .d     (spi_cs_n),
-        .q     (cs_n_sync)
+        .rst_n (1'b1),
+        .d     (!spi_cs_n),
+        .q     (cs_sync)
     );
 
-    assign cs_sync = !cs_n_sync;
+    assign cs_n_sync = !cs_sync;
 
     sync_bit #(.STAGES(2)) u_mosi_sync (
         .clk   (clk),
@@ -65,7 +66,19 @@
         end
     end
 
-    assign frame_active = cs_sync;
+    // A frame that is under way when rst_n rises is not decoded. Frames start only once spi_cs_n
+    // has been seen high after the release.
+    logic cs_seen_high;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            cs_seen_high <= 1'b0;
+        end else if (cs_n_sync) begin
+            cs_seen_high <= 1'b1;
+        end
+    end
+
+    assign frame_active = cs_sync && cs_seen_high;
     assign sck_rise = frame_active && sck_sync && !sck_prev;
     assign sck_fall = frame_active && !sck_sync && sck_prev;
 
--- a/tb/hdbtrx_tb_pkg.sv
+++ b/tb/hdbtrx_tb_pkg.sv
@@ -2,7 +2,7 @@
 package hdbtrx_tb_pkg;
 
   // Revision in ID[3:0] and the IDCODE version field
-  localparam logic [3:0] REVISION = 4'h1;
+  localparam logic [3:0] REVISION = 4'h2;
   localparam logic [15:0] CHIP_ID = {12'hDB0, REVISION};
   localparam logic [31:0] IDCODE = {REVISION, 28'hDB8_0001};
 
