diff --git a/rtl/rx_unpacker.sv b/rtl/rx_unpacker.sv
index 6948a7b..8081c12 100644
--- a/rtl/rx_unpacker.sv
+++ b/rtl/rx_unpacker.sv
@@ -190,6 +190,8 @@ module rx_unpacker
   logic         idle_repeat;
   logic [7:1]   word_repeat;
   logic         rest_repeat;
+  logic         rest_unknown;
+  logic         idle_unknown;
   logic         flush_step;
   logic         payload_step;
   logic         header_step;
@@ -203,6 +205,8 @@ module rx_unpacker
   logic         go;
   logic         type_error_now;
   logic         idle_error_now;
+  logic         idle_crc_now;
+  logic         idle_type_now;
   logic         idle_return_now;
   logic         timeout_counting;
   logic         timeout_now;
@@ -212,6 +216,7 @@ module rx_unpacker
   logic         beat_load;
   logic         output_free;
   logic         beat_move;
+  logic         beat_drop;
   logic         abort_load;
   logic [15:0]  crc_start;
   logic [15:0]  crc_advanced;
@@ -250,14 +255,18 @@ module rx_unpacker
   assign unknown_header = header_type_zero & !header_length_zero;
   assign data_header = !header_type_zero;
 
-  // The rest of the row must repeat an IDLE header
+  // The rest of the row must repeat an IDLE header, and a word there of type 0 with a length is a type error
   always_comb begin
     rest_repeat = 1'b1;
+    rest_unknown = 1'b0;
     for (int j = 1; j < 8; j++) begin
       word_repeat[j] = row_word[j] == row_word[j - 1];
       if (3'(j) > position && 4'(j) < row_words && !word_repeat[j]) begin
         rest_repeat = 1'b0;
       end
+      if (3'(j) > position && 4'(j) < row_words && word_type_zero[j] && !word_length_zero[j]) begin
+        rest_unknown = 1'b1;
+      end
     end
   end
 
@@ -323,12 +332,15 @@ module rx_unpacker
     if (idle_step) begin
       idle_word <= header;
       idle_repeat <= rest_repeat;
+      idle_unknown <= rest_unknown;
     end
   end
 
   assign idle_crc_ok = (IDLE_PRESET ^ apply_state(HALF_DATA, idle_word[31:16])) == idle_word[15:0];
   assign idle_return_now = idle_pending & idle_crc_ok & idle_repeat;
   assign idle_error_now = idle_pending & !(idle_crc_ok & idle_repeat);
+  assign idle_type_now = idle_pending & idle_unknown;
+  assign idle_crc_now = idle_pending & (!idle_crc_ok | (!idle_repeat & !idle_unknown));
 
   always_comb begin
     position_next = position;
@@ -496,10 +508,13 @@ module rx_unpacker
   assign beat_ready = !beat_last | !beat_new;
   assign beat_space = !beat_valid | (!output_valid & beat_ready);
   assign output_free = !output_valid | fab_rx_ready;
-  assign beat_move = beat_valid & beat_ready & output_free;
+
+  // A stop drops the beat here, except the last beat of a frame whose CRC failed, which still ends that frame
+  assign beat_drop = stopped & !(beat_last & beat_error);
+  assign beat_move = beat_valid & beat_ready & output_free & !beat_drop;
   assign abort_load = quiet & !beat_valid & out_open & output_free;
 
-  assign beat_valid_next = beat_load | (beat_valid & !beat_move);
+  assign beat_valid_next = beat_load | (beat_valid & !beat_move & !beat_drop);
   assign out_open_next = beat_move ? !beat_last : (out_open & !abort_load);
 
   always_ff @(posedge core_clk) begin
@@ -564,8 +579,8 @@ module rx_unpacker
       err_timeout <= 1'b0;
       return_valid <= 1'b0;
     end else begin
-      err_crc <= idle_error_now | crc_fail_now;
-      err_type <= type_error_now;
+      err_crc <= idle_crc_now | crc_fail_now;
+      err_type <= type_error_now | idle_type_now;
       err_timeout <= timeout_now;
       return_valid <= idle_return_now | frame_return_now;
     end
