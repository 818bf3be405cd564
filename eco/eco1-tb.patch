diff -ru a/tb/far_die.sv b/tb/far_die.sv
--- a/tb/far_die.sv
+++ b/tb/far_die.sv
@@ -28,6 +28,7 @@
   int tx_slices = 1;
   int our_limit = LIMIT_RESET;
   int far_limit = LIMIT_MAX;
+  int our_threshold = OUR_RETURN_THRESHOLD;
   int rx_pop_percent = 100;
   bit rx_pop_hold = 0;
   int tx_gap_percent = 0;
@@ -340,7 +341,7 @@
       rx_return_only++;
       rx_return_cycle = cycle;
       rx_return_credit = field_credit(row[31:0]);
-      if (rx_return_only > tx_rows / RETURN_THRESHOLD) begin
+      if (rx_return_only > tx_rows / our_threshold) begin
         report_error($sformatf("far die: %0d return-only rows for %0d rows that we sent", rx_return_only, tx_rows));
       end
     end
@@ -518,7 +519,7 @@
         row[data_words*32 + inject_bit] = !row[data_words*32 + inject_bit];
         mark_injected(0);
       end
-    end else if (credit_delta(report, tx_last_report) >= RETURN_THRESHOLD &&
+    end else if (credit_delta(report, tx_last_report) >= FAR_RETURN_THRESHOLD &&
                  (ignore_credits || credit.credits > 0 || !credit.reserve_used)) begin
       row = packer.build_row(report, data_words, started, finished);
       if (credit.credits > 0) credit.credits--;
diff -ru a/tb/ref/vireo_d2d_ref_pkg.sv b/tb/ref/vireo_d2d_ref_pkg.sv
--- a/tb/ref/vireo_d2d_ref_pkg.sv
+++ b/tb/ref/vireo_d2d_ref_pkg.sv
@@ -9,7 +9,10 @@
   localparam logic [15:0] CRC_POLYNOMIAL = 16'h1021;
   localparam logic [15:0] CRC_PRESET = 16'hFFFF;
   localparam int FIFO_ROWS = 128;
-  localparam int RETURN_THRESHOLD = 8;
+  // Return thresholds of our TX and of the far die's TX. The far die is another chip and keeps the threshold of
+  // release 1.1.
+  localparam int OUR_RETURN_THRESHOLD = 4;
+  localparam int FAR_RETURN_THRESHOLD = 8;
   localparam int LIMIT_MIN = 16;
   localparam int LIMIT_MAX = 120;
   localparam int CREDIT_MODULUS = 512;
@@ -23,7 +26,7 @@
   localparam logic [11:0] ADDR_CREDIT_LIMIT = 12'h00C;
   localparam logic [11:0] ADDR_CREDIT_STATUS = 12'h010;
   localparam logic [11:0] ADDR_ERROR_COUNT = 12'h014;
-  localparam logic [31:0] ID_VALUE = 32'h5644_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5644_0101;
   localparam int LIMIT_RESET = 120;
 
   // LINK_STATUS bits
diff -ru a/tb/ref/vireo_d2d_ref_tb.sv b/tb/ref/vireo_d2d_ref_tb.sv
--- a/tb/ref/vireo_d2d_ref_tb.sv
+++ b/tb/ref/vireo_d2d_ref_tb.sv
@@ -220,7 +220,8 @@
       report_error($sformatf("loopback: %0d and %0d frames arrived", die_a.rx_frames - frames_a,
                              die_b.rx_frames - frames_b));
     end
-    if (die_a.tx_rows - die_a.rx_returned >= RETURN_THRESHOLD || die_b.tx_rows - die_b.rx_returned >= RETURN_THRESHOLD) begin
+    if (die_a.tx_rows - die_a.rx_returned >= FAR_RETURN_THRESHOLD ||
+        die_b.tx_rows - die_b.rx_returned >= FAR_RETURN_THRESHOLD) begin
       report_error("loopback: freed rows left unreported");
     end
     if (die_a.credit.credits + die_a.tx_rows - die_a.rx_returned != limit + die_a.credit.reserve_used ||
@@ -275,6 +276,11 @@
       die_a.slice_period[s] = 2.0 * period_ns;
       die_b.slice_period[s] = 2.0 * period_ns;
     end
+
+    // each die faces another far-die model, not our TX
+    die_a.our_threshold = FAR_RETURN_THRESHOLD;
+    die_b.our_threshold = FAR_RETURN_THRESHOLD;
+
     check_crc();
     foreach (check_round_trip_widths[i]) check_round_trip(check_round_trip_widths[i], 100);
     for (int kind = 0; kind < 4; kind++) check_detection(kind);
diff -ru a/tb/vireo_d2d_tb.sv b/tb/vireo_d2d_tb.sv
--- a/tb/vireo_d2d_tb.sv
+++ b/tb/vireo_d2d_tb.sv
@@ -14,9 +14,13 @@
   localparam int TIMEOUT_LATENCY_BOUND = 56;
   localparam int SILENT_FAR_FRAME_BOUND = 40;
 
-  // Return-only rows after the last data row of a quiet link, both ways together (Credit protocol models, section
-  // Findings)
-  localparam int QUIET_RETURN_BOUND = 34;
+  // A far TX that waits for credits with our TX idle gets them on our return-only row, which follows the far row
+  // that completes our threshold of freed rows within RETURN_ROW_BOUND. The frame it then releases reaches fab_rx
+  // within RX_DELIVERY_BOUND. A longer time with neither a fab_rx beat nor a return-only row is a stall.
+  localparam int STALL_BOUND = RETURN_ROW_BOUND + RX_DELIVERY_BOUND;
+
+  // ID register value
+  logic [31:0] expected_id = ID_VALUE;
 
   // Clocks
   real period_ns = 0.941176;
@@ -1015,6 +1019,16 @@
     end
   endtask
 
+  // Return-only rows after the last data row of a quiet link, both ways together. Each row reports at least its
+  // sender's threshold of freed rows, out of at most 121 unreturned rows (limit and reserve) and the other end's
+  // return-only rows. With r rows of ours at our threshold T and f of the far die's at 8, T r <= 121 + f and
+  // 8 f <= 121 + r. Adding them with weights 9 and T + 1 gives (8 T - 1) (r + f) <= 121 (T + 10), so r + f is at
+  // most 54 with a threshold of 4 and 34 with 8.
+  function automatic int quiet_return_bound();
+    return (LIMIT_MAX + 1) * (far.our_threshold + FAR_RETURN_THRESHOLD + 2) /
+           (far.our_threshold * FAR_RETURN_THRESHOLD - 1);
+  endfunction
+
   // Credit counts of a quiet link
   task automatic check_credits(string what);
     logic [31:0] status;
@@ -1034,20 +1048,22 @@
                              9'(far.tx_rows)));
     end
     if (status[31:25] != 0 || status[15:9] != 0) report_error($sformatf("%s: CREDIT_STATUS %h", what, status));
-    if (far.tx_rows - far.rx_returned >= RETURN_THRESHOLD) begin
+    if (far.tx_rows - far.rx_returned >= far.our_threshold) begin
       report_error($sformatf("%s: %0d freed rows of ours never reported to the far die", what,
                              far.tx_rows - far.rx_returned));
     end
 
-    // A quiet link ends its return-only rows, and each end has all but RETURN_THRESHOLD - 1 credits back.
-    if (far.return_run > QUIET_RETURN_BOUND) begin
-      report_error($sformatf("%s: %0d return-only rows after the last data row", what, far.return_run));
+    // A quiet link ends its return-only rows, and each TX has all its credits back but for up to the other end's
+    // threshold less one.
+    if (far.return_run > quiet_return_bound()) begin
+      report_error($sformatf("%s: %0d return-only rows after the last data row, bound %0d", what, far.return_run,
+                             quiet_return_bound()));
     end
-    if (int'(status[7:0]) < link_limit - RETURN_THRESHOLD + 1 || status[8]) begin
+    if (int'(status[7:0]) < link_limit - FAR_RETURN_THRESHOLD + 1 || status[8]) begin
       report_error($sformatf("%s: our TX holds %0d of %0d credits with reserve %0d on a quiet link", what,
                              status[7:0], link_limit, status[8]));
     end
-    if (far.credit.credits < far.far_limit - RETURN_THRESHOLD + 1 || far.credit.reserve_used) begin
+    if (far.credit.credits < far.far_limit - far.our_threshold + 1 || far.credit.reserve_used) begin
       report_error($sformatf("%s: far TX holds %0d of %0d credits with reserve %0d on a quiet link", what,
                              far.credit.credits, far.far_limit, far.credit.reserve_used));
     end
@@ -1236,7 +1252,7 @@
   endtask
 
   task automatic check_reset_values(string what, bit core_too);
-    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, {what, ", ID"});
+    reg_expect(ADDR_ID, 32'hFFFF_FFFF, expected_id, {what, ", ID"});
     reg_expect(ADDR_LINK_CTRL, 32'hFFFF_FFFF, 32'h0, {what, ", LINK_CTRL"});
     reg_expect(ADDR_CREDIT_LIMIT, 32'hFFFF_FFFF, 32'(LIMIT_RESET), {what, ", CREDIT_LIMIT"});
     if (core_too) begin
@@ -1255,8 +1271,8 @@
 
     // read-only and unmapped addresses
     reg_write(ADDR_ID, 32'h1234_5678);
-    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
-    reg_expect(12'h003, 32'hFFFF_FFFF, ID_VALUE, "ID at address 0x003");
+    reg_expect(ADDR_ID, 32'hFFFF_FFFF, expected_id, "ID after a write");
+    reg_expect(12'h003, 32'hFFFF_FFFF, expected_id, "ID at address 0x003");
     reg_write(12'h018, 32'hFFFF_FFFF);
     reg_expect(12'h018, 32'hFFFF_FFFF, 32'h0, "unmapped 0x018");
     reg_write(12'hFFC, 32'hFFFF_FFFF);
@@ -1307,7 +1323,8 @@
 
   // Runs
 
-  task automatic measure_window(bit tx_side, int beats, output int unsigned cycles_taken);
+  task automatic measure_window(bit tx_side, int beats, output int unsigned cycles_taken,
+                                input int cycles_per_beat = 4);
     int unsigned start_beats;
     int unsigned start_cycle;
     @(core_drive);
@@ -1316,7 +1333,7 @@
     forever begin
       @(core_drive);
       if ((tx_side ? tx_beats_taken : rx_beats_taken) - start_beats >= beats) break;
-      if (cycle - start_cycle > 4 * beats + 1000) begin
+      if (cycle - start_cycle > cycles_per_beat * beats + 1000) begin
         report_error($sformatf("%s: %0d beats not reached in %0d cycles", tx_side ? "fab_tx" : "fab_rx", beats,
                                cycle - start_cycle));
         break;
@@ -1473,7 +1490,8 @@
   task automatic test_single_rows();
     int unsigned previous;
     int unsigned sent_cycle;
-    int unsigned eighth_cycle;
+    int unsigned threshold_cycle;
+    int unsigned return_rows;
     int unsigned strobes_before;
     int unsigned rows_before;
     int unsigned returns_before;
@@ -1481,14 +1499,12 @@
     link_up(2, 2, 120, 120);
     traffic_policy(0, 0, 100, 0, 100);
 
-    // single rows from the far die
-    eighth_cycle = 0;
+    // single rows from the far die, with a return-only row of ours after each threshold of them
     for (int i = 0; i < 10; i++) begin
       previous = rx_frames_taken;
       far.send(new_frame(1, random_type(0)));
       cycles(3);
       sent_cycle = far.tx_last_row_cycle;
-      if (i == 7) eighth_cycle = sent_cycle;
       while (rx_frames_taken == previous && cycle - sent_cycle < 200) cycles(1);
       if (rx_frames_taken == previous) begin
         report_error($sformatf("single row %0d never delivered", i));
@@ -1496,18 +1512,27 @@
         report_error($sformatf("single row %0d took %0d cycles to fab_rx", i, rx_last_frame_cycle - sent_cycle));
       end
       cycles(60);
-    end
-    if (far.rx_return_only != 1) begin
-      report_error($sformatf("%0d return-only rows after 10 single rows, expected 1", far.rx_return_only));
-    end else begin
-      if (far.rx_return_credit != 9'd8) begin
-        report_error($sformatf("return-only row reports %0d freed rows, expected 8", far.rx_return_credit));
-      end
-      if (far.rx_return_cycle - eighth_cycle > RETURN_ROW_BOUND) begin
-        report_error($sformatf("return-only row came %0d cycles after the eighth row", far.rx_return_cycle -
-                               eighth_cycle));
+      if ((i + 1) % far.our_threshold == 0) begin
+        return_rows = (i + 1) / far.our_threshold;
+        if (far.rx_return_only != return_rows) begin
+          report_error($sformatf("%0d return-only rows after %0d single rows, expected %0d", far.rx_return_only, i + 1,
+                                 return_rows));
+        end else begin
+          if (far.rx_return_credit != 9'(i + 1)) begin
+            report_error($sformatf("return-only row reports %0d freed rows, expected %0d", far.rx_return_credit,
+                                   i + 1));
+          end
+          if (far.rx_return_cycle - sent_cycle > RETURN_ROW_BOUND) begin
+            report_error($sformatf("return-only row came %0d cycles after single row %0d", far.rx_return_cycle -
+                                   sent_cycle, i));
+          end
+        end
       end
     end
+    if (far.rx_return_only != 10 / far.our_threshold) begin
+      report_error($sformatf("%0d return-only rows after 10 single rows, expected %0d", far.rx_return_only,
+                             10 / far.our_threshold));
+    end
     previous = far.rx_rows + far.tx_rows;
     cycles(200);
     if (far.rx_rows + far.tx_rows != previous) report_error("rows kept flowing on an idle link");
@@ -1537,29 +1562,30 @@
     cycles(150);
     if (far.rx_rows != 16) report_error($sformatf("%0d rows sent on a limit of 16", far.rx_rows));
     reg_expect(ADDR_CREDIT_STATUS, 32'h0000_01FF, 32'h000, "credits spent");
+    threshold_cycle = 0;
     for (int i = 0; i < 8; i++) begin
       far.send(new_frame(1, random_type(0)));
       cycles(20);
+      if (i + 1 == far.our_threshold) threshold_cycle = far.tx_last_row_cycle;
     end
-    eighth_cycle = far.tx_last_row_cycle;
-    while (far.rx_rows == 16 && cycle - eighth_cycle < 200) cycles(1);
+    while (far.rx_rows == 16 && cycle - threshold_cycle < 200) cycles(1);
     cycles(2);
     if (far.rx_rows != 17 || far.rx_return_only != 1) begin
       report_error($sformatf("%0d rows, %0d of them return-only, after 8 rows freed with no credit left",
                              far.rx_rows, far.rx_return_only));
-    end else if (far.rx_return_cycle - eighth_cycle > RETURN_ROW_BOUND) begin
-      report_error($sformatf("return-only row on the reserve came %0d cycles after the eighth row",
-                             far.rx_return_cycle - eighth_cycle));
+    end else if (far.rx_return_cycle - threshold_cycle > RETURN_ROW_BOUND) begin
+      report_error($sformatf("return-only row on the reserve came %0d cycles after far row %0d",
+                             far.rx_return_cycle - threshold_cycle, far.our_threshold));
     end
     reg_expect(ADDR_CREDIT_STATUS, 32'h0000_01FF, 32'h100, "reserve in use");
 
     // The next return repays the reserve first. The frame still waiting takes one of the credits.
     rows_before = far.rx_rows;
     returns_before = far.tx_return_only;
-    far.plan_free(far.tx_rows, RETURN_THRESHOLD);
+    far.plan_free(far.tx_rows, FAR_RETURN_THRESHOLD);
     cycles(80);
     if (far.tx_return_only != returns_before + 1) report_error("far die sent no return-only row for 8 freed rows");
-    reg_expect(ADDR_CREDIT_STATUS, 32'h0000_01FF, 32'(RETURN_THRESHOLD - 1 - int'(far.rx_rows - rows_before)),
+    reg_expect(ADDR_CREDIT_STATUS, 32'h0000_01FF, 32'(FAR_RETURN_THRESHOLD - 1 - int'(far.rx_rows - rows_before)),
                "a return of 8 with the reserve in use");
     far.rx_pop_hold = 0;
     quiesce();
@@ -1568,6 +1594,10 @@
     release_residue();
     return_order();
     silent_far_minimum_limit();
+    far_limit_rate(LIMIT_MIN);
+
+    // lowest far limit from release 1.2
+    far_limit_rate(12);
   endtask
 
   // Residue in the release check. With 3 credits at width 2, a 4-flit frame (17 words) and a 1-flit frame fill
@@ -1699,6 +1729,67 @@
     check_credits("after the minimum limit");
   endtask
 
+  // RX rate with the far die's TX at a low limit and our TX idle, so that its credits come back on our return-only
+  // rows alone. The far TX's lowest limit is the largest frame's rows at width 1 plus our threshold less one. A
+  // limit below that can stall the link for good, so it is not run.
+  task automatic far_limit_rate(int far_limit);
+    int unsigned window;
+    int unsigned longest;
+    int unsigned progress;
+    int unsigned progress_cycle;
+    int lowest;
+    bit measured;
+
+    lowest = rows_for_words(1 + 4 * MAX_FLITS, 4) + far.our_threshold - 1;
+    if (far_limit < lowest) begin
+      $display("far limit %0d not run: the far TX's lowest limit is %0d with our return threshold of %0d", far_limit,
+               lowest, far.our_threshold);
+      return;
+    end
+
+    for (int width = 1; width <= 2; width++) begin
+      link_up(width, width, 120, far_limit);
+      traffic_policy(0, 0, 100, 0, 100);
+      for (int i = 0; i < 300; i++) far.send(new_frame(8, random_type(0)));
+
+      // windows and stall watch
+      measured = 0;
+      longest = 0;
+      fork
+        begin
+          measure_window(0, 100, window, 10);
+          measure_window(0, 1000, window, 10);
+          measured = 1;
+        end
+        begin
+          progress = rx_beats_taken + far.rx_return_only;
+          progress_cycle = cycle;
+          while (!measured && longest <= STALL_BOUND) begin
+            cycles(1);
+            if (rx_beats_taken + far.rx_return_only != progress) begin
+              progress = rx_beats_taken + far.rx_return_only;
+              progress_cycle = cycle;
+            end
+            if (cycle - progress_cycle > longest) longest = cycle - progress_cycle;
+          end
+          if (longest > STALL_BOUND) begin
+            report_error($sformatf("far limit %0d at width %0d: no fab_rx beat or return-only row for over %0d cycles",
+                                   far_limit, width, STALL_BOUND));
+          end
+        end
+      join
+
+      if (longest <= STALL_BOUND) begin
+        $display("far limit %0d at width %0d: longest wait for a fab_rx beat or a return-only row %0d cycles",
+                 far_limit, width, longest);
+        $display("FIGURE far_limit%0d_width%0d_rx_cycles_per_1000_beats %0d", far_limit, width, window);
+      end
+      far.fabric_q.delete();
+      quiesce(8000);
+      check_credits($sformatf("after far limit %0d at width %0d", far_limit, width));
+    end
+  endtask
+
   task automatic test_rx_stall();
     int unsigned tx_window;
     int unsigned rx_window;
@@ -2401,7 +2492,7 @@
       report_error("AXI read in the first cycle after the reset did not complete");
     end else if (core && read_data != 32'h0000_0002) begin
       report_error($sformatf("LINK_STATUS %h right after a core reset, expected 0x00000002", read_data));
-    end else if (!core && read_data != ID_VALUE) begin
+    end else if (!core && read_data != expected_id) begin
       report_error($sformatf("ID read %h right after a cfg reset", read_data));
     end
     if (cfg) begin
@@ -2535,8 +2626,14 @@
     void'($value$plusargs("period_ns=%f", period_ns));
     if (!$value$plusargs("test=%s", test)) test = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
+
+    // A release 1.1 part is run with +our_return_threshold=8 +expected_id=56440100, to compare rates with it.
+    void'($value$plusargs("our_return_threshold=%d", far.our_threshold));
+    void'($value$plusargs("expected_id=%h", expected_id));
+
     void'($urandom(seed));
-    $display("vireo_d2d_tb: test %s, seed %0d", test, seed);
+    $display("vireo_d2d_tb: test %s, seed %0d, our return threshold %0d, quiet return bound %0d, ID %h", test, seed,
+             far.our_threshold, quiet_return_bound(), expected_id);
 
     // rx_clk0 and rx_clk1 at the nominal 531.25 MHz for the workload, else a little apart in frequency
     far.slice_offset[0] = 0.2 + 0.6 * real'($urandom_range(100)) / 100.0;
