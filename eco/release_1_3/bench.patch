diff -ru a/tb/pid_top_tb.sv b/tb/pid_top_tb.sv
--- a/tb/pid_top_tb.sv
+++ b/tb/pid_top_tb.sv
@@ -654,6 +654,14 @@
         apb_read(ADDR_CORE_STATUS, status);
     endtask
 
+    // Read CORE_STATUS.RESULT_STALL against its expected value
+    task automatic expect_stall_bit(logic want, string where);
+        logic [31:0] status;
+        core_status(status);
+        if (status[CORE_RESULT_STALL] !== want)
+            fail($sformatf("CORE_STATUS.RESULT_STALL %b %s, expected %b", status[CORE_RESULT_STALL], where, want));
+    endtask
+
     // Configuration
     task automatic load_config();
         for (int a = 0; a < 16; a++)
diff -ru a/tb/pid_top_tb_pkg.sv b/tb/pid_top_tb_pkg.sv
--- a/tb/pid_top_tb_pkg.sv
+++ b/tb/pid_top_tb_pkg.sv
@@ -28,6 +28,7 @@
     localparam int CORE_ENSEMBLE_ERROR = 1;
     localparam int CORE_MBIST_BUSY     = 2;
     localparam int CORE_ENABLED        = 3;
+    localparam int CORE_RESULT_STALL   = 4;
 
     localparam int SLICE_IDLE      = 0;
     localparam int SLICE_WAITING   = 1;
@@ -47,7 +48,7 @@
     localparam logic [3:0]  IR_MBIST      = 4'b1001;
     localparam logic [3:0]  IR_BYPASS     = 4'b1111;
     localparam logic [3:0]  IR_CAPTURE    = 4'b0001;
-    localparam logic [31:0] IDCODE        = 32'h15049001;
+    localparam logic [31:0] IDCODE        = 32'h25049001;
 
     localparam int MBIST_DONE    = 0;
     localparam int MBIST_REFUSED = 15;
