--- a/design.json
+++ b/design.json
@@ -3,6 +3,7 @@
   "files": [
     "rtl/sync_bit.sv",
     "rtl/reset_sync.sv",
+    "rtl/revision_code.sv",
     "rtl/clock_gate.sv",
     "rtl/clock_mux.sv",
     "rtl/sram_sp_512x32.sv",
--- a/rtl/jtag_tap.sv
+++ b/rtl/jtag_tap.sv
@@ -44,6 +44,16 @@
 
     localparam logic [31:0] IDCODE_VALUE = 32'h1DB8_0001;
 
+    // Version field on metal-programmable ties
+    logic [3:0] version;
+
+    revision_code #(
+        .WIDTH (4),
+        .VALUE (IDCODE_VALUE[31:28])
+    ) u_revision (
+        .value (version)
+    );
+
     logic [3:0] state;
     logic [3:0] state_next;
 
@@ -144,7 +154,7 @@
         if (!trst_n) begin
             data_shift <= '0;
         end else if (state == CAPTURE_DR && select_idcode) begin
-            data_shift <= IDCODE_VALUE;
+            data_shift <= {version, IDCODE_VALUE[27:0]};
         end else if (state == CAPTURE_DR && select_status) begin
             data_shift <= {16'h0000, status_capture};
         end else if (state == SHIFT_DR && select_idcode) begin
--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -110,6 +110,16 @@
     localparam logic [15:0] CHIP_ID    = 16'hDB01;
     localparam logic [15:0] CTRL_RESET = 16'h0006;
 
+    // Revision bits on metal-programmable ties
+    logic [3:0] revision;
+
+    revision_code #(
+        .WIDTH (4),
+        .VALUE (CHIP_ID[3:0])
+    ) u_revision (
+        .value (revision)
+    );
+
     // Setting registers, one entry per address: {address, implemented bits, reset value}
     // Signed fields are stored as two's complement in their own width (-38 is 10'h3DA).
     localparam int SETTINGS = 37;
@@ -339,7 +349,7 @@
     always_comb begin
         read_value = 16'h0000;
         case (reg_address)
-            ADDR_ID:             read_value = CHIP_ID;
+            ADDR_ID:             read_value = {CHIP_ID[15:4], revision};
             ADDR_CTRL:           read_value = control;
             ADDR_STATUS:         read_value = {11'd0, pix_side_in_reset, fifo_running, pix_clock_stopped,
                                                dpll_acquired, dpll_locked};
--- a/rtl/revision_code.sv
+++ b/rtl/revision_code.sv
@@ -0,0 +1,20 @@
+// Revision code on tie cells, one tie-high and one tie-low cell per bit. Each
+// bit's net is on one of the two, so a metal-only change can set it either way.
+module revision_code #(
+    parameter int WIDTH = 4,
+    parameter logic [WIDTH-1:0] VALUE = '0
+) (
+    output logic [WIDTH-1:0] value
+);
+
+    for (genvar index = 0; index < WIDTH; index++) begin : g_bit
+        logic high;
+        logic low;
+
+        (* keep *) sg13g2_tiehi u_high (.L_HI(high));
+        (* keep *) sg13g2_tielo u_low (.L_LO(low));
+
+        assign value[index] = VALUE[index] ? high : low;
+    end
+
+endmodule
