diff --git a/rtl/lane/lane_fifo.sv b/rtl/lane/lane_fifo.sv
index 49b7ced..01e1a75 100644
--- a/rtl/lane/lane_fifo.sv
+++ b/rtl/lane/lane_fifo.sv
@@ -104,7 +104,10 @@ module lane_fifo #(
         end
     endgenerate
 
-    // Move the pointers and the level
+    // Move the pointers and the level. The high-water mark follows the level
+    // after the cycle, and CLEAR restarts it from that level.
+    wire [5:0] level_next = level + {5'd0, write} - {5'd0, take};
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             write_pointer <= 5'd0;
@@ -116,11 +119,9 @@ module lane_fifo #(
                 write_pointer <= write_pointer + 5'd1;
             if (take)
                 read_next <= read_next + 5'd1;
-            level <= level + {5'd0, write} - {5'd0, take};
-            if (level_max_clear)
-                level_max <= 6'd0;
-            else if (level > level_max)
-                level_max <= level;
+            level <= level_next;
+            if (level_max_clear || level_next > level_max)
+                level_max <= level_next;
         end
     end
 
diff --git a/rtl/lane/lane_output.sv b/rtl/lane/lane_output.sv
index 7fc4a18..86ff899 100644
--- a/rtl/lane/lane_output.sv
+++ b/rtl/lane/lane_output.sv
@@ -30,6 +30,7 @@ module lane_output (
 
     wire sas = protocol == 2'd1;
     wire sata = protocol == 2'd2;
+    wire fc = !sas && !sata;
 
     // Take only K28.5 or K28.3 alone in byte 0 as a primitive
     function automatic is_primitive;
@@ -232,6 +233,20 @@ module lane_output (
         merge_cont <= last_cont;
     end
 
+    // Fibre Channel sends byte 0 first and each byte bit 0 first, so its CRC
+    // takes every dword bit-reversed and its CRC field is the bit reverse of
+    // the complemented register. SAS sends the complemented register and
+    // SATA the register itself, each fed bit 31 first.
+    function automatic [31:0] bit_reverse(input [31:0] value);
+        integer index;
+        for (index = 0; index < 32; index = index + 1)
+            bit_reverse[index] = value[31 - index];
+    endfunction
+
+    function automatic [31:0] crc_field(input [31:0] value);
+        crc_field = sata ? value : fc ? bit_reverse(~value) : ~value;
+    endfunction
+
     reg        in_frame;
     reg [31:0] crc;
     reg        held;
@@ -245,6 +260,10 @@ module lane_output (
     wire frame_data = in_frame && !merge_filler && !merge_primitive;
     wire repeat_usable = repeat_found && !repeat_cont;
 
+    // Once a held dword is lost, the frame keeps its received CRC dword and
+    // holds no other
+    reg frame_lost;
+
     // Hold a SATA frame dword whose CRC may have to be recomputed while the
     // end of the run after it is out of sight. Its slot takes a repeat of the run's
     // first primitive, and the dword returns in the first slot other than
@@ -252,30 +271,33 @@ module lane_output (
     // filler leave as repeats of the primitive that they continue, so that
     // the dword never follows filler.
     wire hold = sata && merge_valid && !held && frame_data && merge_recompute && !merge_insert
-                && !run_end_seen && repeat_usable;
+                && !run_end_seen && repeat_usable && !frame_lost;
     wire in_run = merge_valid && repeating && !merge_ends_run;
     wire release_held = in_run && held && !merge_align && run_end_seen;
     wire fill_run = in_run && !release_held && (merge_filler || merge_cont);
     wire cut_held = merge_valid && held && merge_ends_run;
 
+    wire lost = frame_lost || cut_held;
+
     wire        emit_data = release_held || (frame_data && !hold);
     wire        emit_crc = emit_data
                            && (release_held ? run_end_eof
-                                            : merge_insert || (merge_recompute && next_eof));
-    wire        replace = frame_data && (merge_insert || (merge_recompute && next_eof));
+                                            : merge_insert || (merge_recompute && next_eof && !lost));
+    wire        replace = frame_data && (merge_insert || (merge_recompute && next_eof && !lost));
     wire [31:0] crc_next;
-    wire [31:0] crc_final = sata ? crc : ~crc;
-    wire [31:0] held_final = sata ? held_crc : ~held_crc;
+    wire [31:0] crc_final = crc_field(crc);
+    wire [31:0] held_final = held_crc;
 
     crc32_step u_crc (
         .crc  (crc),
-        .data (merge_data),
+        .data (fc ? bit_reverse(merge_data) : merge_data),
         .next (crc_next)
     );
 
     // Accumulate the CRC over the frame's data dwords. A held dword steps it
     // in its own slot, and the CRC from before it is kept for the case that
-    // it turns out to be the CRC dword.
+    // it turns out to be the CRC dword. A dword is held in SATA alone, whose
+    // CRC field is the register itself.
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             in_frame <= 1'b0;
@@ -296,23 +318,30 @@ module lane_output (
     reg frame_replaced;
 
     // Report a frame whose CRC was to be recomputed but left as received,
-    // because its EOF came after the look-ahead had passed the CRC dword
+    // because its EOF came after the look-ahead had passed the CRC dword or
+    // because a held dword was lost
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             frame_held_data <= 1'b0;
             frame_replaced <= 1'b0;
+            frame_lost <= 1'b0;
             crc_kept_event <= 1'b0;
         end else begin
             crc_kept_event <= merge_valid && merge_eof && in_frame && merge_recompute
-                              && frame_held_data && !frame_replaced;
+                              && ((frame_held_data && !frame_replaced) || lost);
             if (merge_valid) begin
                 if (merge_sof) begin
                     frame_held_data <= 1'b0;
                     frame_replaced <= 1'b0;
-                end else if (emit_data) begin
-                    frame_held_data <= 1'b1;
-                    if (emit_crc)
-                        frame_replaced <= 1'b1;
+                    frame_lost <= 1'b0;
+                end else begin
+                    if (emit_data) begin
+                        frame_held_data <= 1'b1;
+                        if (emit_crc)
+                            frame_replaced <= 1'b1;
+                    end
+                    if (cut_held)
+                        frame_lost <= 1'b1;
                 end
             end
         end
diff --git a/rtl/lane/lane_planner.sv b/rtl/lane/lane_planner.sv
index 63a5e5e..03eea6f 100644
--- a/rtl/lane/lane_planner.sv
+++ b/rtl/lane/lane_planner.sv
@@ -124,6 +124,7 @@ module lane_planner #(
     reg        emit_crc;
     reg        apply_xor;
     reg        apply_prim;
+    reg        hit_prim;
     reg        count_index;
     reg        begin_frame;
     reg        begin_body;
@@ -141,6 +142,7 @@ module lane_planner #(
         emit_crc = 1'b0;
         apply_xor = 1'b0;
         apply_prim = 1'b0;
+        hit_prim = 1'b0;
         count_index = 1'b0;
         begin_frame = 1'b0;
         begin_body = 1'b0;
@@ -169,11 +171,13 @@ module lane_planner #(
                     take = 1'b1;
                     emit_head = 1'b1;
                     apply_prim = prim_apply;
+                    hit_prim = head_prim_hit;
                 end
                 PASS: begin
                     take = 1'b1;
                     emit_head = 1'b1;
                     apply_prim = prim_apply;
+                    hit_prim = head_prim_hit;
                     apply_xor = xor_armed && head_is_data && index == xor_index;
                     count_index = head_is_data;
                     if (head_eof)
@@ -206,6 +210,7 @@ module lane_planner #(
                     end else begin
                         emit_head = 1'b1;
                         apply_prim = prim_apply;
+                        hit_prim = head_prim_hit;
                         count_index = head_is_data;
                     end
                 end
@@ -315,7 +320,7 @@ module lane_planner #(
             cut_event <= 1'b0;
         end else begin
             plan_valid <= slot;
-            prim_event <= apply_prim;
+            prim_event <= hit_prim;
             action_event <= apply_prim || (begin_frame && (start_xor || start_drop)) || begin_body;
             late_event <= begin_frame && !lookup_ready;
             cut_event <= do_cut;
diff --git a/rtl/lane/lane_tracker.sv b/rtl/lane/lane_tracker.sv
index 2c75827..a4dcde7 100644
--- a/rtl/lane/lane_tracker.sv
+++ b/rtl/lane/lane_tracker.sv
@@ -68,10 +68,20 @@ module lane_tracker (
             dword_count <= dword_count + 3'd1;
     end
 
+    // Fibre Channel sends byte 0 first and each byte bit 0 first, so its CRC
+    // takes every dword bit-reversed; SAS and SATA feed bit 31 first
+    function automatic [31:0] bit_reverse(input [31:0] value);
+        integer index;
+        for (index = 0; index < 32; index = index + 1)
+            bit_reverse[index] = value[31 - index];
+    endfunction
+
+    wire [31:0] crc_data = fc ? bit_reverse(in_data) : in_data;
+
     // Accumulate the received CRC, including the CRC dword itself
     crc32_step u_crc (
         .crc  (crc),
-        .data (in_data),
+        .data (crc_data),
         .next (crc_next)
     );
 
diff --git a/rtl/top/irq_ctrl.sv b/rtl/top/irq_ctrl.sv
index 98e0dd1..9d235a3 100644
--- a/rtl/top/irq_ctrl.sv
+++ b/rtl/top/irq_ctrl.sv
@@ -59,7 +59,7 @@ module irq_ctrl (
             6'd1:    read_value = {16'd0, status};
             6'd2:    read_value = {16'd0, enable};
             6'd3:    read_value = IDENTITY;
-            6'd4:    read_value = {16'd0, 8'h01, metal_revision};
+            6'd4:    read_value = {16'd0, 8'h02, metal_revision};
             default: read_value = 32'd0;
         endcase
     end
diff --git a/rtl/top/revision_code.sv b/rtl/top/revision_code.sv
index f721303..44a6802 100644
--- a/rtl/top/revision_code.sv
+++ b/rtl/top/revision_code.sv
@@ -4,22 +4,14 @@ module revision_code (
     output wire [7:0] code
 );
 
-    localparam [7:0] METAL = 8'h01;
-
     genvar bit_index;
 
-    // Tie each bit through a separate cell, so that a metal fix can move one bit to a tie cell of the other value
+    // Tie every bit low through a separate cell, so that a metal fix can move one bit to a tie-high cell
     generate
         for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_bit
-            if (METAL[bit_index]) begin : g_high
-                sg13g2_tiehi u_high (
-                    .L_HI (code[bit_index])
-                );
-            end else begin : g_low
-                sg13g2_tielo u_low (
-                    .L_LO (code[bit_index])
-                );
-            end
+            sg13g2_tielo u_low (
+                .L_LO (code[bit_index])
+            );
         end
     endgenerate
 
