--- a/tb/jammer_tb.sv
+++ b/tb/jammer_tb.sv
@@ -245,6 +245,10 @@
     bit     powered_up = 0;
     int     tap_count [4];
 
+    // Tap words of lane 0 kept for one case
+    bit          record_tap = 0;
+    logic [35:0] tap_log [$];
+
     always @(posedge core_clk) begin
         logic [35:0] expected_tap;
         int bodies;
@@ -262,6 +266,8 @@
                     fail($sformatf("lane %0d: phy_tx_valid unknown", l));
                 if (cap_valid[l] === 1'b1) begin
                     tap_count[l]++;
+                    if (record_tap && l == 0)
+                        tap_log.push_back(cap_data[l]);
                     if (!model.lanes[l].pop_tap(expected_tap))
                         fail($sformatf("lane %0d: capture word %h has no word in the model", l, cap_data[l]));
                     else if (expected_tap != cap_data[l])
@@ -443,7 +449,7 @@
     localparam logic [16:0] ID              = 17'h1300C;
     localparam logic [16:0] REVISION        = 17'h13010;
     localparam logic [31:0] DESIGN_ID       = 32'h4A4D0002;
-    localparam logic [7:0]  REVISION_BASE   = 8'h02;
+    localparam logic [7:0]  REVISION_BASE   = 8'h03;
     localparam logic [7:0]  REVISION_METAL  = 8'h00;
     localparam logic [31:0] REVISION_CODE   = {16'h0, REVISION_BASE, REVISION_METAL};
 
@@ -2915,6 +2921,277 @@
         end_case();
     endtask
 
+    // SSP frame of the scrambling example of Serial Attached SCSI - 2
+    // (SAS-2), annex table "CJTPAT with SSP header": FRAME TYPE 01h and 23
+    // zero bytes, as decoded and as sent, byte 0 in data[7:0]
+    localparam logic [31:0] SAS_EXAMPLE_HEADER [6] = '{32'h00000001, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
+    localparam logic [31:0] SAS_EXAMPLE_WIRE [6] = '{32'h8D76D2C3, 32'h68B3261F, 32'h6C4308A5, 32'h54D35234,
+                                                     32'h0295558A, 32'h1BBE1ABB};
+    localparam logic [31:0] SAS_FIRST_IDLE = 32'h8D76D2C2;
+
+    // CRC-32/BZIP2 check value of the bytes "123456789"
+    localparam logic [31:0] BZIP2_CHECK = 32'hFC891918;
+
+    typedef logic [31:0] dwords_t [$];
+
+    // Shift one byte into the CRC register, bit 7 first
+    function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
+        logic feedback;
+        for (int j = 7; j >= 0; j--) begin
+            feedback = crc[31] ^ value[j];
+            crc = {crc[30:0], 1'b0} ^ (feedback ? 32'h04C11DB7 : 32'h0);
+        end
+        return crc;
+    endfunction
+
+    // SAS CRC dword over the bytes in wire order, with the complement's
+    // bits 31:24 sent first
+    function automatic logic [31:0] sas_crc_of(input dwords_t dwords);
+        logic [31:0] crc;
+        crc = 32'hFFFFFFFF;
+        foreach (dwords[i])
+            for (int b = 0; b < 4; b++)
+                crc = crc_byte(crc, dwords[i][8 * b +: 8]);
+        crc = ~crc;
+        return {crc[7:0], crc[15:8], crc[23:16], crc[31:24]};
+    endfunction
+
+    // Frame dwords as sent, each XOR its scrambler value with the first byte in bits 31:24
+    function automatic void sas_scramble(input dwords_t dwords, output dwords_t sent);
+        logic [15:0] state;
+        logic [31:0] value;
+        state = 16'hFFFF;
+        sent.delete();
+        foreach (dwords[i]) begin
+            value = scramble_next(state);
+            sent.push_back(dwords[i] ^ {value[7:0], value[15:8], value[23:16], value[31:24]});
+        end
+    endfunction
+
+    // Frame dwords with their SAS CRC dword appended
+    function automatic void sas_frame(input dwords_t dwords, output dwords_t frame);
+        frame = dwords;
+        frame.push_back(sas_crc_of(dwords));
+    endfunction
+
+    // Queue a SAS frame of lane 0 as scrambled dwords
+    task automatic queue_sas_sent(input dwords_t frame);
+        dwords_t sent;
+        sas_scramble(frame, sent);
+        source[0].queue.push_back(prim(SAS_SOF));
+        foreach (sent[i])
+            source[0].queue.push_back(make_item(sent[i], 4'b0000, 0, INJECT_WIRE));
+        source[0].queue.push_back(prim(SAS_EOF));
+        source[0].gap(6);
+    endtask
+
+    // The rule against the example, the check value and the CRCs of bench and model
+    function automatic void check_sas_rule();
+        dwords_t header;
+        dwords_t sent;
+        dwords_t frame;
+        logic [31:0] crc;
+        logic [31:0] bench_crc;
+        logic [31:0] model_crc;
+        string digits = "123456789";
+
+        foreach (SAS_EXAMPLE_HEADER[i])
+            header.push_back(SAS_EXAMPLE_HEADER[i]);
+        sas_scramble(header, sent);
+        foreach (sent[i])
+            if (sent[i] !== SAS_EXAMPLE_WIRE[i])
+                fail($sformatf("bench scrambles example dword %0d to %h, SAS-2 sends %h", i, sent[i], SAS_EXAMPLE_WIRE[i]));
+
+        crc = 32'hFFFFFFFF;
+        for (int i = 0; i < digits.len(); i++)
+            crc = crc_byte(crc, digits[i]);
+        if (~crc !== BZIP2_CHECK)
+            fail($sformatf("byte CRC of \"123456789\" is %h, %h expected", ~crc, BZIP2_CHECK));
+
+        // Bench and model CRC functions, and the residue over the CRC dword
+        sas_frame(header, frame);
+        bench_crc = crc_initial(PROTO_SAS);
+        model_crc = jammer_model_pkg::crc_seed(jammer_model_pkg::PROTOCOL_SAS);
+        foreach (header[i]) begin
+            bench_crc = crc_update(PROTO_SAS, bench_crc, header[i]);
+            model_crc = jammer_model_pkg::crc_feed(jammer_model_pkg::PROTOCOL_SAS, model_crc, header[i]);
+        end
+        note($sformatf("CRC dword of the example header %h", frame[6]));
+        if (crc_final(PROTO_SAS, bench_crc) !== frame[6] ||
+            jammer_model_pkg::crc_finish(jammer_model_pkg::PROTOCOL_SAS, model_crc) !== frame[6])
+            fail($sformatf("SAS CRC of the example header: bench %h, model %h, byte CRC %h", crc_final(PROTO_SAS, bench_crc),
+                           jammer_model_pkg::crc_finish(jammer_model_pkg::PROTOCOL_SAS, model_crc), frame[6]));
+        bench_crc = crc_update(PROTO_SAS, bench_crc, frame[6]);
+        model_crc = jammer_model_pkg::crc_feed(jammer_model_pkg::PROTOCOL_SAS, model_crc, frame[6]);
+        if (bench_crc !== 32'hC704DD7B || model_crc !== 32'hC704DD7B)
+            fail($sformatf("SAS residue: bench %h, model %h, C704DD7B expected", bench_crc, model_crc));
+    endfunction
+
+    // Take the next SAS frame from lane 0's wire and compare its dwords
+    function automatic void check_sas_sent(input dwords_t expected, input string label);
+        dwords_t sent;
+        logic [35:0] entry;
+        bit found;
+        bit closed;
+        int wrong;
+
+        found = 0;
+        while (!found && sink[0].wire_log.size() > 0) begin
+            entry = sink[0].wire_log.pop_front();
+            found = entry == {4'b0001, SAS_SOF};
+        end
+        if (!found) begin
+            fail($sformatf("%s: no SOF on the wire", label));
+            return;
+        end
+        closed = 0;
+        while (!closed && sink[0].wire_log.size() > 0) begin
+            entry = sink[0].wire_log.pop_front();
+            if (entry[35:32] == 4'b0000)
+                sent.push_back(entry[31:0]);
+            closed = entry == {4'b0001, SAS_EOF};
+        end
+
+        note($sformatf("%s: %0d frame dwords sent, %0d expected, CRC dword %h (%h expected)", label, sent.size(),
+                       expected.size(), (sent.size() > 0) ? sent[sent.size() - 1] : 32'h0, expected[expected.size() - 1]));
+        if (!closed)
+            fail($sformatf("%s: no EOF on the wire", label));
+        if (sent.size() != expected.size())
+            fail($sformatf("%s: %0d frame dwords sent, %0d expected", label, sent.size(), expected.size()));
+        wrong = 0;
+        for (int i = 0; i < sent.size() && i < expected.size(); i++) begin
+            if (sent[i] === expected[i])
+                continue;
+            if (wrong < 4)
+                fail($sformatf("%s: dword %0d sent as %h, %h expected", label, i, sent[i], expected[i]));
+            wrong++;
+        end
+    endfunction
+
+    // SAS byte order in the descrambler, matcher, CRCs and rescrambler
+    task automatic test_sas_order();
+        dwords_t frame;
+        dwords_t changed;
+        dwords_t expected;
+        logic [35:0] entry;
+        logic [31:0] hits;
+        logic [31:0] applied;
+        logic [63:0] store_word;
+        logic [31:0] xor_mask = 32'h0000FFFF;
+
+        begin_case("sas_order", "lane 0 in SAS, the SAS-2 example frame under DROP, then XOR with a new CRC and BODY");
+        check_sas_rule();
+
+        // Rule 0 on FRAME TYPE 01h and 20 zero bytes
+        set_descriptor(0, 64'h2);
+        for (int i = 0; i < 6; i++) begin
+            apb_write(lane_register(0, 16 + 2 + i), SAS_EXAMPLE_HEADER[i]);
+            apb_write(lane_register(0, 16 + 8 + i), (i == 0) ? 32'h000000FF : 32'hFFFFFFFF);
+        end
+        apb_write(lane_register(0, 16), 32'h1);
+        set_lane(0, PROTO_SAS, 1);
+        source[0].slow = 0;
+        sink[0].record_wire = 1;
+        tap_log.delete();
+        record_tap = 1;
+
+        // First idle dword after reset, then the example frame with two more dwords
+        source[0].queue.push_back(make_item(SAS_FIRST_IDLE, 4'b0000, 0, INJECT_WIRE));
+        source[0].queue.push_back(prim(SAS_SOF));
+        foreach (SAS_EXAMPLE_WIRE[i]) begin
+            source[0].queue.push_back(make_item(SAS_EXAMPLE_WIRE[i], 4'b0000, 0, INJECT_WIRE));
+            frame.push_back(SAS_EXAMPLE_HEADER[i]);
+        end
+        frame.push_back(pattern(4100, 6));
+        frame.push_back(pattern(4100, 7));
+        source[0].queue.push_back(word(frame[6]));
+        source[0].queue.push_back(word(frame[7]));
+        source[0].queue.push_back(word(sas_crc_of(frame)));
+        source[0].queue.push_back(prim(SAS_EOF));
+        source[0].gap(6);
+        start_lanes();
+        drain();
+        record_tap = 0;
+
+        // Tap: zero for the idle dword, then the SOF and the header as decoded.
+        // The shown-line count restarts, so that these checks are listed after
+        // the word-by-word comparison with the model.
+        case_shown = 0;
+        note($sformatf("tap after reset: %0d words, first %h", tap_log.size(), (tap_log.size() > 0) ? tap_log[0] : 36'h0));
+        if (tap_log.size() < 8) begin
+            fail($sformatf("%0d tap words, at least 8 expected", tap_log.size()));
+        end else begin
+            if (tap_log[0] !== 36'h0)
+                fail($sformatf("first idle dword %h on the tap as %h, zero expected", SAS_FIRST_IDLE, tap_log[0][31:0]));
+            if (tap_log[1] !== {4'b0001, SAS_SOF})
+                fail($sformatf("tap word 1 is %h, the SOF expected", tap_log[1]));
+            for (int i = 0; i < 6; i++)
+                if (tap_log[2 + i] !== {4'b0000, SAS_EXAMPLE_HEADER[i]})
+                    fail($sformatf("header dword %0d on the tap as %h, %h expected", i, tap_log[2 + i][31:0],
+                                   SAS_EXAMPLE_HEADER[i]));
+        end
+
+        // One hit, and no SOF out, the idle dword unchanged
+        apb_read(counter_address(0, EVT_HIT), hits);
+        apb_read(counter_address(0, EVT_APPLIED), applied);
+        note($sformatf("example frame: %0d hits, %0d applied, %0d frames out", hits, applied, sink[0].frames));
+        if (hits != 1 || applied != 1)
+            fail($sformatf("rule on FRAME TYPE 01h: %0d hits and %0d applied, one each expected", hits, applied));
+        if (sink[0].frames != 0)
+            fail($sformatf("%0d frames out under DROP, none expected", sink[0].frames));
+        entry = (sink[0].wire_log.size() > 0) ? sink[0].wire_log[0] : 36'h0;
+        if (entry !== {4'b0000, SAS_FIRST_IDLE})
+            fail($sformatf("first idle dword sent as %h, %h expected", entry, SAS_FIRST_IDLE));
+        foreach (sink[0].wire_log[i])
+            if (sink[0].wire_log[i] == {4'b0001, SAS_SOF})
+                fail("SOF on the wire under DROP");
+        sink[0].wire_log.delete();
+        apb_write(lane_register(0, 16), 32'h0);
+
+        // XOR of dword 2 with a new CRC
+        set_descriptor(1, descriptor(ACTION_XOR, 1, 2, 0, 0, 0, xor_mask));
+        set_frame_rule(0, 1, 1, TAG + 1);
+        changed.delete();
+        changed.push_back(TAG + 1);
+        for (int i = 1; i < 10; i++)
+            changed.push_back(pattern(4101, i));
+        sas_frame(changed, frame);
+        queue_sas_sent(frame);
+        changed[2] = changed[2] ^ xor_mask;
+        sas_frame(changed, frame);
+        sas_scramble(frame, expected);
+        start_lanes();
+        drain();
+        case_shown = 0;
+        check_sas_sent(expected, "XOR of dword 2 with a new CRC");
+
+        // Body of five dwords in place of eight
+        fill_store(12'h300, 3);
+        set_descriptor(2, descriptor(ACTION_BODY, 0, 0, 12'h300, 0, 5));
+        set_frame_rule(0, 2, 2, TAG + 2);
+        changed.delete();
+        changed.push_back(TAG + 2);
+        for (int i = 1; i < 14; i++)
+            changed.push_back(pattern(4102, i));
+        sas_frame(changed, frame);
+        queue_sas_sent(frame);
+        changed = changed[0:5];
+        for (int i = 0; i < 5; i++) begin
+            store_word = store_pattern(12'h300 + i / 2);
+            changed.push_back((i % 2) ? store_word[63:32] : store_word[31:0]);
+        end
+        sas_frame(changed, frame);
+        sas_scramble(frame, expected);
+        start_lanes();
+        drain();
+        case_shown = 0;
+        check_sas_sent(expected, "body of five dwords");
+
+        sink[0].record_wire = 0;
+        check_counters();
+        end_case();
+    endtask
+
     // One reset during a transfer, at a given delay from its setup edge
     bit  target_is_store;
 
@@ -3406,7 +3683,10 @@
             "sas": begin
                 test_protocol(PROTO_SAS);
                 test_sas_crc_kept();
+                restart_run();
+                test_sas_order();
             end
+            "sas_order":  test_sas_order();
             "sata": begin
                 test_protocol(PROTO_SATA);
                 test_sata_cases();
--- a/tb/jammer_tb_pkg.sv
+++ b/tb/jammer_tb_pkg.sv
@@ -72,6 +72,9 @@
     // FC EOF sent with the byte 1 of the other running disparity
     localparam int INJECT_EOF_FORM = 4;
 
+    // Data dword sent as given, already scrambled, while the scrambler steps
+    localparam int INJECT_WIRE = 5;
+
     // One dword on its way to a lane input
     typedef struct {
         logic [31:0] data;
@@ -237,11 +240,19 @@
         end
     endfunction
 
+    function automatic logic [31:0] byte_reverse(input logic [31:0] value);
+        return {value[7:0], value[15:8], value[23:16], value[31:24]};
+    endfunction
+
     // CRC-32 of one dword. Fibre Channel takes the bits in wire order, byte 0
     // first and bit 0 first, in the reflected register of IEEE 802.3, whose
-    // complement is the CRC dword as it stands. SAS and SATA feed bit 31 first.
+    // complement is the CRC dword as it stands. SATA feeds bit 31 first. SAS
+    // feeds the first byte on the wire first, data[7:0] here, from bit 7, and
+    // its CRC dword is the byte reverse of the complemented register.
     function automatic logic [31:0] crc_update(input int protocol, input logic [31:0] crc, input logic [31:0] data);
         logic feedback;
+        if (protocol == PROTO_SAS)
+            data = byte_reverse(data);
         if (protocol != PROTO_SAS && protocol != PROTO_SATA) begin
             for (int i = 0; i < 32; i++) begin
                 feedback = crc[0] ^ data[i];
@@ -265,6 +276,8 @@
     endfunction
 
     function automatic logic [31:0] crc_final(input int protocol, input logic [31:0] crc);
+        if (protocol == PROTO_SAS)
+            return byte_reverse(~crc);
         return (protocol == PROTO_SATA) ? crc : ~crc;
     endfunction
 
@@ -281,6 +294,13 @@
         return value;
     endfunction
 
+    // Scrambler value in the byte order of the protocol's dword
+    function automatic logic [31:0] scramble_mask(input int protocol, inout logic [15:0] state);
+        logic [31:0] value;
+        value = scramble_next(state);
+        return (protocol == PROTO_SAS) ? byte_reverse(value) : value;
+    endfunction
+
     // Dword classes
     function automatic bit is_fc_sof(input logic [31:0] data, input logic [3:0] k);
         logic [7:0] b2;
@@ -456,6 +476,7 @@
 
         function logic [39:0] encode(input item_t item);
             logic [31:0] data;
+            logic [31:0] mask;
             logic [39:0] line;
             logic [9:0]  code;
             logic [9:0]  other;
@@ -464,8 +485,11 @@
             bit          injected;
 
             data = item.data;
-            if (protocol != PROTO_FC && item.k == 4'b0000 && !item.filler)
-                data = data ^ scramble_next(scrambler);
+            if (protocol != PROTO_FC && item.k == 4'b0000 && !item.filler) begin
+                mask = scramble_mask(protocol, scrambler);
+                if (item.inject != INJECT_WIRE)
+                    data = data ^ mask;
+            end
             if (is_sof(protocol, data, item.k))
                 scrambler = 16'hFFFF;
 
@@ -722,6 +746,8 @@
         longint      last;
         bit          record_frames;
         frame_t      frame_log [$];
+        bit          record_wire;
+        logic [35:0] wire_log [$];
 
         function new(input int l, input lane_model model_lane);
             lane = l;
@@ -806,6 +832,8 @@
                     fail($sformatf("lane %0d: disparity error in output symbol %0d (%h)", lane, s, line));
             end
             count++;
+            if (record_wire)
+                wire_log.push_back({k, data});
             if (first < 0)
                 first = cycle;
             last = cycle;
@@ -842,7 +870,7 @@
                     cont = (k == 4'b0001 && data == SATA_CONT);
             end
             if (protocol != PROTO_FC && k != 4'b0001 && !filler && (in_frame || protocol == PROTO_SAS)) begin
-                mask = scramble_next(scrambler);
+                mask = scramble_mask(protocol, scrambler);
                 for (int s = 0; s < 4; s++)
                     if (!k[s])
                         logical[8 * s +: 8] = data[8 * s +: 8] ^ mask[8 * s +: 8];
--- a/tb/link_checker.sv
+++ b/tb/link_checker.sv
@@ -245,7 +245,10 @@
         if (filler)
             return;
         if (protocol != PROTO_FC && (in_frame || protocol == PROTO_SAS)) begin
-            mask = descrambler_step() & {{8{!k[3]}}, {8{!k[2]}}, {8{!k[1]}}, {8{!k[0]}}};
+            mask = descrambler_step();
+            if (protocol == PROTO_SAS)
+                mask = byte_reverse(mask);
+            mask = mask & {{8{!k[3]}}, {8{!k[2]}}, {8{!k[1]}}, {8{!k[0]}}};
             received = received ^ mask;
         end
         if (in_frame) begin
--- a/tb/model/jammer_model_pkg.sv
+++ b/tb/model/jammer_model_pkg.sv
@@ -107,8 +107,8 @@
   // Identifier of the 64 KiB store release
   localparam bit [31:0] DESIGN_ID = 32'h4A4D0002;
 
-  // Revision of the lane fixes on new base layers, BASE 8'h02 and METAL 8'h00
-  localparam bit [31:0] REVISION_CODE = 32'h00000200;
+  // Revision of the SAS byte order fix, BASE 8'h03 and METAL 8'h00
+  localparam bit [31:0] REVISION_CODE = 32'h00000300;
 
   // Store word address of a descriptor, with address[12] in bit 29
   function automatic bit [12:0] descriptor_address(bit [63:0] entry);
@@ -385,23 +385,31 @@
     return reversed;
   endfunction
 
+  function automatic bit [31:0] byte_reverse(bit [31:0] value);
+    return {value[7:0], value[15:8], value[23:16], value[31:24]};
+  endfunction
+
   function automatic bit [31:0] crc_seed(bit [1:0] protocol);
     return protocol == PROTOCOL_SATA ? 32'h52325032 : 32'hFFFFFFFF;
   endfunction
 
   // Fibre Channel sends byte 0 first and each byte bit 0 first, so its
   // register takes every dword bit-reversed and the CRC field is the bit
-  // reverse of the complemented register. SAS and SATA feed bit 31 first.
+  // reverse of the complemented register. SATA feeds bit 31 first. A SAS
+  // dword holds its first byte in bits 31:24, so SAS feeds the byte reverse
+  // of the lane's dword and sends the byte reverse of the complement.
   function automatic bit crc_reversed(bit [1:0] protocol);
     return protocol != PROTOCOL_SAS && protocol != PROTOCOL_SATA;
   endfunction
 
   function automatic bit [31:0] crc_feed(bit [1:0] protocol, bit [31:0] crc, bit [31:0] data);
+    if (protocol == PROTOCOL_SAS) return crc32_step(crc, byte_reverse(data));
     return crc32_step(crc, crc_reversed(protocol) ? bit_reverse(data) : data);
   endfunction
 
   function automatic bit [31:0] crc_finish(bit [1:0] protocol, bit [31:0] crc);
     if (crc_reversed(protocol)) return bit_reverse(~crc);
+    if (protocol == PROTOCOL_SAS) return byte_reverse(~crc);
     return protocol == PROTOCOL_SATA ? crc : ~crc;
   endfunction
 
@@ -417,6 +425,11 @@
     next = state;
   endfunction
 
+  // Scrambler value in the byte order of the protocol's dword
+  function automatic bit [31:0] scrambler_value(bit [1:0] protocol, bit [31:0] value);
+    return protocol == PROTOCOL_SAS ? byte_reverse(value) : value;
+  endfunction
+
   // Scramble the data bytes only, so that code violations stay K0.0
   function automatic bit [31:0] scramble_bytes(bit [31:0] data, bit [3:0] k, bit [31:0] value);
     for (int s = 0; s < 4; s++)
@@ -584,7 +597,7 @@
       dword.filler = mode == PROTOCOL_SATA && cont_active;
       if (mode != PROTOCOL_FC && !dword.filler && (in_frame || mode == PROTOCOL_SAS)) begin
         scramble_step(scrambler, mask, scrambler);
-        dword.data = scramble_bytes(dword.data, dword.k, mask);
+        dword.data = scramble_bytes(dword.data, dword.k, scrambler_value(mode, mask));
       end
       return dword;
     endfunction
@@ -630,7 +643,7 @@
         if (is_eof(mode, data, k)) in_frame = 1'b0;
       end else if (mode != PROTOCOL_FC && !filler && (in_frame || mode == PROTOCOL_SAS)) begin
         scramble_step(scrambler, mask, scrambler);
-        raw = scramble_bytes(data, k, mask);
+        raw = scramble_bytes(data, k, scrambler_value(mode, mask));
       end
 
       enc_dword(raw, k, rd, word, rd);
