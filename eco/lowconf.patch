diff --git a/model/decoder.py b/model/decoder.py
--- a/model/decoder.py
+++ b/model/decoder.py
@@ -15,6 +15,10 @@
 # Widest signed value the 12-bit datapath must hold
 LIMIT_12BIT = 2047
 
+# Decision margins below this count as low confidence, and the count saturates
+LOW_MARGIN = 16
+LOW_COUNT_LIMIT = 63
+
 
 def stored_metric(alpha):
     top = max(alpha)
@@ -104,6 +108,13 @@
     return la, lb, ly, prior
 
 
+def decision_magnitudes(app):
+    """|LappA| and |LappB| of one couple"""
+    lapp_a = max(app[2], app[3]) - max(app[0], app[1])
+    lapp_b = max(app[1], app[3]) - max(app[0], app[2])
+    return abs(lapp_a), abs(lapp_b)
+
+
 def step_outputs(app, lapp_y, la, lb, ly, prior, statistics):
     scaled = [0, 0, 0, 0]
     for u in (1, 2, 3):
@@ -130,7 +141,8 @@
     the XDI image with the final C1 writes left out."""
     n = config["n"]
     permutation = interleaver(n, config["p0"], config["p1"], config["p2"], config["p3"])
-    statistics = {"alpha_spread": 0, "beta_spread": 0, "extrinsic_peak": 0}
+    statistics = {"alpha_spread": 0, "beta_spread": 0, "extrinsic_peak": 0, "decision_peak": 0,
+                  "low_confidence": 0}
     if first_iteration:
         wraps[2] = [[0] * 8, [0] * 8]
         wraps[1] = [[0] * 8, [0] * 8]
@@ -160,12 +172,17 @@
                                                                    statistics)
         xdi[k] = pack_bytes(scaled[1:])
         if final_iteration:
+            magnitudes = decision_magnitudes(outputs[k][0])
+            statistics["decision_peak"] = max(statistics["decision_peak"], *magnitudes)
+            if min(magnitudes) < LOW_MARGIN:
+                statistics["low_confidence"] = min(statistics["low_confidence"] + 1,
+                                                   LOW_COUNT_LIMIT)
             shift = 2 * (k % 16)
             mask = 3 << shift
             xdd[k >> 4] = (xdd[k >> 4] & ~mask & 0xFFFFFFFF) | ((hard_a | (hard_b << 1)) << shift)
         else:
             xdd[k] = (xdd[k] & 0xFF000000) | pack_bytes([bit_a, bit_b, bit_y])
 
-    for key in ("alpha_spread", "beta_spread", "extrinsic_peak"):
+    for key in ("alpha_spread", "beta_spread", "extrinsic_peak", "decision_peak"):
         assert statistics[key] <= LIMIT_12BIT, key
     return statistics
diff --git a/model/dump_passes.py b/model/dump_passes.py
--- a/model/dump_passes.py
+++ b/model/dump_passes.py
@@ -86,9 +86,9 @@
     sym = list(burst.symbols) + [0] * (DEPTH - len(burst.symbols))
     write_image(os.path.join(directory, "sym.hex"), sym, 8)
     write_config(os.path.join(directory, "config.txt"), config, states)
-    data, _ = decode_burst(burst.symbols, config, states, observer)
+    data, statistics = decode_burst(burst.symbols, config, states, observer)
     with open(os.path.join(directory, "out.hex"), "w") as handle:
-        for line in east_lines(burst, data):
+        for line in east_lines(burst, data, statistics[-1]["low_confidence"]):
             handle.write(line + "\n")
     print("burst %d: N %d, rate %s, ITER %d, %d passes, images in %s" % (
         burst_index, config["n"], RATE_NAMES[config["rate"]], config["iter"], total, directory))
diff --git a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -136,6 +136,10 @@
 LATENCY_GAP = 3300
 LATENCY_LEAD = 910
 
+# The second lone burst is sent below the other bursts' Eb/N0, so that its
+# status word carries a LOWCONF other than 0 (6 couples at PHASE_STATES 8)
+LATENCY_LOW_EBN0 = 4.2
+
 
 def case_latency():
     case = CaseBuilder("latency")
@@ -146,7 +150,7 @@
     # The same alone again, then a burst closed by a configuration word on
     # symbol beat 383, one short of the three quarters at which its first pass
     # may start, so it runs no pass and delays nothing
-    case.good(512, 0, 6, 0xB1)
+    case.good(512, 0, 6, 0xB1, ebn0=LATENCY_LOW_EBN0)
     case.stray([Beat(rng.getrandbits(32), burst=1) for _ in range(LATENCY_LEAD)])
     config = good_config(512, 0, 6, 0xB2)
     index = case.index
@@ -342,7 +346,8 @@
 
 def decode_job(job):
     symbols, config, states = job
-    return decode_burst(symbols, config, states)[0]
+    words, statistics = decode_burst(symbols, config, states)
+    return words, statistics[-1]["low_confidence"]
 
 
 def write_lines(path, lines):
@@ -360,6 +365,10 @@
     good = [burst for burst in bursts if burst.code == CODE_OK]
     jobs = [(burst.symbols, burst.config, states) for states in (8, 4) for burst in good]
     results = pool.map(decode_job, jobs)
+    indices = [b.index for b in good]
+    low_confidence = {8: dict(zip(indices, [r[1] for r in results[:len(good)]])),
+                      4: dict(zip(indices, [r[1] for r in results[len(good):]]))}
+    results = [r[0] for r in results]
     decoded = {8: dict(zip([b.index for b in good], results[:len(good)])),
                4: dict(zip([b.index for b in good], results[len(good):]))}
 
@@ -367,7 +376,8 @@
     for states, suffix in ((8, ".out.hex"), (4, ".ps4.out.hex")):
         lines = []
         for burst in bursts:
-            lines += east_lines(burst, decoded[states].get(burst.index, []))
+            lines += east_lines(burst, decoded[states].get(burst.index, []),
+                                low_confidence[states].get(burst.index, 0))
         write_lines(os.path.join(directory, name + suffix), lines)
 
     # Summary
@@ -383,6 +393,8 @@
             text += "  rate %s  beats %3d  channel errors %3d  bit errors %d (4 states: %d)" % (
                 RATE_NAMES[burst.config["rate"]], burst.config["beats"], raw, errors[0],
                 errors[1])
+            text += "  LOWCONF %d (4 states: %d)" % (low_confidence[8][burst.index],
+                                                    low_confidence[4][burst.index])
         print(text)
 
 
diff --git a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -196,10 +196,19 @@
     bits_b = random_bits(rng, 512)
     coded, _, _ = turbo_encode(bits_a, bits_b, 0, permutation)
     words = transmit(coded, 40, 4.0, 0.01, rng, carrier=0.3)
-    decoded, _ = decode_burst(words, config, states)
+    decoded, statistics = decode_burst(words, config, states)
     errors = bit_errors(decoded, info_words(bits_a, bits_b))
     check("N=512 rate 1/2 at sigma 4 decodes error-free, %d states (%d errors)" % (
         states, errors), errors == 0)
+    check("N=512 rate 1/2 at sigma 4 has LOWCONF 0, %d states (%d)" % (
+        states, statistics[-1]["low_confidence"]), statistics[-1]["low_confidence"] == 0)
+
+# Pure noise leaves every decision margin small, so the count saturates
+config = make_config(256, 0, 1, PENALTY, 3, *INTERLEAVER[256])
+words = [rng.getrandbits(32) for _ in range(config["beats"])]
+_, statistics = decode_burst(words, config, 8)
+check("N=256 of random symbols saturates LOWCONF at 63 (%d)" % statistics[-1]["low_confidence"],
+      statistics[-1]["low_confidence"] == 63)
 
 
 # ------------------------------------------------------------------------------
@@ -208,6 +217,8 @@
 
 check("status word D1, ITER 1, OK, N 48 is D1100030",
       status_word(0xD1, 1, 0, 48) == 0xD1100030)
+check("status word D1, ITER 1, OK, LOWCONF 5, N 48 is D1101430",
+      status_word(0xD1, 1, 0, 48, 5) == 0xD1101430)
 
 expected_codes = ["OK", "SHORT", "OPEN", "OK", "LONG", "CFG", "PARAM", "PARAM", "CFG", "CFG",
                   "SHORT", "OK"]
diff --git a/model/stream.py b/model/stream.py
--- a/model/stream.py
+++ b/model/stream.py
@@ -46,8 +46,9 @@
     return beats
 
 
-def status_word(tag, iterations, code, n):
-    return ((tag & 0xFF) << 24) | ((iterations & 0xF) << 20) | ((code & 0xF) << 16) | (n & 0x3FF)
+def status_word(tag, iterations, code, n, low_confidence=0):
+    return (((tag & 0xFF) << 24) | ((iterations & 0xF) << 20) | ((code & 0xF) << 16)
+            | ((low_confidence & 0x3F) << 10) | (n & 0x3FF))
 
 
 # ------------------------------------------------------------------------------
@@ -125,10 +126,12 @@
     return bursts
 
 
-def east_lines(burst, data_words):
-    """Expected east beats of one closed burst"""
+def east_lines(burst, data_words, low_confidence=0):
+    """Expected east beats of one closed burst, LOWCONF only when decoded"""
     tag, iterations, n = burst.fields()
-    status = status_word(tag, iterations, burst.code, n)
+    if burst.code != CODE_OK:
+        low_confidence = 0
+    status = status_word(tag, iterations, burst.code, n, low_confidence)
     lines = []
     for w, word in enumerate(data_words):
         lines.append((burst.index << 36) | ((1 if w == 0 else 0) << 32) | word)
diff --git a/rtl/burst_ctrl.v b/rtl/burst_ctrl.v
--- a/rtl/burst_ctrl.v
+++ b/rtl/burst_ctrl.v
@@ -59,6 +59,7 @@
     output wire        dec_first_iter,
     output wire        dec_final_iter,
     input  wire        dec_busy,
+    input  wire [5:0]  dec_low_count,
 
     // Status push
     output reg         sp_valid,
@@ -278,6 +279,12 @@
     assign push_taken = sp_valid & sp_ready;
     assign push_source = cur_slot[push_pick];
 
+    // The turn rule holds the next final pass until this word is taken, so
+    // the decoder's one count still belongs to the burst pushed here.
+    wire [5:0] push_low_count;
+
+    assign push_low_count = slot_code[push_source] == 4'd0 ? dec_low_count : 6'd0;
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             sp_valid  <= 1'b0;
@@ -288,7 +295,7 @@
             if (push_go) begin
                 sp_valid  <= 1'b1;
                 sp_data   <= {slot_tag[push_source], slot_iter[push_source],
-                              slot_code[push_source], 6'd0, slot_n[push_source]};
+                              slot_code[push_source], push_low_count, slot_n[push_source]};
                 sp_sob    <= slot_code[push_source] != 4'd0;
                 push_slot <= push_source;
             end else if (push_taken) begin
diff --git a/rtl/decoder.v b/rtl/decoder.v
--- a/rtl/decoder.v
+++ b/rtl/decoder.v
@@ -43,7 +43,8 @@
     output wire        ro_valid,
     output wire [31:0] ro_data,
     output wire        ro_sob,
-    input  wire        ro_ready
+    input  wire        ro_ready,
+    output reg  [5:0]  low_count
 );
 
     localparam [1:0] C2_FORWARD = 2'd0;
@@ -295,6 +296,7 @@
     wire [7:0]  bit_y;
     wire        hard_a;
     wire        hard_b;
+    wire        low_margin;
 
     decoder_app u_app (
         .clk              (clk),
@@ -310,7 +312,8 @@
         .bit_b            (bit_b),
         .bit_y            (bit_y),
         .hard_a           (hard_a),
-        .hard_b           (hard_b)
+        .hard_b           (hard_b),
+        .low_margin       (low_margin)
     );
 
     reg        write_enable;
@@ -352,6 +355,14 @@
         end
     end
 
+    // Couples of the final pass with a decision margin under 16, saturating
+    always @(posedge clk) begin
+        if (launch && final_iter)
+            low_count <= 6'd0;
+        else if (tag_valid[10] && tag_backward[10] && decision && low_margin && low_count != 6'd63)
+            low_count <= low_count + 6'd1;
+    end
+
     // ---------------------------------------------------------------------
     // Readout and completion
     // ---------------------------------------------------------------------
diff --git a/rtl/decoder_app.v b/rtl/decoder_app.v
--- a/rtl/decoder_app.v
+++ b/rtl/decoder_app.v
@@ -22,7 +22,8 @@
     output wire [7:0]  bit_b,
     output wire [7:0]  bit_y,
     output reg         hard_a,
-    output reg         hard_b
+    output reg         hard_b,
+    output reg         low_margin
 );
 
     function automatic integer next_state;
@@ -247,6 +248,14 @@
     wire [11:0] lapp_a;
     wire [11:0] lapp_b;
 
+    // Decision margin under 16, -16 < value < 16
+    function automatic inside_window;
+        input [11:0] value;
+        begin
+            inside_window = value[11:4] == 8'h00 || (value[11:4] == 8'hFF && value[3:0] != 4'h0);
+        end
+    endfunction
+
     decoder_max a_one_max (.first(posterior_2), .second(posterior_3), .larger(a_one));
     decoder_max a_zero_max (.first(posterior_0), .second(posterior_1), .larger(a_zero));
     decoder_max b_one_max (.first(posterior_1), .second(posterior_3), .larger(b_one));
@@ -273,6 +282,7 @@
         raw_3 <= posterior_3 - posterior_0 - widen(prior_sum_3);
         hard_a <= !lapp_a[11] && lapp_a != 12'd0;
         hard_b <= !lapp_b[11] && lapp_b != 12'd0;
+        low_margin <= inside_window(lapp_a) || inside_window(lapp_b);
     end
 
     // Stage 4: scaling by 3/4 and saturation
diff --git a/rtl/situla_idd.v b/rtl/situla_idd.v
--- a/rtl/situla_idd.v
+++ b/rtl/situla_idd.v
@@ -171,6 +171,7 @@
     wire        dec_first_iter;
     wire        dec_final_iter;
     wire        dec_busy;
+    wire [5:0]  dec_low_count;
     wire        sp_valid;
     wire [31:0] sp_data;
     wire        sp_sob;
@@ -224,6 +225,7 @@
         .dec_first_iter (dec_first_iter),
         .dec_final_iter (dec_final_iter),
         .dec_busy       (dec_busy),
+        .dec_low_count  (dec_low_count),
         .sp_valid       (sp_valid),
         .sp_data        (sp_data),
         .sp_sob         (sp_sob),
@@ -323,6 +325,7 @@
         .first_iter  (dec_first_iter),
         .final_iter  (dec_final_iter),
         .busy        (dec_busy),
+        .low_count   (dec_low_count),
         .dex_rd_en   (dec_dex_rd_en),
         .dex_rd_addr (dec_dex_rd_addr),
         .dex_rd_data (dec_dex_rd_data),
diff --git a/tb/situla_idd_tb.sv b/tb/situla_idd_tb.sv
--- a/tb/situla_idd_tb.sv
+++ b/tb/situla_idd_tb.sv
@@ -10,6 +10,11 @@
 `define TB_PHASE_STATES 8
 `endif
 
+// Case folder, relative to where the bench runs
+`ifndef TB_CASES
+`define TB_CASES "tests/cases"
+`endif
+
 module situla_idd_tb;
 
   // ==========================================================================
@@ -91,7 +96,7 @@
 
   string   test_name;
   string   case_name;
-  string   case_folder = "tests/cases";
+  string   case_folder = `TB_CASES;
   realtime period_ns = 8.62;
   int      pace;
   int      second_pace = -1;
@@ -132,6 +137,15 @@
   int          status_words   [RECORDS];
   longint      eob_cycle      [16];
 
+  // LOWCONF, status word bits [15:10]
+  int          lowconf_checked   = 0;
+  int          lowconf_decoded   = 0;
+  int          lowconf_errors    = 0;
+  int          lowconf_aborts    = 0;
+  int          lowconf_min       = 64;
+  int          lowconf_max       = -1;
+  int          lowconf_saturated = 0;
+
   // core reset
   bit          core_struck    = 1'b0;
   bit          abort_due      = 1'b0;
@@ -313,6 +327,34 @@
     return line[31:0] == data && line[32] == sob && line[33] == status;
   endfunction
 
+  // Every status word taken is held to the model's LOWCONF on its own, ahead
+  // of the whole-word comparison, so that a wrong count is named as such.
+  function automatic void check_lowconf(logic [31:0] data, logic [5:0] expected_count, string source);
+    int count;
+    count = int'(data[15:10]);
+    lowconf_checked++;
+    $display("LOWCONF check %0d: status %08h, CODE %0d, LOWCONF %0d, expected %0d (%s)",
+             lowconf_checked, data, data[19:16], count, expected_count, source);
+    if (data[15:10] != expected_count) begin
+      fail($sformatf("LOWCONF mismatch in status word %08h (%s): got %0d, expected %0d",
+                     data, source, count, expected_count));
+      return;
+    end
+    if (source == "abort")
+      lowconf_aborts++;
+    else if (data[19:16] != 4'd0)
+      lowconf_errors++;
+    else begin
+      lowconf_decoded++;
+      if (count < lowconf_min)
+        lowconf_min = count;
+      if (count > lowconf_max)
+        lowconf_max = count;
+      if (count == 63)
+        lowconf_saturated++;
+    end
+  endfunction
+
   function automatic void complete(int record);
     completed++;
     status_cycle[completed] = core_cycle;
@@ -328,17 +370,30 @@
   // until one burst ends. Status words carry distinct tags, so one remains.
   function automatic void after_switch_reset(logic [31:0] data, logic sob, logic status);
     int record;
+    int lowconf_near;
+    logic [39:0] line;
+
+    lowconf_near = -1;
     for (int d = 0; d < 64; d++) begin
       if (switch_candidates[d]) begin
         if (d >= expected.size())
           switch_candidates[d] = 1'b0;
         else begin
           record = expected[d];
-          if (switch_word >= record_words[record] || !word_is(out_lines[record_first[record] + switch_word], data, sob, status))
+          line = out_lines[record_first[record] + switch_word];
+          if (switch_word >= record_words[record] || !word_is(line, data, sob, status)) begin
+            if (switch_word < record_words[record] && status && line[33]
+                && word_is(line, {data[31:16], line[15:10], data[9:0]}, sob, status))
+              lowconf_near = line[15:10];
             switch_candidates[d] = 1'b0;
+          end
         end
       end
     end
+    if (switch_candidates == '0 && lowconf_near >= 0) begin
+      check_lowconf(data, 6'(lowconf_near), "after the switch reset");
+      return;
+    end
     if (switch_candidates == '0) begin
       fail($sformatf("after the switch reset, word %0d (%s) belongs to none of the %0d bursts that may come first",
                      switch_word, show(data, sob, status), switch_max_drop + 1));
@@ -351,6 +406,7 @@
           fail($sformatf("switch reset dropped %0d bursts; the %0d complete in the FIFO must all be dropped", d, switch_min_drop));
         $display("switch reset dropped %0d queued bursts", d);
         record = expected[d];
+        check_lowconf(data, out_lines[record_first[record] + switch_word - 1][15:10], "after the switch reset");
         repeat (d + 1) void'(expected.pop_front());
         complete(record);
         switch_open = 1'b0;
@@ -380,6 +436,7 @@
     if ((core_struck || abort_due) && expected_word > 0 && status && !sob && data == ABORT_WORD) begin
       aborts++;
       $display("abort status word after %0d of %0d words of case burst %0d", expected_word, record_words[record], record_burst[record]);
+      check_lowconf(data, 6'd0, "abort");
       void'(expected.pop_front());
       expected_word = 0;
       abort_due = 1'b0;
@@ -389,6 +446,11 @@
     end
 
     line = out_lines[record_first[record] + expected_word];
+    if (status && line[33]) begin
+      check_lowconf(data, line[15:10], $sformatf("case burst %0d", record_burst[record]));
+      if (finished)
+        return;
+    end
     if (!word_is(line, data, sob, status)) begin
       fail($sformatf("case burst %0d word %0d: got %s, expected %s%s", record_burst[record], expected_word,
                      show(data, sob, status), show(line[31:0], line[32], line[33]),
@@ -1064,6 +1126,15 @@
     if (switch_sob_due)
       fail("no east word after rst_sw_n rose");
 
+    // every status word taken had its LOWCONF compared
+    if (!finished) begin
+      $display("LOWCONF checked in %0d status words: %0d decoded (min %0d, max %0d, %0d at 63), %0d closed with an error, %0d abort",
+               lowconf_checked, lowconf_decoded, lowconf_min, lowconf_max, lowconf_saturated, lowconf_errors, lowconf_aborts);
+      if (lowconf_checked == 0 || lowconf_checked != completed + aborts)
+        fail($sformatf("LOWCONF checked in %0d status words, but %0d bursts and %0d abort status words came out",
+                       lowconf_checked, completed, aborts));
+    end
+
     if (!finished) begin
       finished = 1'b1;
       $display("%0d beats in, %0d words out, %0d bursts out, %0d core cycles", west_beats, east_words, completed, core_cycle);
