diff --git a/design.json b/design.json
index 19c3cf3..daf79b6 100644
--- a/design.json
+++ b/design.json
@@ -77,7 +77,7 @@
       "+test=mixed +seed=1",
       "+test=mixed +seed=2",
       "+test=single_rows",
-      "+test=rx_stall",
+      "+test=rx_stall +watchdog=250000",
       "+test=train_skew",
       "+test=errors",
       "+test=link_enable",
diff --git a/tb/vireo_d2d_tb.sv b/tb/vireo_d2d_tb.sv
index 7d9329e..199a456 100644
--- a/tb/vireo_d2d_tb.sv
+++ b/tb/vireo_d2d_tb.sv
@@ -2620,6 +2620,393 @@ module vireo_d2d_tb;
     link_stop(1);
   endtask
 
+  // Reserve row and credit return in one cycle. Our TX spends its credits against a held far FIFO, then the far
+  // die sends about five rows whose headers from row carrier_row on return delta rows. Our fourth freed row makes
+  // a return-only row due on the reserve, and the sweep over frame sizes and carrier rows puts the return before,
+  // in and after the cycle of that row. In every order the credits end at delta - 1 with the reserve free, or at
+  // zero with the reserve in use for a delta of 0, and the next one-row frame goes out only on a real credit.
+  bit far_fifo_watch = 0;
+
+  task automatic watch_far_fifo();
+    int unsigned rows_seen;
+    rows_seen = far.rx_rows;
+    while (far_fifo_watch) begin
+      @(core_drive);
+      if (far.rx_rows != rows_seen && !far.rx_last_row_idle && far.rx_fifo.size() > link_limit) begin
+        report_error($sformatf("far FIFO holds %0d of our rows at a data row, CREDIT_LIMIT %0d", far.rx_fifo.size(),
+                               link_limit));
+      end
+      rows_seen = far.rx_rows;
+    end
+  endtask
+
+  task automatic reserve_trial(int delta, int flits, int carrier_row);
+    logic [31:0] status;
+    int credits;
+    int frames;
+    int row_words;
+    int expected;
+    int unsigned rows_before;
+    int unsigned frames_before;
+    int unsigned returns_before;
+    int unsigned start;
+
+    // quiet link with every freed row reported both ways
+    far.rx_pop_hold = 0;
+    quiesce();
+    far.send(new_frame(1, random_type(0)));
+    quiesce();
+
+    // our credits spent against the held far FIFO
+    far.rx_pop_hold = 1;
+    reg_read(ADDR_CREDIT_STATUS, status);
+    credits = int'(status[7:0]);
+    rows_before = far.rx_rows;
+    for (int i = 0; i < credits; i++) tx_send(new_frame(1, random_type(0)));
+    start = cycle;
+    while (far.rx_rows != rows_before + credits && cycle - start < 400) cycles(1);
+    cycles(20);
+    reg_expect(ADDR_CREDIT_STATUS, 32'h0000_01FF, 32'h000, "reserve trial: credits spent");
+
+    // far rows up to our return-only row, the return riding on them from carrier_row
+    row_words = 4 * link_rx_width;
+    frames = (4 * row_words + 4 * flits) / (4 * flits + 1);
+    if (delta > 0) far.plan_free(far.tx_rows + carrier_row, delta);
+    frames_before = rx_frames_taken;
+    returns_before = far.rx_return_only;
+    for (int i = 0; i < frames; i++) far.send(new_frame(flits, random_type(0)));
+    start = cycle;
+    while (rx_frames_taken != frames_before + frames && cycle - start < 400) cycles(1);
+    cycles(60);
+    if (far.rx_return_only != returns_before + 1) begin
+      report_error($sformatf("reserve trial: %0d return-only rows after %0d far frames of %0d flits",
+                             far.rx_return_only - returns_before, frames, flits));
+    end
+    expected = delta == 0 ? 32'h100 : delta - 1;
+    reg_read(ADDR_CREDIT_STATUS, status);
+    if (status[8:0] != 9'(expected)) begin
+      report_error({$sformatf("reserve trial: delta %0d on far row %0d of %0d-flit frames: %0d credits, reserve %0d",
+                              delta, carrier_row, flits, status[7:0], status[8]),
+                    $sformatf(", expected %0d and %0d", expected[7:0], expected[8])});
+    end
+
+    // the next one-row frame goes out only on a credit
+    rows_before = far.rx_rows;
+    tx_send(new_frame(1, random_type(0)));
+    cycles(60);
+    if (far.rx_rows - rows_before != (delta > 1 ? 1 : 0)) begin
+      report_error($sformatf("reserve trial: delta %0d: %0d rows sent for a one-row frame with %0d credits",
+                             delta, far.rx_rows - rows_before, delta > 1 ? delta - 1 : 0));
+    end
+    far.rx_pop_hold = 0;
+  endtask
+
+  task automatic test_reserve_return();
+    int limits [4] = '{16, 18, 19, 23};
+    int deltas [3] = '{1, 0, 2};
+    int shapes [3] = '{1, 2, 4};
+
+    foreach (limits[l]) begin
+      link_up(2, 2, limits[l], 120);
+      traffic_policy(0, 0, 100, 0, 100);
+      far_fifo_watch = 1;
+      fork
+        watch_far_fifo();
+      join_none
+      foreach (deltas[d]) begin
+        foreach (shapes[s]) begin
+          for (int carrier = 0; carrier < 5; carrier++) reserve_trial(deltas[d], shapes[s], carrier);
+        end
+      end
+      quiesce();
+      check_credits($sformatf("after the reserve trials at CREDIT_LIMIT %0d", limits[l]));
+      far_fifo_watch = 0;
+      cycles(2);
+    end
+  endtask
+
+  // Return-only rows against the last header sent. Each of our return-only rows must report at least our threshold
+  // of rows more than the header in front of it, whether that was an IDLE header, a data header or one in a row of
+  // residue. The far die's last applied return is that header's count once the frames in front have ended, which a
+  // return-only row waits for.
+  bit return_watch = 0;
+  int unsigned return_rows_checked = 0;
+
+  task automatic watch_return_rows();
+    int unsigned returns_seen;
+    logic [8:0] last_header;
+    returns_seen = far.rx_return_only;
+    last_header = far.rx_last_return;
+    while (return_watch) begin
+      @(core_drive);
+      if (far.rx_return_only != returns_seen) begin
+        return_rows_checked++;
+        if (credit_delta(far.rx_return_credit, last_header) < far.our_threshold) begin
+          report_error($sformatf("return-only row in cycle %0d carries %0d, %0d rows beyond the last header sent",
+                                 far.rx_return_cycle, far.rx_return_credit,
+                                 credit_delta(far.rx_return_credit, last_header)));
+        end
+      end
+      returns_seen = far.rx_return_only;
+      last_header = far.rx_last_return;
+    end
+  endtask
+
+  task automatic test_return_threshold();
+    link_up(1, 2, 120, 120);
+    traffic_policy(0, 0, 100, 0, 100);
+    return_watch = 1;
+    fork
+      watch_return_rows();
+    join_none
+
+    // our TX idle
+    for (int i = 0; i < 150; i++) far.send(new_frame($urandom_range(8, 1), random_type(0)));
+    quiesce(8000);
+    $display("return threshold: %0d return-only rows with our TX idle", return_rows_checked);
+    if (return_rows_checked < 30) begin
+      report_error($sformatf("only %0d return-only rows for 150 far frames with our TX idle", return_rows_checked));
+    end
+
+    // our data frames now and then
+    return_rows_checked = 0;
+    traffic_policy(90, 0, 100, 0, 100);
+    queue_traffic(60, 150, 1, 8, 0);
+    quiesce(8000);
+    $display("return threshold: %0d return-only rows with our data frames between them", return_rows_checked);
+    if (return_rows_checked < 5) begin
+      report_error($sformatf("only %0d return-only rows with our data frames between them", return_rows_checked));
+    end
+    check_credits("after the return threshold runs");
+    return_watch = 0;
+  endtask
+
+  // Link stops with fab_rx_ready held low. Once ready rises, only the beat that was presented at the stop may
+  // come out, then the error beat if that beat did not end its frame, and then the frames of a new session.
+
+  bit stop_log_on = 0;
+  logic [263:0] stop_log [$];
+
+  initial forever begin
+    @(core_sample);
+    if (stop_log_on && !core_in_reset && fab_rx_valid && fab_rx_ready) begin
+      stop_log.push_back({fab_rx_data, fab_rx_keep, fab_rx_last, fab_rx_type, fab_rx_error});
+    end
+  end
+
+  function automatic logic [263:0] rx_beat(frame_t frame, int index, bit error);
+    return {frame.payload[index*256 +: 256], rx_keep(frame.flits, index), index + 1 == rx_beats(frame.flits),
+            frame.frame_type, error};
+  endfunction
+
+  // Data are compared only in the flits that keep marks
+  function automatic bit same_beat(logic [263:0] got, logic [263:0] expected);
+    if (got[7:0] != expected[7:0]) return 0;
+    if (expected[6] && got[135:8] != expected[135:8]) return 0;
+    if (expected[7] && got[263:136] != expected[263:136]) return 0;
+    return 1;
+  endfunction
+
+  function automatic string beat_text(logic [263:0] beat);
+    return $sformatf("keep %b last %b type %0d error %b word0 %h", beat[7:6], beat[5], beat[4:1], beat[0],
+                     beat[39:8]);
+  endfunction
+
+  task automatic stop_stalled_rx(string what, int rx_width, int first_flits, int next_flits, int frames, bit by_reset,
+                                 bit restart, bit crc_error);
+    frame_t first;
+    frame_t fresh [$];
+    logic [263:0] held;
+    logic [263:0] expected [$];
+    int waited;
+
+    $display("RX stop: %s", what);
+    link_up(2, rx_width, 120, 120);
+    rx_ready_percent = 0;
+    cycles(2);
+    if (crc_error) far.inject(far.INJECT_PAYLOAD, $urandom_range(31));
+    first = new_frame(first_flits, 4'd15);
+    far.send(first);
+    for (int i = 1; i < frames; i++) far.send(new_frame(next_flits > 0 ? next_flits : $urandom_range(4, 1),
+                                                        random_type(0)));
+    waited = 0;
+    while (!fab_rx_valid && waited < 400) begin
+      cycles(1);
+      waited++;
+    end
+    if (!fab_rx_valid) begin
+      report_error($sformatf("RX stop, %s: no beat presented", what));
+      rx_ready_percent = 100;
+      return;
+    end
+    cycles(30);
+    held = {fab_rx_data, fab_rx_keep, fab_rx_last, fab_rx_type, fab_rx_error};
+    if (!same_beat(held, rx_beat(first, 0, 0)) && !crc_error) begin
+      report_error($sformatf("RX stop, %s: presented %s, expected the first beat of %s", what, beat_text(held),
+                             frame_text(first)));
+    end
+
+    // stop, then a new session if asked, with fab_rx_ready still low
+    stop_both(by_reset);
+    if (restart) begin
+      link_up(2, 2, 120, 120);
+      for (int i = 0; i < 6; i++) begin
+        fresh.push_back(new_frame($urandom_range(4, 1), random_type(0)));
+        far.send(fresh[i]);
+      end
+      cycles(150);
+      far.sent_q.push_front(first);
+    end
+
+    expected.push_back(held);
+    if (!held[5] && crc_error) expected.push_back(rx_beat(first, 1, 1));
+    else if (!held[5]) expected.push_back({256'd0, 2'b00, 1'b1, held[4:1], 1'b1});
+    foreach (fresh[i]) begin
+      for (int b = 0; b < rx_beats(fresh[i].flits); b++) expected.push_back(rx_beat(fresh[i], b, 0));
+    end
+
+    rx_errors_allowed = held[5] ? 0 : 1;
+    release_rx(what, expected);
+  endtask
+
+  task automatic stop_both(bit by_reset);
+    far.cut_allowed = 1;
+    if (by_reset) begin
+      @(cfg_drive);
+      cfg_rst_n = 1'b0;
+      #(8.0 * period_ns);
+      cfg_rst_n = 1'b1;
+    end else begin
+      reg_write(ADDR_LINK_CTRL, link_ctrl_value(0, 0));
+    end
+    far.stop();
+    far.fabric_q.delete();
+    cycles(6);
+    tx_closed = 1;
+    strobes_forbidden = 1;
+    cycles(40);
+  endtask
+
+  task automatic release_rx(string what, logic [263:0] expected [$]);
+    stop_log.delete();
+    stop_log_on = 1;
+    rx_ready_percent = 100;
+    cycles(200);
+    stop_log_on = 0;
+    foreach (stop_log[i]) begin
+      if (i >= expected.size()) begin
+        report_error($sformatf("RX stop, %s: beat %0d after the stop is %s, where none was due", what, i,
+                               beat_text(stop_log[i])));
+        break;
+      end
+      if (!same_beat(stop_log[i], expected[i])) begin
+        report_error($sformatf("RX stop, %s: beat %0d after the stop is %s, expected %s", what, i,
+                               beat_text(stop_log[i]), beat_text(expected[i])));
+        break;
+      end
+    end
+    if (stop_log.size() < expected.size()) begin
+      report_error($sformatf("RX stop, %s: %0d beats after the stop, expected %0d", what, stop_log.size(),
+                             expected.size()));
+    end
+  endtask
+
+  // A frame whose CRC failed is held at the output through a new session, whose first beat then waits behind it
+  // when the link stops again
+  task automatic stop_behind_failed_frame();
+    string what;
+    frame_t first;
+    logic [263:0] held [$];
+    what = "LINK_ENABLE clear behind a 1-beat frame whose CRC failed, in a new session";
+    $display("RX stop: %s", what);
+    link_up(2, 2, 120, 120);
+    rx_ready_percent = 0;
+    cycles(2);
+    far.inject(far.INJECT_PAYLOAD, $urandom_range(31));
+    first = new_frame(2, 4'd15);
+    far.send(first);
+    wait_status(ST_LINK_DOWN, 1, 400, what);
+    held.push_back({fab_rx_data, fab_rx_keep, fab_rx_last, fab_rx_type, fab_rx_error});
+    if (!fab_rx_valid || held[0][7:0] != {2'b11, 1'b1, 4'd15, 1'b1}) begin
+      report_error($sformatf("RX stop, %s: presented %s, expected the flagged frame", what, beat_text(held[0])));
+    end
+    link_up(2, 2, 120, 120);
+    for (int i = 0; i < 4; i++) far.send(new_frame(4, random_type(0)));
+    cycles(100);
+    stop_both(0);
+    far.sent_q.push_front(first);
+    rx_errors_allowed = 1;
+    release_rx(what, held);
+  endtask
+
+  task automatic test_rx_stop();
+    stop_stalled_rx("LINK_ENABLE clear in a 2-beat frame", 2, 4, 0, 12, 0, 0, 0);
+    stop_stalled_rx("LINK_ENABLE clear after a 1-beat frame, 2-beat frames behind", 2, 2, 4, 8, 0, 0, 0);
+    stop_stalled_rx("LINK_ENABLE clear after a 1-beat frame, 1-beat frames behind", 2, 1, 1, 8, 0, 0, 0);
+    stop_stalled_rx("cfg_rst_n at RX width 1, then a new session", 1, 4, 0, 27, 1, 1, 0);
+    stop_stalled_rx("LINK_ENABLE clear after a 1-beat frame, then a new session", 2, 2, 1, 12, 0, 1, 0);
+    stop_stalled_rx("CRC error, then LINK_ENABLE clear", 2, 4, 0, 8, 0, 0, 1);
+    stop_stalled_rx("CRC error, then cfg_rst_n and a new session", 2, 4, 0, 8, 1, 1, 1);
+    stop_behind_failed_frame();
+    link_up(4, 2, 120, 120);
+    traffic_policy(0, 0, 100, 0, 100);
+    queue_traffic(20, 20);
+    quiesce();
+    check_credits("after the RX stops");
+  endtask
+
+  // A word of type 0 with a length among the IDLE headers that end a row. offset counts words from the row's
+  // first IDLE header. A later word is found at the IDLE check, after the frames ahead have passed their CRC
+  // check, so they must all be delivered. The first IDLE header is found at its step, a cycle before the check of
+  // the frame ahead ends, and that frame may then be dropped.
+  task automatic idle_type_trial(string what, int rx_width, int flits, int frames, int offset,
+                                 ref int unsigned errors [4], input int flip = 25, int cause = ST_TYPE_ERROR);
+    $display("IDLE type: %s", what);
+    link_up(2, rx_width, 120, 120);
+    traffic_policy(0, 0, 100, 0, 100);
+    quiesce();
+    clear_error_log();
+    far.cut_allowed = 1;
+    far.inject(far.INJECT_IDLE, 32 * offset + flip);
+    if (frames == 0) begin
+      for (int i = 0; i < 2 * FAR_RETURN_THRESHOLD; i++) tx_send(new_frame(1, random_type(0)));
+    end
+    for (int i = 0; i < frames; i++) far.send(new_frame(flits, random_type(0)));
+    wait (far.injected);
+    limit_frames_after_injection(0);
+    expect_link_down(cause, what, errors);
+    if (rx_error_frames.size() != 0) report_error($sformatf("%s: a frame was flagged though none was broken", what));
+    if (offset > 0 && far.sent_q.size() != 0) begin
+      report_error($sformatf("%s: the frames before it were not all delivered", what));
+    end
+    tx_queue.delete();
+    far.fabric_q.delete();
+  endtask
+
+  task automatic test_idle_type();
+    int unsigned errors [4];
+    logic [31:0] counts;
+    reg_read(ADDR_ERROR_COUNT, counts);
+    for (int i = 0; i < 4; i++) errors[i] = counts[i*8 +: 8];
+    idle_type_trial("word 6 of a row with 4 data words", 2, 1, 4, 2, errors);
+    idle_type_trial("word 5 of a row with 4 data words", 2, 1, 4, 1, errors);
+    idle_type_trial("word 7 of a row with 4 data words", 2, 1, 4, 3, errors);
+    idle_type_trial("word 4, the first IDLE header", 2, 1, 4, 0, errors);
+    idle_type_trial("word 7 of a row with 1 data word", 2, 2, 1, 6, errors);
+    idle_type_trial("word 3 of a 4-word row with 1 data word", 1, 1, 1, 2, errors);
+    idle_type_trial("word 2 of a return-only row", 2, 1, 0, 2, errors);
+
+    // Other damage to the IDLE headers stays a CRC error, on a lone IDLE header and on a later one
+    idle_type_trial("credit bit of word 3 of a 4-word row with 3 data words", 1, 1, 3, 0, errors,
+                    16 + $urandom_range(8), ST_CRC_ERROR);
+    idle_type_trial("credit bit of word 6 of a row with 4 data words", 2, 1, 4, 2, errors, 16 + $urandom_range(8),
+                    ST_CRC_ERROR);
+    link_up(4, 2, 120, 120);
+    queue_traffic(20, 20);
+    quiesce();
+    check_credits("after the IDLE type errors");
+  endtask
+
   initial begin
     string test;
     int seed;
@@ -2652,11 +3039,30 @@ module vireo_d2d_tb;
     case (test)
       "workload": test_workload();
       "mixed": test_mixed();
-      "single_rows": test_single_rows();
-      "rx_stall": test_rx_stall();
+      // Sign-off takes at most twelve runs, so the tests of the credit return in a reserve row's cycle, the return
+      // report base, the IDLE row's type check and the RX stop run at the end of four of them. Each is called from
+      // one place only, since Verilator builds a copy of a task's body at every call.
+      "single_rows": begin
+        test_single_rows();
+        $display("then test return_threshold");
+        test_return_threshold();
+      end
+      "rx_stall": begin
+        test_rx_stall();
+        $display("then test reserve_return");
+        test_reserve_return();
+      end
       "train_skew": test_train_skew();
-      "errors": test_errors();
-      "link_enable": test_link_enable();
+      "errors": begin
+        test_errors();
+        $display("then test idle_type");
+        test_idle_type();
+      end
+      "link_enable": begin
+        test_link_enable();
+        $display("then test rx_stop");
+        test_rx_stop();
+      end
       "resets": test_resets();
       default: report_error($sformatf("unknown test %s", test));
     endcase