diff --git a/rtl/tx_credit_check.sv b/rtl/tx_credit_check.sv
index 580f221..9ccb22f 100644
--- a/rtl/tx_credit_check.sv
+++ b/rtl/tx_credit_check.sv
@@ -56,6 +56,9 @@ module tx_credit_check
   logic [1:0]  second_flits;
   logic [6:0]  read_pointer;
   logic [8:0]  report_base;
+  logic [15:0] residue_headers;
+  logic        stage_header;
+  logic        command_header;
 
   logic        start;
   logic        active;
@@ -145,7 +148,8 @@ module tx_credit_check
 
   assign release_frame = active & ~second_pending & header_valid & credit_ok & first_room;
   assign read_second = active & second_pending & second_room;
-  assign return_row = active & ~second_pending & ~release_frame & (residue == 5'd0) & return_due & ((credits != 8'd0) | ~reserve_used);
+  assign return_row = active & ~second_pending & ~release_frame & (residue == 5'd0) & return_due & ~stage_header &
+                      ~command_header & ((credits != 8'd0) | ~reserve_used);
   assign align_row = (state == STATE_TRAINING) & link_active;
 
   assign header_pop = release_frame;
@@ -198,13 +202,18 @@ module tx_credit_check
 
   // credits and reserve
   logic       reserve_take;
+  logic       credit_returned;
   logic       repay;
   logic       row_cost;
+  logic       row_charged;
   logic [7:0] credits_added;
 
+  // A return in the cycle of a reserve take repays that reserve at once, so the row is then charged a credit.
   assign reserve_take = return_row & (credits == 8'd0);
-  assign repay = reserve_used & credit_add_valid & (credit_add != 8'd0);
+  assign credit_returned = credit_add_valid & (credit_add != 8'd0);
+  assign repay = reserve_used & credit_returned;
   assign row_cost = row_sent & ~reserve_take;
+  assign row_charged = row_cost | (reserve_take & credit_returned);
   assign credits_added = credit_add_valid ? credit_add : 8'd0;
 
   // The row cost is the late term, so it selects between two sums formed in parallel.
@@ -222,17 +231,59 @@ module tx_credit_check
       credits <= {1'b0, limit};
       reserve_used <= 1'b0;
     end else if (active) begin
-      credits <= row_cost ? credits_spent : credits_kept;
-      reserve_used <= reserve_take | (reserve_used & ~repay);
+      credits <= row_charged ? credits_spent : credits_kept;
+      reserve_used <= (reserve_take & ~credit_returned) | (reserve_used & ~repay);
     end
   end
 
-  // freed count put in the last header decided
+  // header positions in the projected residue
+  logic [5:0]  row_fill;
+  logic [31:0] merged_headers;
+  logic [15:0] row_mask;
+  logic        header_row;
+
+  always_comb begin
+    if (release_frame) begin
+      row_fill = first_fill;
+    end else if (read_second) begin
+      row_fill = second_fill;
+    end else begin
+      row_fill = {1'b0, residue};
+    end
+  end
+
+  always_comb begin
+    case (row_width)
+      2'd0: row_mask = 16'h000F;
+      2'd1: row_mask = 16'h00FF;
+      default: row_mask = 16'hFFFF;
+    endcase
+  end
+
+  assign merged_headers = {16'd0, residue_headers} | ({31'd0, release_frame} << residue);
+  assign header_row = row_sent & ((row_fill < row_words) | (|(merged_headers[15:0] & row_mask)));
+
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_sync_n || !link_active) begin
+      residue_headers <= 16'd0;
+    end else begin
+      residue_headers <= 16'(merged_headers >> row_words);
+    end
+  end
+
+  // The packer writes the freed count into a row's headers two cycles after the decision, so the count is
+  // taken for the base at that same edge, and no return-only row is decided while a header row is on its way.
   always_ff @(posedge core_clk) begin
     if (!core_rst_sync_n || !link_active) begin
+      stage_header <= 1'b0;
+      command_header <= 1'b0;
       report_base <= 9'd0;
-    end else if (release_frame | return_row) begin
-      report_base <= rx_freed_count;
+    end else begin
+      stage_header <= active & header_row;
+      command_header <= stage_header;
+      if (command_header) begin
+        report_base <= rx_freed_count;
+      end
     end
   end
 