diff -ru a/tb/pid_top_tb_tests.svh b/tb/pid_top_tb_tests.svh
--- a/tb/pid_top_tb_tests.svh
+++ b/tb/pid_top_tb_tests.svh
@@ -9,6 +9,7 @@
         stream('{0, 1, 2, 0, 1});
         start_sources();
         drain(5, 5 * SAMPLES * GATE_RATE + 8000);
+        expect_stall_bit(1'b0, "after the paced workload");
         print_sources();
 
         if (intervals == 0) begin
@@ -34,6 +35,35 @@
         drain(9, 9 * SAMPLES * GATE_RATE + 10000);
     endtask
 
+    // Stop the result stream over three ensembles and hold every line but one inside the third, so that
+    // the skid buffer of that line's slice alone stops its slice
+    task automatic stall_alone(int alone, int slots [$]);
+        logic [31:0] status;
+        int          target;
+        longint      deadline;
+
+        $display("[%0t] slice %0d stopped alone by its skid buffer", $time, alone);
+        ready_block = 1 << 30;
+        target = starts + 3;
+        stream(slots);
+        deadline = cycle + 4 * SAMPLES * GATE_RATE;
+        while (starts < target && cycle < deadline)
+            @(posedge clk);
+        if (starts < target)
+            fail($sformatf("%0d of 3 ensembles started with m_axis_tready held low", 3 - (target - starts)));
+        for (int line = 0; line < LINES; line++)
+            if (line != alone)
+                hold_sample[line] = SAMPLES / 2;
+
+        deadline = cycle + 3 * SAMPLES * GATE_RATE;
+        do begin
+            clocks(256);
+            core_status(status);
+        end while (status[CORE_RESULT_STALL] !== 1'b1 && cycle < deadline);
+        if (status[CORE_RESULT_STALL] !== 1'b1)
+            fail($sformatf("CORE_STATUS.RESULT_STALL never set with slice %0d stopped alone", alone));
+    endtask
+
     // Random gaps on every IQ stream and random stops on m_axis_tready
     task automatic test_stalls(int seed);
         int set;
@@ -46,6 +76,7 @@
         load_cases(slots, '{set});
         power_up();
         configure_and_enable(set);
+        expect_stall_bit(1'b0, "before the first result");
         stall_percent = 35;
         ready_mode = 1;
         ready_percent = 40 + 10 * (seed % 3);
@@ -59,12 +90,57 @@
         before_stop = taken[0];
         clocks(3 * SAMPLES * GATE_RATE);
         middle = taken[0];
-        clocks(SAMPLES * GATE_RATE);
+
+        // Clear RESULT_STALL while the slices are held, which sets it again at once
+        fork
+            clocks(SAMPLES * GATE_RATE);
+            begin
+                expect_stall_bit(1'b1, "with m_axis_tready held low");
+                apb_write(ADDR_CORE_STATUS, 32'h10);
+                expect_stall_bit(1'b1, "after a write of 1 while the slices are held");
+            end
+        join
         $display("[%0t] with m_axis_tready low line 0 took %0d samples, then %0d in the last %0d cycles", $time,
                  middle - before_stop, taken[0] - middle, SAMPLES * GATE_RATE);
         if (taken[0] != middle)
             fail("IQ samples still taken with both reorder buffers and both banks full");
         drain(6, 10 * SAMPLES * GATE_RATE + 30000);
+
+        // With every result read out no skid buffer can hold its slice
+        $display("[%0t] RESULT_STALL after the stream drained", $time);
+        expect_stall_bit(1'b1, "after the stream drained");
+        apb_write(ADDR_CORE_STATUS, 32'h2);
+        expect_stall_bit(1'b1, "after a write of 1 to ENSEMBLE_ERROR alone");
+        apb_write(ADDR_CORE_STATUS, 32'h10);
+        expect_stall_bit(1'b0, "after a write of 1 with the stream drained");
+
+        // Stop each slice alone in turn, and clear RESULT_STALL after each has drained
+        for (int alone = 0; alone < LINES; alone++) begin
+            stall_alone(alone, slots[0:2]);
+            if (alone < LINES - 1) begin
+                foreach (hold_sample[line])
+                    hold_sample[line] = -1;
+                ready_block = 0;
+                drain(6 + 3 * (alone + 1));
+                apb_write(ADDR_CORE_STATUS, 32'h10);
+                expect_stall_bit(1'b0, $sformatf("after slice %0d was stopped alone and the stream drained", alone));
+            end
+        end
+
+        // Clear RESULT_STALL with the last slice still stopped while disabled, and then by the core reset
+        $display("[%0t] RESULT_STALL while disabled and after the core reset", $time);
+        set_enable(0);
+        apb_write(ADDR_CORE_STATUS, 32'h10);
+        expect_stall_bit(1'b0, "after a write of 1 with slice 3 stopped while disabled");
+        set_enable(1);
+        expect_stall_bit(1'b1, "with slice 3 stopped after the enable");
+        rst_n = 1'b0;
+        clocks(20);
+        #3.1;
+        rst_n = 1'b1;
+        wait_core_out_of_reset();
+        ready_block = 0;
+        expect_stall_bit(1'b0, "after the core reset");
     endtask
 
     // Every slice but the held one waits, and all four agree on the next ensemble number
@@ -358,6 +434,7 @@
             fail($sformatf("%0d ensembles started, expected 2 while disabled", starts));
         for (int s = 0; s < LINES; s++)
             apb_expect(slice_address(s, WORD_SLICE_STATUS), 32'h0B, 32'h1F);
+        expect_stall_bit(1'b0, "while disabled after e1");
 
         $display("[%0t] enable, then disable and enable right after a start", $time);
         set_enable(1);
@@ -374,8 +451,10 @@
         set_enable(0);
         clocks(400);
         $display("[%0t] %0d ensembles started before the disable took effect", $time, starts - starts_before_disable);
+        expect_stall_bit(1'b0, "while disabled at the start barrier");
         set_enable(1);
         drain(5);
+        expect_stall_bit(1'b0, "after the disables and enables");
     endtask
 
     // Lines that start an ensemble several samples apart, with leading samples to drop;
@@ -478,6 +557,7 @@
         drain(out_before + 4, 6 * SAMPLES * GATE_RATE);
         if (starts_since_reset != 4)
             fail($sformatf("%0d ensembles started after the core reset, expected 4", starts_since_reset));
+        expect_stall_bit(1'b0, "after the stream that followed the core reset");
 
         $display("[%0t] test mode set with clk stopped during a fill and a read-out", $time);
         tap.idle(1);
@@ -533,6 +613,7 @@
         wait_core_out_of_reset();
         apb_write(ADDR_STATUS, 32'h5);
         apb_expect(ADDR_STATUS, 32'h0);
+        expect_stall_bit(1'b0, "after the core reset in test mode");
 
         $display("[%0t] %0d ensembles left to start after the reset in test mode", $time, remaining + 1);
         out_before = ensembles_out;
@@ -544,6 +625,7 @@
         if (starts_since_reset != remaining + 1)
             fail($sformatf("%0d ensembles started after the reset in test mode, expected %0d", starts_since_reset,
                            remaining + 1));
+        expect_stall_bit(1'b0, "at the end of the core reset run");
     endtask
 
     // APB reset alone during bridge accesses
@@ -887,6 +969,7 @@
         mbist_status(status);
         if (status[MBIST_DONE] !== 1'b0)
             fail($sformatf("MBIST status %h right after the start shows done", status));
+        expect_stall_bit(1'b0, "while MBIST runs");
         mbist_wait(status, mbist_start_cycle);
         first = status;
         if (bit_index >= 0 && status !== (16'h0001 | (16'h1 << (bit_index + 1))))
@@ -899,6 +982,8 @@
         core_status(core);
         if (core[CORE_MBIST_BUSY] !== 1'b0 || core[CORE_IDLE] !== 1'b1)
             fail($sformatf("CORE_STATUS %h after MBIST", core));
+        if (core[CORE_RESULT_STALL] !== 1'b0)
+            fail($sformatf("CORE_STATUS %h after MBIST shows RESULT_STALL", core));
 
         $display("[%0t] second run polled right after its start", $time);
         mbist_start(status);
@@ -929,4 +1014,5 @@
         mbist_status(status);
         if (status[15:1] !== 15'h0)
             fail($sformatf("MBIST status %h after the core reset is released", status));
+        expect_stall_bit(1'b0, "after the core reset that ended MBIST");
     endtask
