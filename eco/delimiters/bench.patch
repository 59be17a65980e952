--- a/tb/jammer_tb.sv
+++ b/tb/jammer_tb.sv
@@ -423,7 +423,7 @@
     localparam logic [16:0] REVISION        = 17'h13010;
     localparam logic [31:0] DESIGN_ID       = 32'h4A4D0002;
     localparam logic [7:0]  REVISION_BASE   = 8'h01;
-    localparam logic [7:0]  REVISION_METAL  = 8'h00;
+    localparam logic [7:0]  REVISION_METAL  = 8'h01;
     localparam logic [31:0] REVISION_CODE   = {16'h0, REVISION_BASE, REVISION_METAL};
 
     // Wait until the core side answers without PSLVERR
@@ -669,6 +669,18 @@
         wait_ready();
     endtask
 
+    // Start a second case in one run as a run starts. Sources and checkers are
+    // made anew, because their frame and EOF tallies survive a line reset.
+    task automatic restart_run();
+        note("both resets, new lane sources and output checkers");
+        for (int l = 0; l < 4; l++) begin
+            source[l] = new(l);
+            sink[l] = new(l, model.lanes[l]);
+        end
+        reset_all();
+        note("out of reset");
+    endtask
+
     // Action traffic for the protocol runs
     task automatic setup_actions(input int proto);
         set_descriptor(0, descriptor(ACTION_XOR, 0, 3, 0, 0, 0, 32'h0F0F0F0F));
@@ -2224,6 +2236,302 @@
         apb_expect(17'h10028, 32'h12345608);
     endtask
 
+    // Fibre Channel delimiters of FC-FS, the class 4 ones and codes that release 2.1 misread
+    localparam int DELIMITER_FC_VALUES = 37;
+
+    // SOFc1, SOFi1, SOFn1, SOFi2, SOFn2, SOFi3, SOFn3, SOFf, then SOFc4, SOFi4, SOFn4 and D22.0
+    localparam logic [31:0] FC_SOF_SETS [12] = '{32'h1717B5BC, 32'h5757B5BC, 32'h3737B5BC, 32'h5555B5BC,
+                                                 32'h3535B5BC, 32'h5656B5BC, 32'h3636B5BC, 32'h5858B5BC,
+                                                 32'h1919B5BC, 32'h5959B5BC, 32'h3939B5BC, 32'h1616B5BC};
+    localparam int FC_SOF_RECOGNIZED = 8;
+
+    // EOFt, EOFdt, EOFa, EOFn, then the invalid EOFni and EOFdti
+    localparam logic [31:0] FC_EOF_SETS [6] = '{32'h757595BC, 32'h959595BC, 32'hF5F595BC, 32'hD5D595BC,
+                                                32'hD5D58ABC, 32'h95958ABC};
+
+    // EOFrt, EOFrti, the old EOFni, D10.4 with EOFt and EOFa codes, unequal
+    // bytes, and SOFf and SOFi1 codes after D21.4. None is a delimiter.
+    localparam logic [31:0] FC_OTHER_SETS [8] = '{32'h999995BC, 32'h99998ABC, 32'h8A8A95BC, 32'h75758ABC,
+                                                  32'hF5F58ABC, 32'h75D58ABC, 32'h585895BC, 32'h575795BC};
+
+    // Every set above, with both forms of byte 1 where it has two
+    function automatic logic [31:0] fc_value(input int n);
+        if (n < 12)
+            return FC_SOF_SETS[n];
+        if (n < 24)
+            return FC_EOF_SETS[(n - 12) / 2] ^ (((n - 12) % 2) ? 32'h2000 : 32'h0);
+        if (n < 32)
+            return FC_OTHER_SETS[n - 24];
+        return FC_OTHER_SETS[n - 32] ^ 32'h2000;
+    endfunction
+
+    // SOFf, SOFi1, then the six EOF of FC_EOF_SETS, as bits 0 to 7
+    function automatic int new_delimiter(input logic [31:0] data, input logic [3:0] k);
+        if (k != 4'b0001)
+            return -1;
+        if (data == FC_SOF_SETS[7])
+            return 0;
+        if (data == FC_SOF_SETS[1])
+            return 1;
+        for (int e = 0; e < 6; e++)
+            if ((data | 32'h2000) == (FC_EOF_SETS[e] | 32'h2000))
+                return 2 + e;
+        return -1;
+    endfunction
+
+    // Note which new delimiters the model holds right behind its FIFO head.
+    // The chip classifies that entry on a path of its own, so each code must
+    // be seen there. The deleted IDLE count is taken as the source queue runs
+    // out, before the idle line drains the FIFO.
+    bit         watch_behind;
+    logic [7:0] behind_head [4];
+    int         deleted_at_end [4];
+
+    always @(posedge core_clk) begin
+        int code;
+        if (watch_behind)
+            for (int l = 0; l < 4; l++) begin
+                if (model.lanes[l].fifo.size() > 1) begin
+                    code = new_delimiter(model.lanes[l].fifo[1].dword.data, model.lanes[l].fifo[1].dword.k);
+                    if (code >= 0)
+                        behind_head[l][code] = 1'b1;
+                end
+                if (source[l].queue.size() != 0)
+                    deleted_at_end[l] = model.lanes[l].dropped_count;
+            end
+    end
+
+    // Event counters of one lane against the counts that its traffic gives.
+    // The model's counters are compared here and the chip's are read only by
+    // the check_counters that follows every call, which saves 32 APB reads.
+    function automatic void expect_events(input int l, input int frames, input int hits, input int applied,
+                                          input string label);
+        logic [31:0] data [8];
+        int expected [8];
+        expected = '{frames, hits, applied, 0, 0, 0, 0, 0};
+        for (int e = 0; e < 8; e++)
+            data[e] = model.counter[l * 8 + e];
+        note($sformatf("lane %0d %s: %0d frames, %0d hits, %0d actions, %0d frame errors counted (%0d, %0d, %0d and 0 expected)",
+                       l, label, data[0], data[1], data[2], data[4], frames, hits, applied));
+        for (int e = 0; e < 8; e++)
+            if (data[e] !== expected[e])
+                fail($sformatf("lane %0d %s: event %0d counter %0d, %0d expected", l, label, e, data[e], expected[e]));
+    endfunction
+
+    // Output frames and EOF forms of one lane against the counts that its traffic gives
+    function automatic void expect_outputs(input int l, input int frames, input int valid_eofs, input int invalid_eofs,
+                                           input string label);
+        note($sformatf("lane %0d %s: %0d frames out, EOF D21.4 %0d D21.5 %0d, EOF D10.4 %0d D10.5 %0d (%0d frames, %0d valid, %0d invalid expected)",
+                       l, label, sink[l].frames, sink[l].eof_form[0], sink[l].eof_form[1],
+                       sink[l].invalid_eof_form[0], sink[l].invalid_eof_form[1], frames, valid_eofs, invalid_eofs));
+        if (sink[l].frames != frames)
+            fail($sformatf("lane %0d %s: %0d frames out, %0d expected", l, label, sink[l].frames, frames));
+        if (sink[l].eof_form[0] + sink[l].eof_form[1] != valid_eofs)
+            fail($sformatf("lane %0d %s: %0d valid EOF out, %0d expected", l, label,
+                           sink[l].eof_form[0] + sink[l].eof_form[1], valid_eofs));
+        if (sink[l].invalid_eof_form[0] + sink[l].invalid_eof_form[1] != invalid_eofs)
+            fail($sformatf("lane %0d %s: %0d invalid EOF out, %0d expected", l, label,
+                           sink[l].invalid_eof_form[0] + sink[l].invalid_eof_form[1], invalid_eofs));
+    endfunction
+
+    // Delimiters of the corrected FC table, and FC ordered sets that are none
+    task automatic test_delimiters();
+        int frames [4];
+        int hits [4];
+        int valid_eofs [4];
+        int invalid_eofs [4];
+        int out_frames [4];
+        int deleted [4];
+        int eof;
+        int form;
+        logic [31:0] inner;
+
+        note("rules for XOR with a new CRC, DROP, body from the store, XOR keeping the CRC, and no rule");
+        set_descriptor(0, descriptor(ACTION_XOR, 1, 9, 0, 0, 0, 32'hFFFF0000));
+        set_descriptor(1, descriptor(ACTION_DROP));
+        set_descriptor(2, descriptor(ACTION_BODY, 0, 0, 12'h100, 0, 6));
+        set_descriptor(3, descriptor(ACTION_XOR, 0, 3, 0, 0, 0, 32'h0F0F0F0F));
+        fill_store(12'h100, 3);
+        for (int l = 0; l < 4; l++) begin
+            set_lane(l, PROTO_FC, 1);
+            for (int r = 0; r < 4; r++)
+                set_frame_rule(l, r, r, TAG + 32'h40 + r);
+            frames[l] = 0;
+            hits[l] = 0;
+            valid_eofs[l] = 0;
+            invalid_eofs[l] = 0;
+            out_frames[l] = 0;
+        end
+
+        // Each set sits between IDLEs at negative disparity
+        note("FC ordered sets that are no delimiter, outside frames");
+        for (int l = 0; l < 4; l++) begin
+            for (int n = 0; n < 8; n++) begin
+                source[l].queue.push_back(prim(FC_OTHER_SETS[(n + l) % 8]));
+                source[l].gap(2);
+            end
+        end
+
+        // Frames 12 dwords long, so that the body of 6 dwords ends on the received EOF
+        note("every recognized SOF with every action, closed by each valid and invalid EOF in turn");
+        for (int l = 0; l < 4; l++) begin
+            for (int s = 0; s < FC_SOF_RECOGNIZED; s++) begin
+                for (int a = 0; a < 5; a++) begin
+                    eof = (5 * s + a + l) % 6;
+                    inner = (a == 2) ? 32'h0 : FC_OTHER_SETS[(s + a + l) % 8];
+                    form = ((s + a) % 3 == 1) ? INJECT_EOF_FORM : INJECT_NONE;
+                    source[l].frame(TAG + 32'h40 + a, 12, 2000 + 40 * l + 5 * s + a, 8,
+                                    .prim_before(inner != 0 ? 64'h100 : 64'h0), .prim_value(inner),
+                                    .sof_value(FC_SOF_SETS[s]), .eof_value(FC_EOF_SETS[eof]), .eof_inject(form));
+                    frames[l]++;
+                    if (a < 4)
+                        hits[l]++;
+                    if (a != 1) begin
+                        out_frames[l]++;
+                        if (eof >= 4)
+                            invalid_eofs[l]++;
+                        else
+                            valid_eofs[l]++;
+                    end
+                end
+            end
+
+            // End on an EOF sent in its own form, so that input and output agree on the disparity
+            source[l].frame(TAG + 32'h44, 10, 2200 + l, 8, .sof_value(FC_SOF_SETS[5]), .eof_value(FC_EOF_SETS[0]));
+            frames[l]++;
+            out_frames[l]++;
+            valid_eofs[l]++;
+        end
+        start_lanes();
+        drain();
+        for (int l = 0; l < 4; l++) begin
+            expect_events(l, frames[l], hits[l], hits[l], "after the recognized SOF");
+            expect_outputs(l, out_frames[l], valid_eofs[l], invalid_eofs[l], "after the recognized SOF");
+            if (sink[l].invalid_eof_form[0] == 0 || sink[l].invalid_eof_form[1] == 0 ||
+                sink[l].eof_form[0] == 0 || sink[l].eof_form[1] == 0)
+                fail($sformatf("lane %0d: a valid or an invalid EOF left at one running disparity only", l));
+        end
+        check_counters();
+
+        // Three bodies of 6 dwords on frames without a received body leave
+        // 18 words in each FIFO, well short of the cut level. Every second
+        // frame after them has a seventh IDLE, which is deleted just ahead of
+        // its SOF, and the lengthened bodies among them refill the FIFO.
+        note("SOFf and SOFi1 frames with each new EOF and every action, through a FIFO holding several words");
+        for (int l = 0; l < 4; l++) begin
+            deleted[l] = model.lanes[l].dropped_count;
+            behind_head[l] = 0;
+            for (int g = 0; g < 3; g++) begin
+                eof = (g + l) % 6;
+                source[l].frame(TAG + 32'h42, 6, 2500 + 20 * l + g, 6, .sof_value(FC_SOF_SETS[(g % 2) ? 1 : 7]),
+                                .eof_value(FC_EOF_SETS[eof]));
+                frames[l]++;
+                hits[l]++;
+                out_frames[l]++;
+                if (eof >= 4)
+                    invalid_eofs[l]++;
+                else
+                    valid_eofs[l]++;
+            end
+            for (int n = 0; n < 12; n++) begin
+                int a;
+                int length;
+                a = (n + l) % 5;
+                eof = (n / 2 + l) % 6;
+                form = ((n + l) % 3 == 1) ? INJECT_EOF_FORM : INJECT_NONE;
+                length = (a != 2) ? 10 : (n % 2) ? 8 : 14;
+                source[l].frame(TAG + 32'h40 + a, length, 2600 + 20 * l + n, 6 + n % 2,
+                                .sof_value(FC_SOF_SETS[(n % 2) ? 1 : 7]), .eof_value(FC_EOF_SETS[eof]),
+                                .eof_inject(form));
+                frames[l]++;
+                if (a < 4)
+                    hits[l]++;
+                if (a == 1)
+                    continue;
+                out_frames[l]++;
+
+                // A body shorter than the received one ends on an EOFn of its own
+                if (eof >= 4 && length <= 12)
+                    invalid_eofs[l]++;
+                else
+                    valid_eofs[l]++;
+            end
+            source[l].frame(TAG + 32'h44, 10, 2700 + l, 8, .sof_value(FC_SOF_SETS[7]), .eof_value(FC_EOF_SETS[0]));
+            frames[l]++;
+            out_frames[l]++;
+            valid_eofs[l]++;
+        end
+        watch_behind = 1;
+        start_lanes();
+        drain();
+        watch_behind = 0;
+        for (int l = 0; l < 4; l++) begin
+            deleted[l] = deleted_at_end[l] - deleted[l];
+            note($sformatf("lane %0d: new delimiters behind the FIFO head %b, %0d IDLE deleted between frames", l, behind_head[l], deleted[l]));
+            if (behind_head[l] != 8'hFF)
+                fail($sformatf("lane %0d: a new delimiter never sat behind the FIFO head (%b)", l, behind_head[l]));
+            if (deleted[l] < 6)
+                fail($sformatf("lane %0d: %0d IDLE deleted between the frames, 6 or more expected", l, deleted[l]));
+            expect_events(l, frames[l], hits[l], hits[l], "after the FIFO part");
+            expect_outputs(l, out_frames[l], valid_eofs[l], invalid_eofs[l], "after the FIFO part");
+        end
+
+        // Data dwords follow each set, so the fill-word check is off. Each
+        // ends on a recognized EOF, which leaves the line negative again.
+        note("class 4 SOF and D22.0 with a frame behind them, each rule's tag in dword 0");
+        check_fill = '{default: 1'b0};
+        for (int l = 0; l < 4; l++) begin
+            for (int s = FC_SOF_RECOGNIZED; s < 12; s++) begin
+                for (int a = 0; a < 5; a++) begin
+                    eof = (a + s + l) % 6;
+                    source[l].frame(TAG + 32'h40 + a, 12, 2300 + 20 * l + 5 * s + a, 8,
+                                    .sof_value(FC_SOF_SETS[s]), .eof_value(FC_EOF_SETS[eof]));
+                    if (eof >= 4)
+                        invalid_eofs[l]++;
+                    else
+                        valid_eofs[l]++;
+                end
+            end
+        end
+        start_lanes();
+        drain();
+        check_fill = '{default: 1'b1};
+        for (int l = 0; l < 4; l++) begin
+            expect_events(l, frames[l], hits[l], hits[l], "after class 4 and D22.0");
+            expect_outputs(l, out_frames[l], valid_eofs[l], invalid_eofs[l], "after class 4 and D22.0");
+        end
+        check_counters();
+
+        // Lanes 0 and 1 run SAS, lanes 2 and 3 SATA
+        note("FC delimiters in SAS and SATA, between frames and inside frames with XOR, DROP and no rule");
+        for (int l = 0; l < 4; l++) begin
+            set_lane(l, (l < 2) ? PROTO_SAS : PROTO_SATA, 1);
+            for (int n = 0; n < DELIMITER_FC_VALUES; n++) begin
+                source[l].queue.push_back(prim(fc_value((n + 5 * l) % DELIMITER_FC_VALUES)));
+                source[l].queue.push_back(source[l].fill());
+            end
+            source[l].gap(8);
+            for (int n = 0; n < DELIMITER_FC_VALUES; n++) begin
+                int a;
+                a = (n % 3 == 2) ? 4 : n % 3;
+                source[l].frame(TAG + 32'h40 + a, 12, 2400 + 40 * l + n, 8, .prim_before(64'h100),
+                                .prim_value(fc_value(n)), .prim_other(fc_value((n + 11) % DELIMITER_FC_VALUES)));
+                frames[l]++;
+                if (a < 4)
+                    hits[l]++;
+                if (a != 1)
+                    out_frames[l]++;
+            end
+        end
+        start_lanes();
+        drain();
+        for (int l = 0; l < 4; l++) begin
+            expect_events(l, frames[l], hits[l], hits[l], (l < 2) ? "in SAS" : "in SATA");
+            expect_outputs(l, out_frames[l], valid_eofs[l], invalid_eofs[l], (l < 2) ? "in SAS" : "in SATA");
+        end
+        check_counters();
+    endtask
+
     // One reset during a transfer, at a given delay from its setup edge
     bit  target_is_store;
 
@@ -2704,7 +3012,12 @@
         note("out of reset");
 
         case (test_name)
-            "fc":         test_protocol(PROTO_FC);
+            // Run the delimiter case inside fc, because sign-off takes at most twelve runs
+            "fc": begin
+                test_protocol(PROTO_FC);
+                restart_run();
+                test_delimiters();
+            end
             "sas": begin
                 test_protocol(PROTO_SAS);
                 test_sas_crc_kept();
@@ -2724,6 +3037,7 @@
             "slots":      test_slots();
             "prim":       test_prim();
             "desc":       test_desc();
+            "delimiters": test_delimiters();
             "reset_core": test_reset_core();
             "reset_apb":  test_reset_apb();
             "workload":   test_workload();
--- a/tb/jammer_tb_pkg.sv
+++ b/tb/jammer_tb_pkg.sv
@@ -60,6 +60,9 @@
     // Queued cycle in which the driver holds phy_rx_valid low
     localparam int INJECT_PAUSE = 3;
 
+    // FC EOF sent with the byte 1 of the other running disparity
+    localparam int INJECT_EOF_FORM = 4;
+
     // One dword on its way to a lane input
     typedef struct {
         logic [31:0] data;
@@ -263,14 +266,49 @@
         logic [7:0] b2;
         b2 = data[23:16];
         return k == 4'b0001 && data[7:0] == 8'hBC && data[15:8] == 8'hB5 && b2 == data[31:24] &&
-               (b2 == 8'h56 || b2 == 8'h36 || b2 == 8'h55 || b2 == 8'h35 || b2 == 8'h17 || b2 == 8'h16 || b2 == 8'h37);
+               (b2 == 8'h17 || b2 == 8'h57 || b2 == 8'h37 || b2 == 8'h55 || b2 == 8'h35 || b2 == 8'h56 ||
+                b2 == 8'h36 || b2 == 8'h58);
+    endfunction
+
+    // Byte 1 of an FC EOF is D21.4 or D21.5, or D10.4 or D10.5 on EOFni and EOFdti
+    function automatic bit d21_form(input logic [7:0] value);
+        return value == 8'h95 || value == 8'hB5;
+    endfunction
+
+    function automatic bit d10_form(input logic [7:0] value);
+        return value == 8'h8A || value == 8'hAA;
+    endfunction
+
+    function automatic bit is_fc_invalid_eof(input logic [31:0] data, input logic [3:0] k);
+        logic [7:0] b2;
+        b2 = data[23:16];
+        return k == 4'b0001 && data[7:0] == 8'hBC && d10_form(data[15:8]) && b2 == data[31:24] &&
+               (b2 == 8'hD5 || b2 == 8'h95);
     endfunction
 
     function automatic bit is_fc_eof(input logic [31:0] data, input logic [3:0] k);
         logic [7:0] b2;
         b2 = data[23:16];
-        return k == 4'b0001 && data[7:0] == 8'hBC && (data[15:8] == 8'h95 || data[15:8] == 8'hB5) &&
-               b2 == data[31:24] && (b2 == 8'h75 || b2 == 8'hD5 || b2 == 8'hF5 || b2 == 8'h8A);
+        return is_fc_invalid_eof(data, k) ||
+               (k == 4'b0001 && data[7:0] == 8'hBC && d21_form(data[15:8]) && b2 == data[31:24] &&
+                (b2 == 8'h75 || b2 == 8'h95 || b2 == 8'hF5 || b2 == 8'hD5));
+    endfunction
+
+    // Byte 1 that leaves an FC EOF at negative disparity, in the family of the byte given
+    function automatic logic [7:0] eof_byte1(input logic [7:0] family, input bit rd);
+        if (d10_form(family))
+            return rd ? 8'hAA : 8'h8A;
+        return rd ? 8'hB5 : 8'h95;
+    endfunction
+
+    // EOF-type ordered sets of FC-FS, recognized or not (class 4 D25.4 and the
+    // old EOFni code D10.4 included), whose byte 1 the driver picks
+    function automatic bit fc_eof_shape(input logic [31:0] data, input logic [3:0] k);
+        logic [7:0] b2;
+        b2 = data[23:16];
+        return k == 4'b0001 && data[7:0] == 8'hBC && (d21_form(data[15:8]) || d10_form(data[15:8])) &&
+               b2 == data[31:24] &&
+               (b2 == 8'h75 || b2 == 8'h95 || b2 == 8'hF5 || b2 == 8'hD5 || b2 == 8'h99 || b2 == 8'h8A);
     endfunction
 
     function automatic bit is_sof(input int protocol, input logic [31:0] data, input logic [3:0] k);
@@ -411,9 +449,9 @@
             if (is_sof(protocol, data, item.k))
                 scrambler = 16'hFFFF;
 
-            // Pick the EOF form that leaves the line at negative disparity
-            if (protocol == PROTO_FC && is_fc_eof(data, item.k))
-                data[15:8] = rd ? 8'hB5 : 8'h95;
+            // Pick the EOF form that leaves the line at negative disparity, or the other one on request
+            if (protocol == PROTO_FC && fc_eof_shape(data, item.k))
+                data[15:8] = eof_byte1(data[15:8], rd ^ (item.inject == INJECT_EOF_FORM));
 
             injected = 0;
             for (int s = 0; s < 4; s++) begin
@@ -546,7 +584,9 @@
                             input int control_at = -1, input bit byte_sweep = 0,
                             input logic [7:0] control_code = 8'h00,
                             input logic [63:0] prim_before = 0, input logic [31:0] prim_value = 0,
-                            input logic [31:0] prim_other = 0, input bit open_end = 0);
+                            input logic [31:0] prim_other = 0, input bit open_end = 0,
+                            input logic [31:0] sof_value = 0, input logic [31:0] eof_value = 0,
+                            input int eof_inject = INJECT_NONE);
             logic [31:0] crc;
             logic [31:0] value;
             item_t item;
@@ -557,7 +597,7 @@
             else if (protocol == PROTO_SATA)
                 queue.push_back(prim(SATA_SOF));
             else
-                queue.push_back(prim(FC_SOFI3));
+                queue.push_back(prim((sof_value != 0) ? sof_value : FC_SOFI3));
             for (int i = 0; i <= ndata; i++) begin
                 if (i == ndata) begin
                     value = crc_final(protocol, crc) ^ (bad_crc ? 32'h00010000 : 32'h0);
@@ -605,6 +645,8 @@
                 queue.push_back(prim(SAS_EOF));
             else if (protocol == PROTO_SATA)
                 queue.push_back(prim(SATA_EOF));
+            else if (eof_value != 0)
+                queue.push_back(make_item(eof_value, 4'b0001, 0, eof_inject));
             else begin
                 // Alternate the FC end-of-frame type so that a kept EOF shows
                 queue.push_back(prim(fc_frames % 2 ? FC_EOFT : FC_EOFN));
@@ -644,6 +686,7 @@
         int          bad_crc;
         int          code_violations;
         int          eof_form [2];
+        int          invalid_eof_form [2];
         int          mismatches;
         int          max_align_gap;
         bit          check_data = 1;
@@ -783,11 +826,14 @@
                         logical[8 * s +: 8] = data[8 * s +: 8] ^ mask[8 * s +: 8];
             end
 
-            // Fibre Channel ordered sets start at negative disparity, and EOF takes the form that ends there
+            // Fibre Channel ordered sets start at negative disparity, and EOF takes the form that ends there.
+            // An invalid EOF keeps D10.x, so that it never leaves as a valid one.
             if (protocol == PROTO_FC && k == 4'b0001 && data[7:0] == 8'hBC) begin
                 if (is_fc_eof(data, k)) begin
-                    if (data[15:8] != (start_rd ? 8'hB5 : 8'h95))
+                    if (data[15:8] != eof_byte1(data[15:8], start_rd))
                         fail($sformatf("lane %0d: EOF %h sent at %s disparity", lane, data, start_rd ? "positive" : "negative"));
+                    if (rd)
+                        fail($sformatf("lane %0d: EOF %h leaves the line at positive disparity", lane, data));
                     line_suspect = 0;
                 end else if (start_rd && !line_suspect && !in_frame) begin
                     // A code violation passed on can leave the line positive until the next EOF
@@ -825,7 +871,9 @@
                 in_frame = 1;
                 words.delete();
             end else if (is_eof(protocol, data, k)) begin
-                if (protocol == PROTO_FC)
+                if (protocol == PROTO_FC && is_fc_invalid_eof(data, k))
+                    invalid_eof_form[data[15:8] == 8'hAA]++;
+                else if (protocol == PROTO_FC)
                     eof_form[data[15:8] == 8'hB5]++;
                 seen_eof = 1;
                 os_since_eof = 0;
--- a/tb/model/jammer_model_pkg.sv
+++ b/tb/model/jammer_model_pkg.sv
@@ -69,6 +69,8 @@
   localparam bit [7:0] K28_5 = 8'hBC;
   localparam bit [7:0] D21_4 = 8'h95;
   localparam bit [7:0] D21_5 = 8'hB5;
+  localparam bit [7:0] D10_4 = 8'h8A;
+  localparam bit [7:0] D10_5 = 8'hAA;
 
   // Fibre Channel ordered sets
   localparam bit [31:0] FC_IDLE = 32'hB5B595BC;
@@ -105,8 +107,8 @@
   // Identifier of the 64 KiB store release
   localparam bit [31:0] DESIGN_ID = 32'h4A4D0002;
 
-  // Revision of the 2.1 base, BASE 8'h01 and METAL 8'h00
-  localparam bit [31:0] REVISION_CODE = 32'h00000100;
+  // Revision of the delimiter fix, BASE 8'h01 and METAL 8'h01
+  localparam bit [31:0] REVISION_CODE = 32'h00000101;
 
   // Store word address of a descriptor, with address[12] in bit 29
   function automatic bit [12:0] descriptor_address(bit [63:0] entry);
@@ -410,13 +412,31 @@
     return protocol == 2'd3 ? PROTOCOL_FC : protocol;
   endfunction
 
+  // SOFc1, SOFi1, SOFn1, SOFi2, SOFn2, SOFi3, SOFn3 and SOFf. The class 4
+  // codes are left out and pass as ordinary ordered sets.
   function automatic bit fc_sof_code(bit [7:0] code);
-    return code == 8'h56 || code == 8'h36 || code == 8'h55 || code == 8'h35 ||
-           code == 8'h17 || code == 8'h16 || code == 8'h37;
+    return code == 8'h17 || code == 8'h57 || code == 8'h37 || code == 8'h55 ||
+           code == 8'h35 || code == 8'h56 || code == 8'h36 || code == 8'h58;
   endfunction
 
-  function automatic bit fc_eof_code(bit [7:0] code);
-    return code == 8'h75 || code == 8'hD5 || code == 8'hF5 || code == 8'h8A;
+  // EOFt, EOFdt, EOFa and EOFn, with D21.4 or D21.5 in byte 1
+  function automatic bit fc_valid_eof_code(bit [7:0] code);
+    return code == 8'h75 || code == 8'h95 || code == 8'hF5 || code == 8'hD5;
+  endfunction
+
+  // EOFni and EOFdti, with D10.4 or D10.5 in byte 1
+  function automatic bit fc_invalid_eof_code(bit [7:0] code);
+    return code == 8'hD5 || code == 8'h95;
+  endfunction
+
+  function automatic bit fc_invalid_eof(bit [31:0] data);
+    return data[15:8] == D10_4 || data[15:8] == D10_5;
+  endfunction
+
+  // Byte 1 of an FC EOF that leaves the link negative
+  function automatic bit [7:0] fc_eof_byte1(bit invalid, bit rd);
+    if (invalid) return rd ? D10_5 : D10_4;
+    return rd ? D21_5 : D21_4;
   endfunction
 
   function automatic bit is_sof(bit [1:0] protocol, bit [31:0] data, bit [3:0] k);
@@ -434,8 +454,12 @@
     case (effective_protocol(protocol))
       PROTOCOL_SAS: return data == SAS_EOF;
       PROTOCOL_SATA: return data == SATA_EOF;
-      default: return data[7:0] == K28_5 && (data[15:8] == D21_4 || data[15:8] == D21_5) &&
-                      data[23:16] == data[31:24] && fc_eof_code(data[23:16]);
+      default: begin
+        if (data[7:0] != K28_5 || data[23:16] != data[31:24]) return 1'b0;
+        if (data[15:8] == D21_4 || data[15:8] == D21_5) return fc_valid_eof_code(data[23:16]);
+        if (data[15:8] == D10_4 || data[15:8] == D10_5) return fc_invalid_eof_code(data[23:16]);
+        return 1'b0;
+      end
     endcase
   endfunction
 
@@ -567,7 +591,8 @@
       scrambler = SCRAMBLER_SEED;
     endfunction
 
-    // The FC EOF is rewritten in place (byte 1 follows the running disparity)
+    // The FC EOF is rewritten in place. Byte 1 follows the running disparity
+    // and stays D10.x on an invalid EOF.
     function void encode(inout bit [31:0] data, input bit [3:0] k, input bit filler,
                          output bit [31:0] raw, output bit [39:0] word, output bit rd_start);
       bit [1:0] mode;
@@ -575,7 +600,7 @@
 
       mode = effective_protocol(protocol);
       rd_start = rd;
-      if (mode == PROTOCOL_FC && is_eof(mode, data, k)) data[15:8] = rd ? D21_5 : D21_4;
+      if (mode == PROTOCOL_FC && is_eof(mode, data, k)) data[15:8] = fc_eof_byte1(fc_invalid_eof(data), rd);
       raw = data;
 
       // Rescramble with the same rule as the receive side
