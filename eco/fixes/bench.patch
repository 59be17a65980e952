diff --git a/tb/jammer_tb.sv b/tb/jammer_tb.sv
index 49112d0..ba1a315 100644
--- a/tb/jammer_tb.sv
+++ b/tb/jammer_tb.sv
@@ -127,7 +127,26 @@ module jammer_tb;
 
 
     function automatic void note(input string message);
-        $display("[%0t] %s: %s", $time, test_name, message);
+        if (case_tag != "")
+            $display("[%0t] %s: case %s: %s", $time, test_name, case_tag, message);
+        else
+            $display("[%0t] %s: %s", $time, test_name, message);
+    endfunction
+
+    // Tag the lines of one case, so that its failures stand apart from the rest of the run
+    function automatic void begin_case(input string tag, input string title);
+        case_tag = tag;
+        case_errors = 0;
+        case_shown = 0;
+        note(title);
+    endfunction
+
+    function automatic void end_case();
+        if (case_errors == 0)
+            note("passed");
+        else
+            note($sformatf("failed with %0d mismatches", case_errors));
+        case_tag = "";
     endfunction
 
     // Bench random numbers
@@ -371,6 +390,8 @@ module jammer_tb;
             end else if (apb_mode == APB_CLEAN && (apb_reply_aborted || apb_reply_error)) begin
                 fail($sformatf("APB access to %h: PSLVERR %0d aborted %0d", apb_request_address, apb_reply_error, apb_reply_aborted));
             end
+            if (!apb_request_write && !apb_reply_aborted && !apb_reply_error)
+                check_status_read(apb_request_address, apb_reply_data);
             apb_pending = 0;
         end
     end
@@ -422,8 +443,8 @@ module jammer_tb;
     localparam logic [16:0] ID              = 17'h1300C;
     localparam logic [16:0] REVISION        = 17'h13010;
     localparam logic [31:0] DESIGN_ID       = 32'h4A4D0002;
-    localparam logic [7:0]  REVISION_BASE   = 8'h01;
-    localparam logic [7:0]  REVISION_METAL  = 8'h01;
+    localparam logic [7:0]  REVISION_BASE   = 8'h02;
+    localparam logic [7:0]  REVISION_METAL  = 8'h00;
     localparam logic [31:0] REVISION_CODE   = {16'h0, REVISION_BASE, REVISION_METAL};
 
     // Wait until the core side answers without PSLVERR
@@ -512,6 +533,15 @@ module jammer_tb;
         return LANE_BASE + 17'(l * 17'h400) + 17'(index * 4);
     endfunction
 
