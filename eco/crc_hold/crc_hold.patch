diff --git a/rtl/lane/lane_output.sv b/rtl/lane/lane_output.sv
index 209aafd..84e2f5f 100644
--- a/rtl/lane/lane_output.sv
+++ b/rtl/lane/lane_output.sv
@@ -106,28 +106,109 @@ module lane_output (
             merge_k <= 4'b0001;
     end
 
-    reg next_eof;
+    localparam SATA_CONT = 32'h9999AA7C;
+    localparam SATA_SYNC = 32'hB5B5957C;
+
+    // Take the protocol's ALIGN values, which keep their slots
+    function is_align;
+        input [31:0] data;
+        input [3:0]  k;
+        begin
+            is_align = is_primitive(data[7:0], k)
+                       && ((sata && data == 32'h7B4A4ABC)
+                           || (sas && (data == 32'h7B4A4ABC || data == 32'h070707BC
+                                       || data == 32'h616161BC || data == 32'h7B7B7BBC)));
+        end
+    endfunction
+
+    // Take a delimiter, a SATA SYNC or a frame dword as the end of a run of
+    // primitives and filler
+    function ends_run;
+        input        sof;
+        input        eof;
+        input        filler;
+        input [31:0] data;
+        input [3:0]  k;
+        begin
+            ends_run = sof || eof || (!filler && !is_primitive(data[7:0], k))
+                       || (sata && !filler && k == 4'b0001 && data == SATA_SYNC);
+        end
+    endfunction
+
+    reg        run_end_seen;
+    reg        run_end_eof;
+    reg        next_eof;
+    reg        repeat_found;
+    reg [31:0] repeat_data;
 
     // Look behind for the next frame dword or EOF of the frame, passing over
-    // primitives and filler, to find the received CRC. The plan register
-    // itself is the last place looked at.
+    // primitives and filler, to find the received CRC. Look also for the end
+    // of a run, which a SOF or SYNC makes too, and for the nearest primitive
+    // other than ALIGN. The plan register itself is the last place looked
+    // at.
     always @(*) begin
+        run_end_seen = plan_valid && ends_run(plan_sof, plan_eof, plan_filler, plan_data, plan_k);
+        run_end_eof = plan_valid && plan_eof;
         next_eof = plan_valid && plan_eof;
+        repeat_found = plan_valid && !plan_filler && is_primitive(plan_data[7:0], plan_k) && !is_align(plan_data, plan_k);
+        repeat_data = plan_data;
         for (stage = 0; stage < DEPTH; stage = stage + 1) begin
+            if (delay_valid[stage]
+                && ends_run(delay_entry[stage][37], delay_entry[stage][38], delay_entry[stage][36],
+                            delay_entry[stage][31:0], delay_entry[stage][35:32])) begin
+                run_end_seen = 1'b1;
+                run_end_eof = delay_entry[stage][38];
+            end
             if (delay_valid[stage]
                 && (delay_entry[stage][38]
                     || (!delay_entry[stage][36] && !is_primitive(delay_entry[stage][7:0], delay_entry[stage][35:32]))))
                 next_eof = delay_entry[stage][38];
+            if (delay_valid[stage] && !delay_entry[stage][36]
+                && is_primitive(delay_entry[stage][7:0], delay_entry[stage][35:32])
+                && !is_align(delay_entry[stage][31:0], delay_entry[stage][35:32])) begin
+                repeat_found = 1'b1;
+                repeat_data = delay_entry[stage][31:0];
+            end
         end
     end
 
     reg        in_frame;
     reg [31:0] crc;
+    reg        held;
+    reg        repeating;
+    reg [31:0] held_data;
+    reg [3:0]  held_k;
+    reg [31:0] held_crc;
+    reg [31:0] run_primitive;
+
+    wire merge_primitive = is_primitive(merge_data[7:0], merge_k);
+    wire merge_align = is_align(merge_data, merge_k);
+    wire merge_cont = sata && merge_primitive && merge_data == SATA_CONT;
+    wire merge_ends_run = ends_run(merge_sof, merge_eof, merge_filler, merge_data, merge_k);
+    wire frame_data = in_frame && !merge_filler && !merge_primitive;
+    wire repeat_usable = repeat_found && !(sata && repeat_data == SATA_CONT);
+
+    // Hold a SATA frame dword whose CRC may have to be recomputed while the
+    // end of the run after it is out of sight. Its slot takes a repeat of the run's
+    // first primitive, and the dword returns in the first slot other than
+    // ALIGN once the run's end is seen. Until the run ends, CONT and its
+    // filler leave as repeats of the primitive that they continue, so that
+    // the dword never follows filler.
+    wire hold = sata && merge_valid && !held && frame_data && merge_recompute && !merge_insert
+                && !run_end_seen && repeat_usable;
+    wire in_run = merge_valid && repeating && !merge_ends_run;
+    wire release_held = in_run && held && !merge_align && run_end_seen;
+    wire fill_run = in_run && !release_held && (merge_filler || merge_cont);
+    wire cut_held = merge_valid && held && merge_ends_run;
 
-    wire        frame_data = in_frame && !merge_filler && !is_primitive(merge_data[7:0], merge_k);
+    wire        emit_data = release_held || (frame_data && !hold);
+    wire        emit_crc = emit_data
+                           && (release_held ? run_end_eof
+                                            : merge_insert || (merge_recompute && next_eof));
     wire        replace = frame_data && (merge_insert || (merge_recompute && next_eof));
     wire [31:0] crc_next;
     wire [31:0] crc_final = sata ? crc : ~crc;
+    wire [31:0] held_final = sata ? held_crc : ~held_crc;
 
     crc32_step u_crc (
         .crc  (crc),
@@ -135,10 +216,9 @@ module lane_output (
         .next (crc_next)
     );
 
-    reg frame_held_data;
-    reg frame_replaced;
-
-    // Accumulate the CRC over the frame's data dwords
+    // Accumulate the CRC over the frame's data dwords. A held dword steps it
+    // in its own slot, and the CRC from before it is kept for the case that
+    // it turns out to be the CRC dword.
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             in_frame <= 1'b0;
@@ -155,6 +235,9 @@ module lane_output (
         end
     end
 
+    reg frame_held_data;
+    reg frame_replaced;
+
     // Report a frame whose CRC was to be recomputed but left as received,
     // because its EOF came after the look-ahead had passed the CRC dword
     always @(posedge clk or negedge rst_n) begin
@@ -169,18 +252,67 @@ module lane_output (
                 if (merge_sof) begin
                     frame_held_data <= 1'b0;
                     frame_replaced <= 1'b0;
-                end else if (frame_data) begin
+                end else if (emit_data) begin
                     frame_held_data <= 1'b1;
-                    if (replace)
+                    if (emit_crc)
                         frame_replaced <= 1'b1;
                 end
             end
         end
     end
 
+    // Track the held dword and the run that it waits behind
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            held <= 1'b0;
+            repeating <= 1'b0;
+        end else begin
+            if (hold)
+                held <= 1'b1;
+            else if (release_held || cut_held)
+                held <= 1'b0;
+            if (hold)
+                repeating <= 1'b1;
+            else if (merge_valid && merge_ends_run)
+                repeating <= 1'b0;
+        end
+    end
+
+    always @(posedge clk) begin
+        if (hold) begin
+            held_data <= merge_data;
+            held_k <= merge_k;
+            held_crc <= crc;
+            run_primitive <= repeat_data;
+        end else if (in_run && !release_held && !merge_align && !merge_filler && !merge_cont) begin
+            run_primitive <= merge_data;
+        end
+    end
+
+    // Choose the dword that leaves in this slot
+    reg [31:0] slot_data;
+    reg [3:0]  slot_k;
+
+    always @(*) begin
+        slot_data = merge_data;
+        slot_k = merge_k;
+        if (hold) begin
+            slot_data = repeat_data;
+            slot_k = 4'b0001;
+        end else if (release_held) begin
+            slot_data = held_data;
+            slot_k = held_k;
+        end else if (fill_run) begin
+            slot_data = run_primitive;
+            slot_k = 4'b0001;
+        end
+        if (emit_crc)
+            slot_data = release_held ? held_final : crc_final;
+    end
+
     // Step the rescrambler on frame dwords and SAS idle dwords, errored ones included
-    wire sas_idle = sas && !in_frame && !is_primitive(merge_data[7:0], merge_k);
-    wire scramble = (sas || sata) && (frame_data || sas_idle);
+    wire sas_idle = sas && !in_frame && !merge_primitive;
+    wire scramble = (sas || sata) && (emit_data || sas_idle);
 
     reg        checked_valid;
     reg        checked_restart;
@@ -205,9 +337,9 @@ module lane_output (
 
     // Scramble only bytes without a K flag, so that a code violation stays one
     always @(posedge clk) begin
-        checked_data <= replace ? crc_final : merge_data;
-        checked_k <= merge_k;
-        checked_bytes <= scramble ? ~merge_k : 4'b0000;
+        checked_data <= slot_data;
+        checked_k <= slot_k;
+        checked_bytes <= scramble ? ~slot_k : 4'b0000;
         checked_eof <= merge_eof;
     end
 
