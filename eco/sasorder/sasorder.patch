diff --git a/rtl/lane/lane_classifier.sv b/rtl/lane/lane_classifier.sv
--- a/rtl/lane/lane_classifier.sv
+++ b/rtl/lane/lane_classifier.sv
@@ -89,6 +89,12 @@
         .next  (scrambler_next)
     );
 
+    // SAS applies the scrambler value to its own dword, whose first byte on
+    // the wire is bits 31:24, so its value enters data byte-reversed
+    wire [31:0] descramble_value = sas ? {scrambler_value[7:0], scrambler_value[15:8],
+                                          scrambler_value[23:16], scrambler_value[31:24]}
+                                       : scrambler_value;
+
     // Track the frame, CONT and scrambler state
     always @(posedge core_clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -140,7 +146,7 @@
     end
 
     always @(posedge core_clk) begin
-        word_data <= scrambled ? in_data ^ (scrambler_value & data_bytes) : in_data;
+        word_data <= scrambled ? in_data ^ (descramble_value & data_bytes) : in_data;
         word_k <= in_k;
     end
 
diff --git a/rtl/lane/lane_output.sv b/rtl/lane/lane_output.sv
--- a/rtl/lane/lane_output.sv
+++ b/rtl/lane/lane_output.sv
@@ -235,16 +235,26 @@
 
     // Fibre Channel sends byte 0 first and each byte bit 0 first, so its CRC
     // takes every dword bit-reversed and its CRC field is the bit reverse of
-    // the complemented register. SAS sends the complemented register and
-    // SATA the register itself, each fed bit 31 first.
+    // the complemented register. SAS writes its own dword with the first byte
+    // in bits 31:24, so it feeds each dword byte-reversed and sends the byte
+    // reverse of the complemented register. SATA feeds data[31] first and
+    // sends the register itself.
     function automatic [31:0] bit_reverse(input [31:0] value);
         integer index;
         for (index = 0; index < 32; index = index + 1)
             bit_reverse[index] = value[31 - index];
     endfunction
 
+    function automatic [31:0] byte_reverse(input [31:0] value);
+        byte_reverse = {value[7:0], value[15:8], value[23:16], value[31:24]};
+    endfunction
+
+    function automatic [31:0] crc_input(input [31:0] value);
+        crc_input = fc ? bit_reverse(value) : sas ? byte_reverse(value) : value;
+    endfunction
+
     function automatic [31:0] crc_field(input [31:0] value);
-        crc_field = sata ? value : fc ? bit_reverse(~value) : ~value;
+        crc_field = sata ? value : fc ? bit_reverse(~value) : byte_reverse(~value);
     endfunction
 
     reg        in_frame;
@@ -290,7 +300,7 @@
 
     crc32_step u_crc (
         .crc  (crc),
-        .data (fc ? bit_reverse(merge_data) : merge_data),
+        .data (crc_input(merge_data)),
         .next (crc_next)
     );
 
@@ -440,6 +450,9 @@
         .next  (scramble_next)
     );
 
+    // Take the value byte-reversed in SAS, as the descrambler does
+    wire [31:0] rescramble_value = sas ? byte_reverse(scramble_value) : scramble_value;
+
     // Rescramble with a state that restarts at every SOF
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n)
@@ -458,7 +471,7 @@
     end
 
     always @(posedge clk) begin
-        out_data <= checked_data ^ (scramble_value & scramble_mask);
+        out_data <= checked_data ^ (rescramble_value & scramble_mask);
         out_k <= checked_k;
         out_fc_eof <= checked_eof && !sas && !sata;
     end
diff --git a/rtl/lane/lane_tracker.sv b/rtl/lane/lane_tracker.sv
--- a/rtl/lane/lane_tracker.sv
+++ b/rtl/lane/lane_tracker.sv
@@ -69,14 +69,19 @@
     end
 
     // Fibre Channel sends byte 0 first and each byte bit 0 first, so its CRC
-    // takes every dword bit-reversed; SAS and SATA feed bit 31 first
+    // takes every dword bit-reversed. SAS feeds bit 31 of its own dword
+    // first, which is data byte-reversed, and SATA feeds data[31] first.
     function automatic [31:0] bit_reverse(input [31:0] value);
         integer index;
         for (index = 0; index < 32; index = index + 1)
             bit_reverse[index] = value[31 - index];
     endfunction
 
-    wire [31:0] crc_data = fc ? bit_reverse(in_data) : in_data;
+    function automatic [31:0] byte_reverse(input [31:0] value);
+        byte_reverse = {value[7:0], value[15:8], value[23:16], value[31:24]};
+    endfunction
+
+    wire [31:0] crc_data = fc ? bit_reverse(in_data) : sas ? byte_reverse(in_data) : in_data;
 
     // Accumulate the received CRC, including the CRC dword itself
     crc32_step u_crc (
diff --git a/rtl/top/irq_ctrl.sv b/rtl/top/irq_ctrl.sv
--- a/rtl/top/irq_ctrl.sv
+++ b/rtl/top/irq_ctrl.sv
@@ -59,7 +59,7 @@
             6'd1:    read_value = {16'd0, status};
             6'd2:    read_value = {16'd0, enable};
             6'd3:    read_value = IDENTITY;
-            6'd4:    read_value = {16'd0, 8'h02, metal_revision};
+            6'd4:    read_value = {16'd0, 8'h03, metal_revision};
             default: read_value = 32'd0;
         endcase
     end