+    // Every read of a lane STATUS shows the high-water mark at or above the FIFO level
+    function automatic void check_status_read(input logic [16:0] address, input logic [31:0] data);
+        if (address < LANE_BASE || address >= COUNTER_BASE || address[9:2] != 8'h01)
+            return;
+        if (data[13:8] < data[5:0])
+            fail($sformatf("lane %0d STATUS %h: high-water mark %0d below the FIFO level %0d",
+                           address[11:10], data, data[13:8], data[5:0]));
+    endfunction
+
     function automatic logic [16:0] counter_address(input int l, input int event_bit);
         return COUNTER_BASE + 17'((l * 8 + event_bit) * 4);
     endfunction
@@ -1087,7 +1117,7 @@ module jammer_tb;
                 value = crc_final(PROTO_SATA, crc);
             end else begin
                 value = (i == 0) ? first : ((i < 6) ? header(l, i) : pattern(seed, i));
-                crc = crc_update(crc, value);
+                crc = crc_update(PROTO_SATA, crc, value);
             end
             source[l].queue.push_back(word(value));
         end
@@ -1354,6 +1384,74 @@ module jammer_tb;
         check_fifo_limit();
     endtask
 
+    // Held SATA dword lost when the input stops past the stated limits
+    task automatic test_held_lost();
+        logic [31:0] crc;
+        logic [31:0] value;
+        logic [31:0] received_crc;
+        logic [31:0] cut_count;
+        logic [31:0] errors_counted;
+        logic [31:0] status;
+        int lost_before;
+        frame_t frame;
+
+        begin_case("held_lost", "lane 0 in SATA, XOR frame with a new CRC, HOLDA twice after dword 6 and no input for 200 cycles");
+        lane_source::align_spacing = 100000;
+        set_descriptor(0, descriptor(ACTION_XOR, 1, 1, 0, 0, 0, 32'h0F0F0F0F));
+        set_lane(0, PROTO_SATA, 1);
+        set_frame_rule(0, 0, 0, 32'h00001057);
+        source[0].slow = 0;
+        sink[0].record_frames = 1;
+        lost_before = model.lanes[0].held_lost_count;
+
+        // Frame dwords 0 to 9 and the good CRC
+        crc = crc_initial(PROTO_SATA);
+        source[0].queue.push_back(prim(SATA_SOF));
+        for (int i = 0; i < 10; i++) begin
+            value = (i == 0) ? 32'h00001057 : ((i < 6) ? header(0, i) : pattern(3100, i));
+            crc = crc_update(PROTO_SATA, crc, value);
+            source[0].queue.push_back(word(value));
+            if (i == 6) begin
+                source[0].queue.push_back(prim(SATA_HOLDA));
+                source[0].queue.push_back(prim(SATA_HOLDA));
+                source[0].pause(200);
+            end
+        end
+        received_crc = crc_final(PROTO_SATA, crc);
+        source[0].queue.push_back(word(received_crc));
+        source[0].queue.push_back(prim(SATA_EOF));
+        source[0].gap(6);
+        start_lanes();
+        drain(300);
+        lane_source::align_spacing = 240;
+
+        // One dword short, with the received CRC, and event 7 at the EOF
+        if (model.lanes[0].held_lost_count != lost_before + 1)
+            fail($sformatf("the model lost %0d held dwords, one expected", model.lanes[0].held_lost_count - lost_before));
+        if (sink[0].frame_log.size() != 1) begin
+            fail($sformatf("%0d frames out of lane 0, one expected", sink[0].frame_log.size()));
+        end else begin
+            frame = sink[0].frame_log.pop_front();
+            note($sformatf("%0d frame dwords out of 11, CRC dword %h, received CRC %h", frame.length, frame.last, received_crc));
+            if (frame.length != 10)
+                fail($sformatf("frame left with %0d dwords, 10 expected after the loss of dword 6", frame.length));
+            if (frame.last !== received_crc)
+                fail($sformatf("CRC dword left as %h, the received %h expected", frame.last, received_crc));
+        end
+        apb_read(counter_address(0, EVT_CUT), cut_count);
+        apb_read(counter_address(0, EVT_FRAME_ERROR), errors_counted);
+        apb_read(IRQ_STATUS, status);
+        note($sformatf("event 7 counted %0d times, frame errors %0d, IRQ_STATUS %h", cut_count, errors_counted, status));
+        if (cut_count != 1)
+            fail($sformatf("event 7 counted %0d times, once expected at the EOF", cut_count));
+        if (errors_counted != 0)
+            fail($sformatf("%0d frame errors for a received frame with a good CRC", errors_counted));
+        if (!status[3])
+            fail($sformatf("IRQ_STATUS %h without the error bit of lane 0", status));
+        check_counters();
+        end_case();
+    endtask
+
     // SAS frame with count primitives between its CRC dword and its EOF
     task automatic queue_sas_frame(input int l, input logic [31:0] first, input int ndata, input int seed,
                                    input int count);
@@ -1367,7 +1465,7 @@ module jammer_tb;
                 value = crc_final(PROTO_SAS, crc);
             end else begin
                 value = (i == 0) ? first : ((i < 6) ? header(l, i) : pattern(seed, i));
-                crc = crc_update(crc, value);
+                crc = crc_update(PROTO_SAS, crc, value);
             end
             source[l].queue.push_back(word(value));
         end
@@ -1957,6 +2055,128 @@ module jammer_tb;
         check_counters();
     endtask
 
+    // Lengthened SAS frame of seven dwords followed by count primitives,
+    // which are never dropped, so the FIFO rises by one in each of their
+    // slots. The idle dwords after them are dropped while the FIFO drains.
+    task automatic queue_rise(input int l, input int count, input int seed, input int spacing, input int idle);
+        source[l].frame(TAG + 0, 6, seed, 0);
+        repeat (count) begin
+            source[l].queue.push_back(prim(FC_R_RDY));
+            source[l].pause(spacing);
+        end
+        repeat (idle)
+            source[l].queue.push_back(word(32'h0));
+    endtask
+
+    // STATUS reads of lane 0, and the highest level of the model meanwhile
+    int mark_reads;
+    int mark_rising;
+    int mark_clears;
+    int mark_peak;
+    bit mark_watch = 0;
+
+    always @(posedge core_clk)
+        if (mark_watch && model.lanes[0].fifo_level() > mark_peak)
+            mark_peak = model.lanes[0].fifo_level();
+
+    // Read STATUS until the lane is idle. The model's level leads the chip's
+    // by about 27 cycles, because it changes as each word enters the lane, so
+    // a CLEAR written when the model reaches clear_level lands part way up
+    // the chip's rise. With clear_level 0, CLEAR follows each read of an
+    // empty FIFO whose next rise has already entered the model, so that
+    // every rise starts from a mark of 0.
+    task automatic watch_mark(input int clear_level);
+        logic [31:0] status;
+        logic [31:0] earlier;
+        bit clear;
+
+        mark_reads = 0;
+        mark_rising = 0;
+        mark_clears = 0;
+        mark_peak = 0;
+        mark_watch = 1;
+        status = 0;
+        do begin
+            earlier = status;
+            apb_read(lane_register(0, 1), status);
+            mark_reads++;
+            if (status[5:0] > earlier[5:0])
+                mark_rising++;
+            if (clear_level > 0)
+                clear = mark_clears == 0 && model.lanes[0].fifo_level() >= clear_level;
+            else
+                clear = status[5:0] == 0 && status[13:8] != 0 && model.lanes[0].fifo_level() > 0;
+            if (!clear)
+                continue;
+            apb_write(lane_register(0, 2), 1);
+            mark_clears++;
+            if (clear_level == 0)
+                continue;
+
+            // The mark restarts from the level at the CLEAR, below the earlier highest level
+            earlier = status;
+            apb_read(lane_register(0, 1), status);
+            note($sformatf("CLEAR between reads of level %0d mark %0d and level %0d mark %0d", earlier[5:0],
+                           earlier[13:8], status[5:0], status[13:8]));
+            if (earlier[5:0] == 0 || status[5:0] <= earlier[5:0])
+                fail($sformatf("CLEAR fell outside the rise, between reads of level %0d and %0d", earlier[5:0], status[5:0]));
+            if (status[13:8] >= earlier[13:8])
+                fail($sformatf("mark %0d after CLEAR at a level of %0d or less, not restarted from %0d", status[13:8],
+                               status[5:0], earlier[13:8]));
+        end while (source[0].queue.size() != 0 || model.lanes[0].fifo_level() != 0 || status[5:0] != 0);
+        mark_watch = 0;
+    endtask
+
+    // STATUS with the FIFO empty against the highest level since the last CLEAR
+    task automatic check_final_mark(input int expected, input string label);
+        logic [31:0] status;
+        apb_read(lane_register(0, 1), status);
+        note($sformatf("%s: %0d reads, %0d higher than the one before, %0d CLEAR, then level %0d and mark %0d (model peak %0d, %0d expected)",
+                       label, mark_reads, mark_rising, mark_clears, status[5:0], status[13:8], mark_peak, expected));
+        if (mark_peak != expected)
+            fail($sformatf("%s: the model's FIFO reached %0d, not %0d", label, mark_peak, expected));
+        if (status != {18'h0, 6'(expected), 8'h0})
+            fail($sformatf("%s: STATUS %h with the FIFO empty, level 0 and mark %0d expected", label, status, expected));
+    endtask
+
+    // High-water mark against the level in every read, and CLEAR during a rise
+    task automatic test_fifo_mark();
+        localparam int FAST_RISE = 24;
+        localparam int SLOW_RISE = 15;
+
+        begin_case("fifo_mark", "lane 0 in SAS, body of 30 on frames of seven dwords, STATUS read over and over");
+        fill_store(12'h200, 16);
+        set_descriptor(8, descriptor(ACTION_BODY, 0, 0, 12'h200, 0, 30));
+        set_lane(0, PROTO_SAS, 1);
+        set_frame_rule(0, 0, 8, TAG + 0);
+        source[0].slow = 0;
+
+        // Rises of one level per cycle, in which the mark must keep up with
+        // each step. The idle time between them varies, so that the reads
+        // fall at every point of a rise.
+        note($sformatf("twelve rises to %0d words at one word per cycle, each after a CLEAR", FAST_RISE + 1));
+        for (int f = 0; f < 12; f++)
+            queue_rise(0, FAST_RISE, 3000 + f, 0, 40 + (f * 11) % 23);
+        start_lanes();
+        watch_mark(0);
+        drain();
+        check_final_mark(FAST_RISE + 1, "fast rises");
+
+        // A slower rise to a lower level, with CLEAR part way up
+        note($sformatf("rise to %0d words over about 100 cycles, CLEAR on the way up", SLOW_RISE + 1));
+        queue_rise(0, SLOW_RISE, 3020, 6, 40);
+        start_lanes();
+        watch_mark(10);
+        drain();
+        check_final_mark(SLOW_RISE + 1, "slow rise");
+
+        // CLEAR with the FIFO empty
+        apb_write(lane_register(0, 2), 1);
+        apb_expect(lane_register(0, 1), 32'h0);
+        check_counters();
+        end_case();
+    endtask
+
     // Lanes substituting at every relative offset
     task automatic test_slots();
         real idle_ns;
@@ -2173,6 +2393,69 @@ module jammer_tb;
         check_counters();
     endtask
 
+    // Hit event of primitives that a loaded rule matches but leaves unchanged
+    task automatic test_prim_hit();
+        int codes [5] = '{ACTION_PASS, ACTION_BODY, 5, 6, 7};
+        int code;
+        int loaded;
+        logic [31:0] data;
+        logic [31:0] hits_before [4];
+        logic [31:0] hits_after;
+        logic [31:0] model_before [4];
+
+        begin_case("prim_hit", "20 R_RDY between IDLEs per lane, matched by a rule with PASS, BODY and codes 5 to 7");
+        fill_store(12'h000, 2);
+        for (int n = 0; n < 5; n++)
+            set_descriptor(n, descriptor(codes[n], 0, 0, 12'h000, 0, 2));
+        for (int l = 0; l < 4; l++)
+            set_lane(l, PROTO_FC, 1);
+
+        // Lane 0 starts with PASS, and each lane meets every code over the rounds
+        for (int round = 0; round < 5; round++) begin
+            for (int l = 0; l < 4; l++) begin
+                apb_write(lane_register(l, 16), 0);
+                set_primitive_rule(l, 0, (round + l) % 5, FC_R_RDY);
+            end
+
+            // Wait for the primitive registers
+            for (int l = 0; l < 4; l++) begin
+                loaded = 0;
+                for (int i = 0; i < 40 && !loaded; i++) begin
+                    apb_read(lane_register(l, 16 + 15), data);
+                    loaded = data[0];
+                end
+                if (!loaded)
+                    fail($sformatf("lane %0d: primitive register never loaded", l));
+                apb_check(lane_register(l, 16 + 15));
+                apb_read(counter_address(l, EVT_HIT), hits_before[l]);
+                model_before[l] = model.counter[l * 8 + EVT_HIT];
+            end
+
+            for (int l = 0; l < 4; l++) begin
+                source[l].gap(6);
+                repeat (20) begin
+                    source[l].queue.push_back(prim(FC_R_RDY));
+                    source[l].gap(2);
+                end
+            end
+            start_lanes();
+            drain();
+
+            for (int l = 0; l < 4; l++) begin
+                code = codes[(round + l) % 5];
+                apb_read(counter_address(l, EVT_HIT), hits_after);
+                if (round == 0 || l == 0)
+                    note($sformatf("lane %0d, action %0d: hit counter up by %0d, model %0d, 20 expected", l, code,
+                                   hits_after - hits_before[l], model.counter[l * 8 + EVT_HIT] - model_before[l]));
+                if (hits_after - hits_before[l] != 20)
+                    fail($sformatf("lane %0d: 20 R_RDY matched by a rule with action %0d gave %0d hit events", l, code,
+                                   hits_after - hits_before[l]));
+            end
+        end
+        check_counters();
+        end_case();
+    endtask
+
     // Descriptor rewritten while frames use it
     task automatic test_desc();
         logic [63:0] old_value;
@@ -2532,6 +2815,106 @@ module jammer_tb;
         check_counters();
     endtask
 
+    // Frame of FC-FS with a known CRC, the CRC-32 of its 28 bytes in wire order
+    localparam logic [31:0] FC_KNOWN_FRAME [7] = '{32'h03020106, 32'h06050400, 32'h00290008, 32'h00000000,
+                                                   32'hFFFF1234, 32'h00000000, 32'h44332211};
+    localparam logic [31:0] FC_KNOWN_CRC = 32'h519A53C3;
+
+    // The same frame with byte 0 of dword 1 inverted
+    localparam logic [31:0] FC_KNOWN_MASK = 32'h000000FF;
+    localparam logic [31:0] FC_KNOWN_CORRUPTED_CRC = 32'h5857D692;
+
+    task automatic queue_known_frame(input int l);
+        source[l].queue.push_back(prim(FC_SOFN3));
+        foreach (FC_KNOWN_FRAME[i])
+            source[l].queue.push_back(word(FC_KNOWN_FRAME[i]));
+        source[l].queue.push_back(word(FC_KNOWN_CRC));
+        source[l].queue.push_back(prim(FC_EOFT));
+        source[l].gap(8);
+    endtask
+
+    // The CRC of the bench and of the model over the known frame
+    function automatic void check_known_crc(input logic [31:0] mask, input logic [31:0] expected);
+        logic [31:0] bench_crc;
+        logic [31:0] model_crc;
+        logic [31:0] value;
+
+        bench_crc = crc_initial(PROTO_FC);
+        model_crc = jammer_model_pkg::crc_seed(2'd0);
+        foreach (FC_KNOWN_FRAME[i]) begin
+            value = FC_KNOWN_FRAME[i] ^ ((i == 1) ? mask : 32'h0);
+            bench_crc = crc_update(PROTO_FC, bench_crc, value);
+            model_crc = jammer_model_pkg::crc_feed(2'd0, model_crc, value);
+        end
+        bench_crc = crc_final(PROTO_FC, bench_crc);
+        model_crc = jammer_model_pkg::crc_finish(2'd0, model_crc);
+        if (bench_crc !== expected || model_crc !== expected)
+            fail($sformatf("FC CRC with mask %h: bench %h, model %h, FC-FS %h", mask, bench_crc, model_crc, expected));
+    endfunction
+
+    // One output frame of lane 0 against the dwords expected
+    task automatic check_known_output(input logic [31:0] second, input logic [31:0] crc, input logic [31:0] errors_before,
+                                      input string label);
+        frame_t frame;
+        logic [31:0] errors_counted;
+        logic [31:0] status;
+
+        if (sink[0].frame_log.size() != 1) begin
+            fail($sformatf("%s: %0d frames out of lane 0, one expected", label, sink[0].frame_log.size()));
+            sink[0].frame_log.delete();
+            return;
+        end
+        frame = sink[0].frame_log.pop_front();
+        note($sformatf("%s: %0d dwords out, dword 1 %h, CRC dword %h (%h and %h expected)", label, frame.length,
+                       frame.second, frame.last, second, crc));
+        if (frame.length != 8 || frame.first !== FC_KNOWN_FRAME[0])
+            fail($sformatf("%s: frame of %0d dwords starting %h, 8 dwords starting %h expected", label, frame.length,
+                           frame.first, FC_KNOWN_FRAME[0]));
+        if (frame.second !== second)
+            fail($sformatf("%s: dword 1 left as %h, %h expected", label, frame.second, second));
+        if (frame.last !== crc)
+            fail($sformatf("%s: CRC dword left as %h, %h expected", label, frame.last, crc));
+
+        // The received frame is good, so no frame error and no error status
+        apb_read(counter_address(0, EVT_FRAME_ERROR), errors_counted);
+        apb_read(IRQ_STATUS, status);
+        if (errors_counted != errors_before)
+            fail($sformatf("%s: frame-error event counted %0d times for a frame with a good FC-FS CRC", label,
+                           errors_counted - errors_before));
+        if (status[3]) begin
+            fail($sformatf("%s: IRQ_STATUS %h sets the error bit of lane 0", label, status));
+            apb_write(IRQ_STATUS, status);
+        end
+    endtask
+
+    // Fibre Channel CRC of FC-FS on the receive check and on a recomputed CRC
+    task automatic test_fc_crc();
+        logic [31:0] errors_before;
+
+        begin_case("fc_crc", "known FC-FS frame through lane 0, with XOR on dword 1 and a new CRC, then with no rule");
+        check_known_crc(32'h0, FC_KNOWN_CRC);
+        check_known_crc(FC_KNOWN_MASK, FC_KNOWN_CORRUPTED_CRC);
+
+        set_descriptor(1, descriptor(ACTION_XOR, 1, 1, 0, 0, 0, FC_KNOWN_MASK));
+        set_lane(0, PROTO_FC, 1);
+        set_frame_rule(0, 0, 1, FC_KNOWN_FRAME[0]);
+        sink[0].record_frames = 1;
+        queue_known_frame(0);
+        start_lanes();
+        drain();
+        check_known_output(FC_KNOWN_FRAME[1] ^ FC_KNOWN_MASK, FC_KNOWN_CORRUPTED_CRC, 0, "XOR with a new CRC");
+
+        // Disable the rule, so that the frame passes as received
+        apb_read(counter_address(0, EVT_FRAME_ERROR), errors_before);
+        apb_write(lane_register(0, 16), 0);
+        queue_known_frame(0);
+        start_lanes();
+        drain();
+        check_known_output(FC_KNOWN_FRAME[1], FC_KNOWN_CRC, errors_before, "no rule");
+        check_counters();
+        end_case();
+    endtask
+
     // One reset during a transfer, at a given delay from its setup edge
     bit  target_is_store;
 
@@ -3017,6 +3400,8 @@ module jammer_tb;
                 test_protocol(PROTO_FC);
                 restart_run();
                 test_delimiters();
+                restart_run();
+                test_fc_crc();
             end
             "sas": begin
                 test_protocol(PROTO_SAS);
@@ -3027,15 +3412,25 @@ module jammer_tb;
                 test_sata_cases();
                 test_crc_hold_open();
                 test_crc_hold_window();
+                restart_run();
+                test_held_lost();
             end
             "errors":     test_errors();
             "apb": begin
                 test_apb();
                 test_store();
             end
-            "fifo":       test_fifo();
+            "fifo": begin
+                test_fifo();
+                restart_run();
+                test_fifo_mark();
+            end
             "slots":      test_slots();
-            "prim":       test_prim();
+            "prim": begin
+                test_prim();
+                restart_run();
+                test_prim_hit();
+            end
             "desc":       test_desc();
             "delimiters": test_delimiters();
             "reset_core": test_reset_core();
diff --git a/tb/jammer_tb_pkg.sv b/tb/jammer_tb_pkg.sv
index 5bcaf4f..5192cd9 100644
--- a/tb/jammer_tb_pkg.sv
+++ b/tb/jammer_tb_pkg.sv
@@ -6,13 +6,22 @@ package jammer_tb_pkg;
 
     import jammer_model_pkg::*;
 
-    // Failure log
-    int errors = 0;
-    int shown = 0;
+    // Failure log. A case keeps its own count of lines shown, so that its
+    // tagged lines appear even after an earlier part of the run failed.
+    int    errors = 0;
+    int    shown = 0;
+    string case_tag = "";
+    int    case_errors = 0;
+    int    case_shown = 0;
 
     function automatic void fail(input string message);
         errors++;
-        if (shown < 40) begin
+        if (case_tag != "") begin
+            case_errors++;
+            if (case_shown < 20)
+                $display("[%0t] MISMATCH case %s: %s", $time, case_tag, message);
+            case_shown++;
+        end else if (shown < 40) begin
             $display("[%0t] MISMATCH %s", $time, message);
             shown++;
         end
@@ -228,9 +237,20 @@ package jammer_tb_pkg;
         end
     endfunction
 
-    // CRC-32, most significant bit first
-    function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [31:0] data);
+    // CRC-32 of one dword. Fibre Channel takes the bits in wire order, byte 0
+    // first and bit 0 first, in the reflected register of IEEE 802.3, whose
+    // complement is the CRC dword as it stands. SAS and SATA feed bit 31 first.
+    function automatic logic [31:0] crc_update(input int protocol, input logic [31:0] crc, input logic [31:0] data);
         logic feedback;
+        if (protocol != PROTO_SAS && protocol != PROTO_SATA) begin
+            for (int i = 0; i < 32; i++) begin
+                feedback = crc[0] ^ data[i];
+                crc = crc >> 1;
+                if (feedback)
+                    crc = crc ^ 32'hEDB88320;
+            end
+            return crc;
+        end
         for (int i = 31; i >= 0; i--) begin
             feedback = crc[31] ^ data[i];
             crc = {crc[30:0], 1'b0};
@@ -611,7 +631,7 @@ package jammer_tb_pkg;
                     // Carry a valid control code in one byte, by default one other than K28
                     if (i == control_at)
                         value[8 * (i % 4) +: 8] = (control_code != 8'h00) ? control_code : control_byte(i / 4);
-                    crc = crc_update(crc, value);
+                    crc = crc_update(protocol, crc, value);
                 end
                 if (i == align_at) begin
                     queue.push_back(prim(SATA_ALIGN));
@@ -660,6 +680,7 @@ package jammer_tb_pkg;
     typedef struct {
         logic [31:0] first;
         logic [31:0] second;
+        logic [31:0] last;
         int          length;
         bit          crc_good;
     } frame_t;
@@ -732,9 +753,10 @@ package jammer_tb_pkg;
             n = words.size();
             crc = crc_initial(protocol);
             for (int i = 0; i + 1 < n; i++)
-                crc = crc_update(crc, words[i]);
+                crc = crc_update(protocol, crc, words[i]);
             frame.first = (n > 0) ? words[0] : 32'h0;
             frame.second = (n > 1) ? words[1] : 32'h0;
+            frame.last = (n > 0) ? words[n - 1] : 32'h0;
             frame.length = n;
             frame.crc_good = n > 0 && crc_final(protocol, crc) == words[n - 1];
             frames++;
diff --git a/tb/link_checker.sv b/tb/link_checker.sv
index 5427081..e77b44e 100644
--- a/tb/link_checker.sv
+++ b/tb/link_checker.sv
@@ -146,7 +146,7 @@ module link_checker #(
     // Keep the CRC one dword behind, since the last dword is the CRC
     function automatic void frame_dword(input logic [31:0] value);
         if (frame_dwords > 0)
-            crc = crc_update(crc, last_data);
+            crc = crc_update(protocol, crc, last_data);
         last_data = value;
         frame_dwords++;
     endfunction
diff --git a/tb/model/jammer_model_pkg.sv b/tb/model/jammer_model_pkg.sv
index 184ac51..5318061 100644
--- a/tb/model/jammer_model_pkg.sv
+++ b/tb/model/jammer_model_pkg.sv
@@ -107,8 +107,8 @@ package jammer_model_pkg;
   // Identifier of the 64 KiB store release
   localparam bit [31:0] DESIGN_ID = 32'h4A4D0002;
 
-  // Revision of the delimiter fix, BASE 8'h01 and METAL 8'h01
-  localparam bit [31:0] REVISION_CODE = 32'h00000101;
+  // Revision of the lane fixes on new base layers, BASE 8'h02 and METAL 8'h00
+  localparam bit [31:0] REVISION_CODE = 32'h00000200;
 
   // Store word address of a descriptor, with address[12] in bit 29
   function automatic bit [12:0] descriptor_address(bit [63:0] entry);
@@ -379,11 +379,29 @@ package jammer_model_pkg;
     return crc;
   endfunction
 
+  function automatic bit [31:0] bit_reverse(bit [31:0] value);
+    bit [31:0] reversed;
+    for (int i = 0; i < 32; i++) reversed[i] = value[31 - i];
+    return reversed;
+  endfunction
+
   function automatic bit [31:0] crc_seed(bit [1:0] protocol);
     return protocol == PROTOCOL_SATA ? 32'h52325032 : 32'hFFFFFFFF;
   endfunction
 
+  // Fibre Channel sends byte 0 first and each byte bit 0 first, so its
+  // register takes every dword bit-reversed and the CRC field is the bit
+  // reverse of the complemented register. SAS and SATA feed bit 31 first.
+  function automatic bit crc_reversed(bit [1:0] protocol);
+    return protocol != PROTOCOL_SAS && protocol != PROTOCOL_SATA;
+  endfunction
+
+  function automatic bit [31:0] crc_feed(bit [1:0] protocol, bit [31:0] crc, bit [31:0] data);
+    return crc32_step(crc, crc_reversed(protocol) ? bit_reverse(data) : data);
+  endfunction
+
   function automatic bit [31:0] crc_finish(bit [1:0] protocol, bit [31:0] crc);
+    if (crc_reversed(protocol)) return bit_reverse(~crc);
     return protocol == PROTOCOL_SATA ? crc : ~crc;
   endfunction
 
@@ -680,6 +698,7 @@ package jammer_model_pkg;
     bit out_frame_data;
     bit out_crc_replaced;
     bit out_held;
+    bit out_lost;
     link_dword_t out_held_dword;
     bit out_repeating;
     bit [31:0] out_run_primitive;
@@ -756,6 +775,7 @@ package jammer_model_pkg;
       out_frame_data = 1'b0;
       out_crc_replaced = 1'b0;
       out_held = 1'b0;
+      out_lost = 1'b0;
       out_repeating = 1'b0;
       crc_case_open = 1'b0;
       frame_held_data = 0;
@@ -987,7 +1007,7 @@ package jammer_model_pkg;
       int i = rx_index;
 
       // Keep the CRC one dword behind because the last dword is the CRC
-      if (rx_has_last) rx_crc = crc32_step(rx_crc, rx_last);
+      if (rx_has_last) rx_crc = crc_feed(protocol, rx_crc, rx_last);
       rx_last = data;
       rx_has_last = 1'b1;
       rx_index++;
@@ -1228,14 +1248,14 @@ package jammer_model_pkg;
         // A primitive that leaves as a data dword, such as the SAS fill word,
         // is a frame dword of the emitted frame, so a new CRC covers it.
         sent = substitute(dword, rule);
-        if (!sent.filler && !is_primitive(sent.data, sent.k)) out_crc = crc32_step(out_crc, sent.data);
+        if (!sent.filler && !is_primitive(sent.data, sent.k)) out_crc = crc_feed(mode, out_crc, sent.data);
         emit_received(dword);
         return;
       end
 
       // Corrupt the indexed dword. The output path replaces the CRC.
       if (action == ACTION_XOR && word.index == descriptor[15:8]) dword.data = dword.data ^ descriptor[63:32];
-      out_crc = crc32_step(out_crc, dword.data);
+      out_crc = crc_feed(mode, out_crc, dword.data);
       emit(dword);
     endfunction
 
@@ -1272,7 +1292,7 @@ package jammer_model_pkg;
       if (!crc_sent && !body_cut && body_position < descriptor[43:32]) begin
         store_word = top.store[13'(descriptor_address(descriptor) + body_position / 2)];
         dword = make_dword(mode, body_position % 2 ? store_word[63:32] : store_word[31:0], 4'b0000);
-        out_crc = crc32_step(out_crc, dword.data);
+        out_crc = crc_feed(mode, out_crc, dword.data);
         body_position++;
         take = received && !head.dword.eof;
       end else if (!crc_sent) begin
@@ -1426,11 +1446,13 @@ package jammer_model_pkg;
       sent = dword;
       frame_data = out_in_frame && !dword.filler && !dword.is_primitive && !dword.sof && !dword.eof;
 
-      // A run that ends before the held dword has left loses it
+      // A run that ends before the held dword has left loses it. The rest
+      // of the frame then passes as it comes, with the received CRC.
       if (ends_run(dword)) begin
         if (out_held) begin
           held_lost_count++;
           out_held = 1'b0;
+          out_lost = 1'b1;
         end
         out_repeating = 1'b0;
       end
@@ -1443,7 +1465,7 @@ package jammer_model_pkg;
             sent.data = crc_finish(mode, out_frame_crc);
             crc_slot = 1'b1;
           end else begin
-            out_frame_crc = crc32_step(out_frame_crc, sent.data);
+            out_frame_crc = crc_feed(mode, out_frame_crc, sent.data);
             if (end_other) held_before_end_count++;
             else held_data_count++;
             frame_held_data++;
@@ -1454,7 +1476,7 @@ package jammer_model_pkg;
         end else if (dword.is_primitive && !dword.align) begin
           out_run_primitive = dword.data;
         end
-      end else if (frame_data && slot.recompute) begin
+      end else if (frame_data && slot.recompute && !out_lost) begin
         open_crc_case(slot);
         if (mode == PROTOCOL_SATA && !end_seen && repeat_seen && repeat_value != SATA_CONT) begin
           out_held = 1'b1;
@@ -1472,7 +1494,7 @@ package jammer_model_pkg;
             sent.data = crc_finish(mode, out_frame_crc);
             crc_slot = 1'b1;
           end else begin
-            out_frame_crc = crc32_step(out_frame_crc, dword.data);
+            out_frame_crc = crc_feed(mode, out_frame_crc, dword.data);
           end
         end
       end
@@ -1490,6 +1512,7 @@ package jammer_model_pkg;
         out_frame_crc = crc_seed(mode);
         out_frame_data = 1'b0;
         out_crc_replaced = 1'b0;
+        out_lost = 1'b0;
         frame_held_data = 0;
       end else if (dword.eof && out_in_frame) begin
         out_in_frame = 1'b0;
