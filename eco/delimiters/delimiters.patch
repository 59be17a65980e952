--- a/rtl/lane/lane_classifier.sv
+++ b/rtl/lane/lane_classifier.sv
@@ -44,11 +44,13 @@
 
     // Find Fibre Channel ordered sets
     wire fc_pair = (byte0 == 8'hBC) & (byte2 == byte3);
-    wire fc_sof_type = (byte2 == 8'h56) | (byte2 == 8'h36) | (byte2 == 8'h55) | (byte2 == 8'h35)
-                     | (byte2 == 8'h17) | (byte2 == 8'h16) | (byte2 == 8'h37);
-    wire fc_eof_type = (byte2 == 8'h75) | (byte2 == 8'hD5) | (byte2 == 8'hF5) | (byte2 == 8'h8A);
+    wire fc_sof_type = (byte2 == 8'h17) | (byte2 == 8'h57) | (byte2 == 8'h37) | (byte2 == 8'h55)
+                     | (byte2 == 8'h35) | (byte2 == 8'h56) | (byte2 == 8'h36) | (byte2 == 8'h58);
+    wire fc_valid_eof = ((byte1 == 8'h95) | (byte1 == 8'hB5))
+                      & ((byte2 == 8'h75) | (byte2 == 8'h95) | (byte2 == 8'hF5) | (byte2 == 8'hD5));
+    wire fc_invalid_eof = ((byte1 == 8'h8A) | (byte1 == 8'hAA)) & ((byte2 == 8'hD5) | (byte2 == 8'h95));
     wire fc_sof = fc_pair & (byte1 == 8'hB5) & fc_sof_type;
-    wire fc_eof = fc_pair & ((byte1 == 8'h95) | (byte1 == 8'hB5)) & fc_eof_type;
+    wire fc_eof = fc_pair & (fc_valid_eof | fc_invalid_eof);
     wire fc_idle = in_data == 32'hB5B595BC;
 
     // Find SAS delimiters and ALIGNs
--- a/rtl/lane/lane_encoder.sv
+++ b/rtl/lane/lane_encoder.sv
@@ -47,18 +47,24 @@
     end
 
     // An FC EOF always leaves the link negative. K28.5 in symbol 0 flips the
-    // disparity, so symbol 1 is D21.4 after a positive K28.5 and D21.5 after a
-    // negative one, and it ends negative either way.
+    // disparity, so symbol 1 is Dx.4 after a positive K28.5 and Dx.5 after a
+    // negative one, and it ends negative either way. A valid EOF takes D21,
+    // while an invalid one (EOFni, EOFdti) keeps the D10 of its byte 1, whose
+    // six-bit code needs no change.
     always @(posedge clk) begin
         stage_neg <= code_neg;
         stage_pos <= code_pos;
         stage_end_neg <= end_neg;
         stage_end_pos <= end_pos;
         if (in_fc_eof) begin
-            stage_neg[19:10] <= 10'b0101010101;
-            stage_pos[19:10] <= 10'b0100010101;
+            stage_neg[19:16] <= 4'b0101;
+            stage_pos[19:16] <= 4'b0100;
             stage_end_neg[1] <= 1'b0;
             stage_end_pos[1] <= 1'b0;
+            if (in_data[8]) begin
+                stage_neg[15:10] <= 6'b010101;
+                stage_pos[15:10] <= 6'b010101;
+            end
         end
     end
 
--- a/rtl/lane/lane_word_class.sv
+++ b/rtl/lane/lane_word_class.sv
@@ -33,10 +33,12 @@
     // Recognize FC delimiters by their byte pattern
     wire fc_ordered = is_primitive && data[7:0] == 8'hBC && byte2 == byte3;
     wire fc_sof = fc_ordered && byte1 == 8'hB5
-                && (byte2 == 8'h56 || byte2 == 8'h36 || byte2 == 8'h55 || byte2 == 8'h35
-                    || byte2 == 8'h17 || byte2 == 8'h16 || byte2 == 8'h37);
-    wire fc_eof = fc_ordered && (byte1 == 8'h95 || byte1 == 8'hB5)
-                && (byte2 == 8'h75 || byte2 == 8'hD5 || byte2 == 8'hF5 || byte2 == 8'h8A);
+                && (byte2 == 8'h17 || byte2 == 8'h57 || byte2 == 8'h37 || byte2 == 8'h55
+                    || byte2 == 8'h35 || byte2 == 8'h56 || byte2 == 8'h36 || byte2 == 8'h58);
+    wire fc_valid_eof = (byte1 == 8'h95 || byte1 == 8'hB5)
+                      && (byte2 == 8'h75 || byte2 == 8'h95 || byte2 == 8'hF5 || byte2 == 8'hD5);
+    wire fc_invalid_eof = (byte1 == 8'h8A || byte1 == 8'hAA) && (byte2 == 8'hD5 || byte2 == 8'h95);
+    wire fc_eof = fc_ordered && (fc_valid_eof || fc_invalid_eof);
 
     // Recognize SAS and SATA delimiters by value
     assign is_sof = fc ? fc_sof
--- a/rtl/top/revision_code.sv
+++ b/rtl/top/revision_code.sv
@@ -4,14 +4,22 @@
     output wire [7:0] code
 );
 
+    localparam [7:0] METAL = 8'h01;
+
     genvar bit_index;
 
-    // Tie every bit low through a separate cell, so that a metal fix can move one bit to a tie-high cell
+    // Tie each bit through a separate cell, so that a metal fix can move one bit to a tie cell of the other value
     generate
         for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_bit
-            sg13g2_tielo u_low (
-                .L_LO (code[bit_index])
-            );
+            if (METAL[bit_index]) begin : g_high
+                sg13g2_tiehi u_high (
+                    .L_HI (code[bit_index])
+                );
+            end else begin : g_low
+                sg13g2_tielo u_low (
+                    .L_LO (code[bit_index])
+                );
+            end
         end
     endgenerate
 
