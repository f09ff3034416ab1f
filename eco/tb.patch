--- a/tb/dpd_adapter_tb.sv
+++ b/tb/dpd_adapter_tb.sv
@@ -6,6 +6,7 @@
   localparam int LANES = 4;                        // default LANES of dpd_adapter
   localparam int SOLVE_LIMIT = 40000 * 8 / LANES;
   localparam int MAX_BEATS = 4096;
+  localparam int CAPTURE_BEATS = 512;
   localparam int MAX_COEFS = 16;
   localparam int CONFIG_WORDS = 23;
   localparam int WATCHDOG_CYCLES = 2_000_000;
@@ -39,7 +40,9 @@
   localparam int BAD_CAPTURE = 2;
   localparam int EARLY_STOP = 3;
   localparam int CORE_RESET = 4;
-  localparam logic [31:0] FLAGS = 32'h0000_1f1f;   // every STATUS field
+  localparam int BRANCH = 5;
+  localparam logic [31:0] FLAGS = 32'h0000_1f3f;   // every STATUS field
+  localparam logic [31:0] RESULT = 32'h0000_1f28;  // COUNT, BRANCH and EARLY_STOP
   localparam int ACCEPTED = 0;
   localparam int REFUSED = 1;
   localparam int EITHER = 2;
@@ -252,6 +255,7 @@
   bit solve_pending = 1'b0;                        // a good capture has been taken and not answered
   bit irq_clear_sent = 1'b0;
   bit cap_final = 1'b0;                            // the beat on offer ends the good capture
+  bit solve_branch = 1'b0;                         // cap_tuser of the good capture's first beat
   bit coef_stalled = 1'b0;
   logic [65:0] coef_held = '0;
   bit done_seen = 1'b0;
@@ -293,6 +297,9 @@
                      wanted[65], wanted[64], wanted[42:36], wanted[35:18], wanted[17:0]));
     if (beat[63:43] != 0)
       fail("coefficient beat with bits 63:43 set");
+    if (coef_tuser != solve_branch)
+      fail($sformatf("%s: coefficient beat %0d on branch %0d, capture on branch %0d", case_name, coef_received,
+                     coef_tuser, solve_branch));
     coef_received++;
     coef_compared++;
     if (coef_tlast)
@@ -336,6 +343,7 @@
       if (cap_tvalid && cap_tready && cap_final) begin
         start_armed = 1'b0;
         solve_pending = 1'b1;
+        solve_branch = case_beats[beat_count - CAPTURE_BEATS][65];
         last_beat_cycle = cycle;
       end
 
@@ -614,7 +622,7 @@
   endfunction
 
   function automatic logic [31:0] result_status();
-    return {19'b0, 5'(expect_count), 4'b0, expect_early_stop, expect_bad_capture, 2'b10};
+    return {19'b0, 5'(expect_count), 2'b0, solve_branch, 1'b0, expect_early_stop, expect_bad_capture, 2'b10};
   endfunction
 
   task automatic wait_cycles(input int count);
@@ -709,7 +717,8 @@
     wait_status(CORE_RESET, 1'b0, "after core reset");
   endtask
 
-  // Ends the APB reset with an access in the first pclk cycle after.
+  // Ends the APB reset with an access in the first pclk cycle after. A STATUS
+  // read there must find the result fields back at zero.
   task automatic apb_reset_pulse(input bit write, input logic [11:0] addr, input logic [31:0] data);
     @(negedge pclk);
     presetn = 1'b0;
@@ -717,7 +726,7 @@
     presetn = 1'b1;
     apb_wait_allowed = 1'b1;
     apb_now = 1'b1;
-    apb_request(write, addr, data, EITHER, '0, '0, "");
+    apb_request(write, addr, data, EITHER, !write && addr == STATUS ? RESULT : '0, '0, "first access after APB reset");
   endtask
 
   task automatic expect_reset_registers();
@@ -748,6 +757,8 @@
         start_armed = 1'b0;
         if (cap_tready_seen)
           fail("core armed after BUSY fell");
+        if ((status & RESULT) != 0)
+          fail($sformatf("STATUS reads 0x%08h after a START cancelled by a reset, expected no result", status));
         note("START cancelled by the reset");
         wait_status(CORE_RESET, 1'b0, "after core reset");
         wait_cycles(500);
@@ -896,6 +907,8 @@
       read_register(STATUS, status);
       if (!status[BUSY])
         break;
+      if (status[BRANCH])
+        fail("STATUS.BRANCH set while the solve that ran through an APB reset is busy");
     end
     if (done_count == finished)
       fail("BUSY fell before done after an APB reset");
@@ -903,7 +916,7 @@
 
     // irq pending
     apb_reset_pulse(1'b0, STATUS, '0);
-    if (response_error || (response_data & 32'h1f) != 32'h1 << IRQ)
+    if (response_error || (response_data & FLAGS) != 32'h1 << IRQ)
       fail($sformatf("STATUS reads 0x%08h in the first access after an APB reset with irq pending", response_data));
     clear_irq();
 
@@ -1077,6 +1090,61 @@
     end_case(1'b1);
   endtask
 
+  // The good capture's first beat carries the branch, and the beats after it may differ.
+  function automatic void set_branch(input bit first, input bit rest);
+    int start = beat_count - CAPTURE_BEATS;
+    for (int index = start; index < beat_count; index++)
+      case_beats[index][65] = index == start ? first : rest;
+    for (int index = 0; index < expect_count; index++)
+      case_expect[index][65] = first;
+  endfunction
+
+  task automatic run_branch(input string name, input bit first);
+    int finished = done_count;
+    load_case(name);
+    set_branch(first, !first);
+    begin_case();
+    wait_done(finished);
+    end_case(1'b1);
+    expect_status({name, " after IRQ_CLEAR"}, FLAGS, result_status() & ~(32'h1 << IRQ));
+  endtask
+
+  // A core reset of four clk cycles, the shortest allowed, is placed between two
+  // pclk edges, so the APB side sees the core's busy fall but never CORE_RESET.
+  task automatic core_reset_short(input string label);
+    @(posedge pclk);
+    core_reset_enter();
+    repeat (4) @(negedge clk);
+    rst_n = 1'b1;
+    start_armed = 1'b0;
+    solve_pending = 1'b0;
+    wait_status(BUSY, 1'b0, label);
+    expect_status(label, RESULT, 32'h0);
+  endtask
+
+  task automatic test_branch();
+    // coefficients on branch 1, then a refused STATUS write
+    run_branch("terms1", 1'b1);
+    write_register(STATUS, 32'hffffffff, REFUSED);
+    expect_status("after a write to STATUS", FLAGS, result_status() & ~(32'h1 << IRQ));
+
+    // armed START cancelled by a short core reset
+    start_solve();
+    wait_cycles(ARM_TIMEOUT);
+    if (!cap_tready)
+      fail($sformatf("cap_tready not high %0d cycles after START", ARM_TIMEOUT));
+    core_reset_short("after a short core reset while armed");
+
+    // no coefficient, on branch 0 and on branch 1
+    run_branch("zero_terms", 1'b0);
+    run_branch("zero_terms", 1'b1);
+
+    // branch 1 solve cancelled by a short core reset
+    begin_case();
+    wait_cycles(2000);
+    core_reset_short("after a short core reset in mid-solve");
+  endtask
+
   task automatic test_limits();
     run_case("winner95");
     run_case("fullscale");
@@ -1115,6 +1183,7 @@
       "config": test_config();
       "limits": test_limits();
       "small_correlation": test_small_correlation();
+      "branch": test_branch();
       default: fail({"unknown test ", test_name});
     endcase
 
