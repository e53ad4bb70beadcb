diff -ru a/rtl/ide_rx_pkg.sv b/rtl/ide_rx_pkg.sv
--- a/rtl/ide_rx_pkg.sv
+++ b/rtl/ide_rx_pkg.sv
@@ -32,7 +32,7 @@
   localparam int CFG_SLOT_LSB = 1;
 
   // identification
-  localparam logic [31:0] BLOCK_ID = 32'h1DE0_0100;
-  localparam logic [31:0] TAP_IDCODE = 32'h11DE_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h1DE0_0101;
+  localparam logic [31:0] TAP_IDCODE = 32'h21DE_0001;
 
 endpackage
diff -ru a/rtl/tap.sv b/rtl/tap.sv
--- a/rtl/tap.sv
+++ b/rtl/tap.sv
@@ -2,7 +2,9 @@
 // The controller, the instruction register, the test-mode register and the BIST request
 // bit are cleared asynchronously by trst_n, so the TAP resets without TCK. One 212-bit
 // shift register serves every data register, with tdi entering at the selected register's
-// last bit. BIST results cross from the core domain, qualified by the synchronized done.
+// last bit. The instruction, test-mode and BIST request registers update on the falling
+// edge of TCK in Update-IR and Update-DR. BIST results cross from the core domain,
+// qualified by the synchronized done.
 module tap (
   input  logic         tck,
   input  logic         trst_n,
@@ -96,7 +98,9 @@
     end
   end
 
-  always_ff @(posedge tck or negedge trst_n) begin
+  // The update registers take the falling edge, half a TCK period after the shift
+  // register's last rising edge, and synthesis clocks them from an inverted TCK.
+  always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n) begin
       instruction <= IR_IDCODE;
     end else if (state == TEST_LOGIC_RESET) begin
@@ -160,9 +164,7 @@
   end
 
   // update of the writable registers
-  // Updates take effect at the rising edge that leaves Update-DR, half a TCK period
-  // after the falling edge named by 1149.1, so every register stays on rising-edge flops.
-  always_ff @(posedge tck or negedge trst_n) begin
+  always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n) begin
       test_mode <= 1'b0;
       bist_request <= 1'b0;
