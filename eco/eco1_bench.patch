--- a/tb/ide_rx_tb.sv
+++ b/tb/ide_rx_tb.sv
@@ -98,6 +98,10 @@
   localparam bit [15:0] ADDR_EVT_LO = 16'h0034;
   localparam bit [15:0] ADDR_EVT_HI = 16'h0038;
 
+  // identifiers of release 1.1
+  localparam bit [31:0] BLOCK_ID = 32'h1de0_0101;
+  localparam bit [31:0] IDCODE = 32'h21de_0001;
+
   // TAP instructions
   localparam bit [3:0] IR_IDCODE = 4'b0001;
   localparam bit [3:0] IR_TEST_MODE = 4'b0010;
@@ -176,6 +180,10 @@
     end
   end
 
+  // The TAP's update-edge checks stop TCK and give its edges themselves, on the same 10 ns grid
+  bit tck_manual = 1'b0;
+  event tck_tick;
+
   initial begin
     real phase;
     #0.001;
@@ -183,7 +191,10 @@
     #(phase);
     forever begin
       #10.0;
-      tck = ~tck;
+      if (!tck_manual) begin
+        tck = ~tck;
+      end
+      ->tck_tick;
     end
   end
 
@@ -1025,6 +1036,129 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // TAP update edge, with TCK given by the bench
+
+  task automatic tck_rise();
+    @(tck_tick);
+    tck = 1'b1;
+  endtask
+
+  task automatic tck_fall();
+    @(tck_tick);
+    tck = 1'b0;
+  endtask
+
+  // From Run-Test/Idle through a DR scan, stopping with TCK high in Update-DR. The TAP host
+  // must be idle, because TCK no longer runs by itself.
+  task automatic tap_dr_to_update(input int length, input bit [255:0] data_in);
+    @(negedge tck);
+    tck_manual = 1'b1;
+    tms = 1'b1;
+    tck_rise();
+    tck_fall();
+    tms = 1'b0;
+    tck_rise();
+    tck_fall();
+    tck_rise();
+    for (int i = 0; i < length; i++) begin
+      tck_fall();
+      tms = (i == length - 1);
+      tdi = data_in[i];
+      tck_rise();
+    end
+    tck_fall();
+    tms = 1'b1;
+    tdi = 1'b0;
+    tck_rise();
+  endtask
+
+  // From Update-DR or Test-Logic-Reset with TCK low to Run-Test/Idle, and TCK free again
+  task automatic tap_leave_to_idle();
+    tms = 1'b0;
+    tck_rise();
+    tck_fall();
+    tck_manual = 1'b0;
+  endtask
+
+  // With the core clock stopped and rst_core_n low, STATUS[0] is read in the register cycle in
+  // which rst_core_n rises. The core-up synchronizer has not released yet, so the bit is its
+  // test-mode bypass, that is test_mode itself. rst_core_n falls again after the read.
+  task automatic read_test_mode(output bit value);
+    bit [31:0] status;
+    fork
+      reg_read(ADDR_STATUS, status);
+      begin
+        @(posedge reg_req);
+        #0.5;
+        rst_core_n = 1'b1;
+      end
+    join
+    rst_core_n = 1'b0;
+    value = status[0];
+  endtask
+
+  task automatic expect_test_mode(input bit expected, input string what);
+    bit value;
+    read_test_mode(value);
+    if (value !== expected) begin
+      fail($sformatf("test_mode %0b %s, expected %0b (STATUS[0] as rst_core_n rises)", value, what, expected));
+    end
+  endtask
+
+  // A TEST_MODE scan writing value, with test_mode read in Update-DR before and after the
+  // falling edge
+  task automatic check_test_mode_update(input bit value);
+    tap_dr_to_update(1, 256'(value));
+    expect_test_mode(!value, "with TCK high in Update-DR");
+    tck_fall();
+    expect_test_mode(value, "after the falling edge in Update-DR");
+    tap_leave_to_idle();
+  endtask
+
+  // Test-Logic-Reset by TMS from Run-Test/Idle clears test_mode at its falling edge
+  task automatic check_test_mode_reset();
+    @(negedge tck);
+    tck_manual = 1'b1;
+    tms = 1'b1;
+    for (int i = 0; i < 3; i++) begin
+      tck_rise();
+      if (i < 2) begin
+        tck_fall();
+      end
+    end
+    expect_test_mode(1'b1, "with TCK high in Test-Logic-Reset");
+    tck_fall();
+    expect_test_mode(1'b0, "after the falling edge in Test-Logic-Reset");
+    tap_leave_to_idle();
+  endtask
+
+  // The core waits in reset with its clock stopped, and test_mode stays 0. It restarts for a full
+  // core reset, after which the request sets bist_mode within five core cycles, and STATUS[1]
+  // follows through two register flops. The core then waits again.
+  task automatic expect_bist_request(input bit expected, input string what);
+    bit [31:0] status;
+    core_clock_held = 1'b0;
+    core_reset(8);
+    repeat (30) @(posedge clk_core);
+    reg_read(ADDR_STATUS, status);
+    if (status[1] !== expected) begin
+      fail($sformatf("BIST request %0b %s, expected %0b (STATUS[1] after a core reset)", status[1], what,
+                     expected));
+    end
+    core_reset_held();
+  endtask
+
+  // A BIST scan of length bits whose update sets the request bit to value, seen before and
+  // after the falling edge in Update-DR
+  task automatic check_bist_request_update(input bit value, input int length);
+    tap_dr_to_update(length, 256'(value));
+    expect_bist_request(!value, "with TCK high in Update-DR");
+    tck_fall();
+    expect_bist_request(value, "after the falling edge in Update-DR");
+    tap_leave_to_idle();
+  endtask
+
+  // --------------------------------------------------------------------------
   // Resets
 
   task automatic core_reset(input int length_cycles);
@@ -1045,6 +1179,15 @@
     optional_group.delete();
   endtask
 
+  // A core reset that keeps rst_core_n low and then stops the core clock
+  task automatic core_reset_held();
+    @(posedge clk_core);
+    #0.1;
+    rst_core_n = 1'b0;
+    repeat (8) @(posedge clk_core);
+    hold_core_clock();
+  endtask
+
   task automatic reg_reset(input int length_cycles);
     @(posedge clk_reg);
     #0.2;
@@ -1744,7 +1887,7 @@
           fail($sformatf("configuration read right after core reset %08h, expected %06h", data,
                          model.ports[1].config_word[stream_of(1, 1)]));
         end
-        reg_expect(ADDR_ID, 32'h1de0_0100, 32'hffff_ffff, "ID after core reset");
+        reg_expect(ADDR_ID, BLOCK_ID, 32'hffff_ffff, "ID after core reset");
       end
     join
     cx_hold_in_reset = 1'b0;
@@ -1775,7 +1918,7 @@
       end
     join
     reg_access(1'b0, ADDR_ID, 32'd0, data, error);
-    if (error || data !== 32'h1de0_0100) begin
+    if (error || data !== BLOCK_ID) begin
       fail($sformatf("ID right after register reset: %08h err %0b", data, error));
     end
 
@@ -1799,7 +1942,7 @@
     begin
       tap_idle();
       tap_dr(32, '0, tap_out);
-      if (tap_out[31:0] !== 32'h11de_0001) begin
+      if (tap_out[31:0] !== IDCODE) begin
         fail($sformatf("IDCODE right after trst_n: %08h", tap_out[31:0]));
       end
     end
@@ -2227,7 +2370,7 @@
     set_link_gaps(0);
 
     // map
-    reg_expect(ADDR_ID, 32'h1de0_0100, 32'hffff_ffff, "ID");
+    reg_expect(ADDR_ID, BLOCK_ID, 32'hffff_ffff, "ID");
     reg_expect(ADDR_STATUS, 32'h1, 32'h3, "STATUS");
     reg_expect_error(1'b1, ADDR_ID, 32'h0, "ID is read-only");
     reg_expect_error(1'b1, ADDR_STATUS, 32'h0, "STATUS is read-only");
@@ -2356,7 +2499,7 @@
     // IDCODE selected by trst_n
     tap_idle();
     tap_dr(32, '0, tap_out);
-    if (tap_out[31:0] !== 32'h11de_0001) begin
+    if (tap_out[31:0] !== IDCODE) begin
       fail($sformatf("IDCODE after trst_n: %08h", tap_out[31:0]));
     end
 
@@ -2382,7 +2525,7 @@
     tap_command(TAP_IR, 0, '0, tap_out);
     tap_command(TAP_DR, 0, '0, tap_out);
     tap_dr(32, '0, tap_out, 13);
-    if (tap_out[31:0] !== 32'h11de_0001) begin
+    if (tap_out[31:0] !== IDCODE) begin
       fail($sformatf("IDCODE after an IR scan with no shift: %08h", tap_out[31:0]));
     end
 
@@ -2390,7 +2533,7 @@
     tap_ir(IR_BYPASS, captured);
     tap_reset_by_tms();
     tap_dr(32, '0, tap_out);
-    if (tap_out[31:0] !== 32'h11de_0001) begin
+    if (tap_out[31:0] !== IDCODE) begin
       fail($sformatf("IDCODE after TMS reset: %08h", tap_out[31:0]));
     end
 
@@ -2421,12 +2564,35 @@
       fail("BIST register shows done before any BIST");
     end
     reg_expect(ADDR_STATUS, 32'h1, 32'h3, "STATUS after TAP use");
+
+    // test_mode changes at the falling edge in Update-DR and in Test-Logic-Reset, while the core
+    // waits in reset with its clock stopped
+    core_reset_held();
+    tap_ir(IR_TEST_MODE, captured);
+    check_test_mode_update(1'b1);
+    check_test_mode_update(1'b0);
+    check_test_mode_update(1'b1);
+    check_test_mode_reset();
+
+    // The BIST request bit likewise, with a full core reset before each look, because bist_mode
+    // holds until one
+    tap_ir(IR_BIST, captured);
+    check_bist_request_update(1'b1, BIST_DR_LENGTH);
+
+    // A scan of one bit writes the captured all-done bit, which is 0 because no BIST has
+    // finished, so the request clears in 6 TCK cycles instead of 217
+    check_bist_request_update(1'b0, 1);
+    resume_core_clock();
+    core_reset(8);
+    wait_core_ready();
+    reg_expect(ADDR_STATUS, 32'h1, 32'h3, "STATUS after the update-edge checks");
+
     trst_n = 1'b0;
     #12.0;
     trst_n = 1'b1;
     tap_idle();
     tap_dr(32, '0, tap_out);
-    if (tap_out[31:0] !== 32'h11de_0001) begin
+    if (tap_out[31:0] !== IDCODE) begin
       fail($sformatf("IDCODE after the second trst_n: %08h", tap_out[31:0]));
     end
 
