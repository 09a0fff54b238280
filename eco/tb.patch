# ---------------------------------------------------------------
# tb.patch  Revision B testbench: ramp tests and RAMP_MIN
# ---------------------------------------------------------------
--- a/tb/cwp_tb.sv
+++ b/tb/cwp_tb.sv
@@ -194,6 +194,8 @@
   logic [31:0] exact_lfsr;
   bit          q_p_known[QUEUES];
   logic [15:0] q_p[QUEUES];
+  longint      ramp_write_from;
+  longint      ramp_write_to;
 
   // Queue manager
   int          qm_out[QUEUES][$];
@@ -304,6 +306,8 @@
     ts_value         = 16'h1000;
     ts_div           = 1406;
     exact_lfsr       = LFSR_RESET;
+    ramp_write_from  = NEVER;
+    ramp_write_to    = -1;
     qm_live          = 0;
     qm_hold          = 0;
     qm_hold_inject   = 0;
@@ -529,6 +533,7 @@
     if (id != qm_hold_id) fail("bench: queue manager lost its waiting descriptor");
     qm_out[q].push_back(id);
     frames[id].transfers++;
+    frames[id].transfer_cycle = cycle;
     frames[id].profile = bind_shadow[q >> 1];
     assert (qm_out[q].size() <= 2)
       else fail($sformatf("queue manager holds %0d unpopped descriptors for queue %0d", qm_out[q].size(), q));
@@ -551,6 +556,7 @@
     int         id;
     int         fire;
     logic [15:0] r;
+    logic [15:0] p_larger;
     if (qm_out[q].size() == 0) begin
       fail($sformatf("pop for queue %0d, which has no unpopped descriptor", q));
       return;
@@ -570,13 +576,23 @@
     fire = -1;
     r    = exact_lfsr[15:0];
     exact_lfsr = lfsr_decision_step(exact_lfsr);
+    f.decision_random = r;
+    // Outside exact mode the outcome is known only where it does not rest on r
+    p_larger = q_p[q];
+    if (q[0]) begin
+      logic [15:0] ramp;
+      ramp = ramp_probability(sojourn(ts_value, f.enq_time), 8'(shadow[A_RAMP_MIN]));
+      if (ramp > p_larger) p_larger = ramp;
+    end
     if (mark_mode == M_NONE) begin
       fire = 0;
     end else if (q_p_known[q]) begin
-      if (mark_mode == M_EXACT || q_p[q] == 16'h0 || q_p[q] == 16'hFFFF) begin
-        fire = decision_fires(q[0], q_p[q], r, ts_value, f.enq_time, 16'(shadow[A_STEP_THRESH]));
+      if (mark_mode == M_EXACT || p_larger == 16'h0 || p_larger == 16'hFFFF) begin
+        fire = decision_fires(q[0], q_p[q], r, ts_value, f.enq_time, 8'(shadow[A_RAMP_MIN]));
       end
     end
+    // A decision that may meet a RAMP_MIN write takes either value
+    if (cycle >= ramp_write_from && f.transfer_cycle <= ramp_write_to) fire = -1;
     f.expect_fire = fire;
     if (fire >= 0) begin
       if (drop != (fire && !f.ecn_capable)) begin
@@ -1058,8 +1074,8 @@
 
   // Configuration registers against their shadows
   task automatic check_config(string what);
-    logic [9:0] regs[8];
-    regs = '{A_CTRL, A_LFSR, A_STEP_THRESH, A_PI_TARGET, A_PI_GAIN, A_COUPLING, A_LL_WEIGHT, A_SWEEP_GAP};
+    logic [9:0] regs[9];
+    regs = '{A_CTRL, A_LFSR, A_STEP_THRESH, A_PI_TARGET, A_PI_GAIN, A_COUPLING, A_LL_WEIGHT, A_SWEEP_GAP, A_RAMP_MIN};
     foreach (regs[i]) begin
       if (regs[i] == A_LFSR) continue;
       csr_expect(regs[i], shadow[regs[i]], what);
@@ -1242,7 +1258,7 @@
   // ---------------------------------------------------------------
   // Tests
   // ---------------------------------------------------------------
-  `include "tb/cwp_tb_tests.svh"
+  `include "cwp_tb_tests.svh"
 
   initial begin
     test_name = "workload";
--- a/tb/cwp_tb_tests.svh
+++ b/tb/cwp_tb_tests.svh
@@ -20,7 +20,7 @@
       "bank_conflict": return 49000.0;
       "sweep":         return 140000.0;
       "split":         return 62000.0;
-      "marking":       return 55000.0;
+      "marking":       return 110000.0;
       "drop_order":    return 45000.0;
       "picks":         return 60000.0;
       default:         return 35000.0;
@@ -196,6 +196,7 @@
     // The sweep leaves a nonzero previous delay in every backlogged queue's word
     csr_write_ok(A_PI_TARGET, 32'hFFFF);
     csr_write_ok(A_SWEEP_GAP, 32'h1);
+    csr_write_ok(A_RAMP_MIN, 32'h9F);
     gen_enq_back  = 50;
     gen_short_pct = 3;
     pb_lat_lo   = 10;
@@ -360,6 +361,7 @@
     csr_write_ok(A_COUPLING, 32'h18);
     csr_write_ok(A_SWEEP_GAP, 32'h40);
     csr_write_ok(A_PI_GAIN, 32'h0403);
+    csr_write_ok(A_RAMP_MIN, 32'h5A);
     for (int c = 0; c < CHANNELS; c++) begin
       for (int f = 0; f < 4; f++) bind_asf(asf_of(c, f), (f + c) % PROFILES);
     end
@@ -379,6 +381,11 @@
     if (data != 32'h1800 && data != 32'h1234) fail($sformatf("PI_TARGET 0x%08h after an interrupted write", data));
     shadow[A_PI_TARGET] = data;
     check_config("after cfg reset during a write");
+    cfg_interrupt(1, A_RAMP_MIN, 32'hA5, CFG_RESET_BEFORE_ACK);
+    csr_read(A_RAMP_MIN, data);
+    if (data != 32'h5A && data != 32'hA5) fail($sformatf("RAMP_MIN 0x%08h after an interrupted write", data));
+    shadow[A_RAMP_MIN] = data;
+    check_config("after cfg reset during a RAMP_MIN write");
     wait_cycles(800);
 
     // Read held with its acknowledge high
@@ -437,7 +444,7 @@
     end
 
     // Read-write registers keep only their fields
-    rw = '{A_STEP_THRESH, A_PI_TARGET, A_PI_GAIN, A_COUPLING, A_LL_WEIGHT, A_SWEEP_GAP, A_QSTATE_SEL};
+    rw = '{A_STEP_THRESH, A_PI_TARGET, A_PI_GAIN, A_COUPLING, A_LL_WEIGHT, A_SWEEP_GAP, A_RAMP_MIN, A_QSTATE_SEL};
     foreach (rw[i]) begin
       csr_write_ok(rw[i], 32'hFFFF_FFFF);
       csr_expect(rw[i], reg_write_mask(rw[i]), "all-ones write");
@@ -459,7 +466,7 @@
     lfsr_base = 32'h1357_9BDF;
 
     // Read-only registers ignore writes
-    rw = '{A_ID, A_STATUS, A_RESERVED, A_MARKS, A_DROPS, A_STRAY, A_LINK_ERRORS, A_RING_WORDS,
+    rw = '{A_ID, A_STATUS, A_MARKS, A_DROPS, A_STRAY, A_LINK_ERRORS, A_RING_WORDS,
            A_LOOP_MAX, A_QSTATE_LO, A_QSTATE_HI};
     foreach (rw[i]) begin
       csr_access(1, rw[i], 32'hFFFF_FFFF, data, err);
@@ -495,12 +502,14 @@
     csr_expect(A_CTRL, 32'h1, "CTRL after a write of zero while enabled");
 
     // Drops and payload returns with none outstanding, enough for both
-    // counters to carry into bit 16. A step threshold of zero fires every
-    // low-latency frame, and none of them is ECN-capable, so no payload is
-    // ever requested and the returns stay stray.
-    csr_write_ok(A_STEP_THRESH, 32'h0);
-    mark_mode   = M_KNOWN;
-    gen_cap_pct = 0;
+    // counters to carry into bit 16. With RAMP_MIN at zero every low-latency
+    // frame enqueued 300 units back lies past the ramp and fires, and none
+    // of them is ECN-capable, so no payload is ever requested and the
+    // returns stay stray.
+    csr_write_ok(A_RAMP_MIN, 32'h0);
+    mark_mode    = M_KNOWN;
+    gen_cap_pct  = 0;
+    gen_enq_back = 300;
     for (int c = 0; c < CHANNELS; c++) begin
       for (int f = 9; f < 13; f++) supply_sized(queue_of(asf_of(c, f), 1), 40, 64, 2060);
     end
@@ -510,10 +519,11 @@
     wait_cycles(4);
     csr_expect(A_STRAY, 32'(sb_stray), "STRAY_RETURNS after payload returns with none outstanding");
     if (sb_drops < 65536) fail($sformatf("bench: only %0d drops", sb_drops));
-    csr_expect(A_DROPS, 32'(sb_drops), "DROPS after low-latency frames past the step threshold");
-    csr_write_ok(A_STEP_THRESH, reg_reset(A_STEP_THRESH));
-    mark_mode   = M_NONE;
-    gen_cap_pct = 80;
+    csr_expect(A_DROPS, 32'(sb_drops), "DROPS after low-latency frames past the ramp");
+    csr_write_ok(A_RAMP_MIN, reg_reset(A_RAMP_MIN));
+    mark_mode    = M_NONE;
+    gen_cap_pct  = 80;
+    gen_enq_back = 0;
 
     // Traffic with the bindings above
     gen_short_pct = 4;
@@ -1028,7 +1038,6 @@
     csr_write_ok(A_PI_TARGET, 32'(cfg.target));
     csr_write_ok(A_PI_GAIN, {16'h0, cfg.beta, cfg.alpha});
     csr_write_ok(A_COUPLING, 32'(cfg.coupling));
-    csr_write_ok(A_STEP_THRESH, 32'h0100);
     bind_asf(a1, 1);
     bind_asf(a2, 1);
     bind_asf(bq, 1);
@@ -1118,16 +1127,108 @@
     wait_idle(20000, what);
   endtask
 
+  // Low-latency frames of queue q with the given sojourns, 64 bytes or
+  // more so that every mark shows in the frame
+  task automatic decide_sojourns(input int q, input int sojourns[$], input string what, output int first);
+    first = frames.size();
+    gen_len_lo[q] = 64;
+    gen_len_hi[q] = 90;
+    foreach (sojourns[i]) gen_enq_list[q].push_back(int'(ts_value) - sojourns[i]);
+    supply(q, sojourns.size());
+    wait_idle(2000 + 400 * sojourns.size(), what);
+  endtask
+
+  function automatic bit frame_fired(cwp_frame f);
+    return f.dropped || f.seen_marked;
+  endfunction
+
+  // Every frame of queue q from index first fires exactly when p is one or
+  // r is below p. ECN-capable frames that fire are marked and the others
+  // dropped.
+  function automatic int check_fired_below(int q, int first, logic [15:0] p, string what);
+    int fired;
+    fired = 0;
+    for (int i = first; i < frames.size(); i++) begin
+      cwp_frame f;
+      bit       expected;
+      f = frames[i];
+      if (f.queue != 10'(q)) continue;
+      expected = (p == 16'hFFFF) || (f.decision_random < p);
+      if (frame_fired(f) != expected) begin
+        fail($sformatf("%s: frame %0d with r 0x%04h fired %0d, p 0x%04h", what, f.id, f.decision_random,
+                       frame_fired(f), p));
+      end
+      if (frame_fired(f) && f.ecn_capable && f.dropped) fail($sformatf("%s: ECN-capable frame %0d dropped", what, f.id));
+      if (frame_fired(f) && !f.ecn_capable && !f.dropped) fail($sformatf("%s: ECN-incapable frame %0d not dropped", what, f.id));
+      if (frame_fired(f)) fired++;
+    end
+    return fired;
+  endfunction
+
+  // RAMP_MIN written while one queue's frames are decided. Frames popped
+  // before the write starts take the old value, frames transferred after
+  // its acknowledge the new one, and those in between either.
+  task automatic ramp_write_in_traffic(int q, int sojourn_units, logic [31:0] ramp_min, bit fired_after);
+    int     first;
+    int     old_value;
+    int     new_value;
+    int     either_value;
+    int     pops;
+    longint t;
+    first = frames.size();
+    gen_len_lo[q] = 64;
+    gen_len_hi[q] = 90;
+    for (int i = 0; i < 24; i++) gen_enq_list[q].push_back(int'(ts_value) - sojourn_units);
+    pops = sb_pops;
+    t = cycle;
+    supply(q, 24);
+    while (sb_pops < pops + 10 && cycle < t + 20000) @(posedge core_clk);
+    ramp_write_from = cycle;
+    ramp_write_to   = NEVER;
+    csr_write_ok(A_RAMP_MIN, ramp_min);
+    ramp_write_to   = cycle;
+    wait_idle(20000, "RAMP_MIN written in mid-traffic");
+
+    old_value    = 0;
+    new_value    = 0;
+    either_value = 0;
+    for (int i = first; i < frames.size(); i++) begin
+      cwp_frame f;
+      f = frames[i];
+      if (f.queue != 10'(q)) continue;
+      if (f.pop_cycle < ramp_write_from) begin
+        old_value++;
+        if (frame_fired(f) == fired_after) fail($sformatf("frame %0d popped before the RAMP_MIN write fired %0d", f.id, frame_fired(f)));
+      end else if (f.transfer_cycle > ramp_write_to) begin
+        new_value++;
+        if (frame_fired(f) != fired_after) fail($sformatf("frame %0d taken after the RAMP_MIN write fired %0d", f.id, frame_fired(f)));
+      end else begin
+        either_value++;
+      end
+    end
+    $display("RAMP_MIN written in mid-traffic: %0d frames decided on the old value, %0d on the new, %0d on either",
+             old_value, new_value, either_value);
+    if (old_value == 0 || new_value == 0) fail("bench: no frame on one side of the RAMP_MIN write");
+    ramp_write_from = NEVER;
+    ramp_write_to   = -1;
+  endtask
+
   task automatic t_marking();
     int          a1;
     int          a2;
     int          bq;
-    int          thresh;
+    int          start;
+    int          first;
+    int          fired;
+    int          sojourns[$];
+    bit          edge_side;
+    logic [15:0] coupled;
+    int          coupled_wins;
+    int          ramp_wins;
     // Timestamps here and in drop_order are complements, so every ts_time bit is seen at both levels
     ts_value = 16'h6A5C;
     power_on();
     setup_probabilities(a1, a2, bq);
-    thresh = 16'h0100;
     loop_single = 1;
     gen_cap_pct = 70;
     pb_lat_lo = 1;
@@ -1138,23 +1239,86 @@
     end
     gen_len_list[queue_of(a1, 0)] = '{15, 16, 20, 24, 26, 1, 3};
     decide(queue_of(a1, 0), 24, "classic queue, p_classic about one half");
-    for (int i = 0; i < 15; i++) begin
-      gen_enq_list[queue_of(a1, 1)].push_back(int'(ts_value) - thresh + (i % 3) - 1);
+
+    // Ramp alone, on a queue whose p_coupled is zero
+    csr_write_ok(A_RAMP_MIN, 32'h25);
+    start = RAMP_UNIT * 'h25;
+    decide_sojourns(queue_of(bq, 1), '{0, 1, start / 2, start - 1, start, start, 0, start - 1},
+                    "ramp, sojourn up to its start", first);
+    void'(check_fired_below(queue_of(bq, 1), first, 16'h0, "sojourn up to the ramp start"));
+    gen_cap_list[queue_of(bq, 1)] = '{1, 0, 1, 0, 0, 1, 1, 0, 1, 0};
+    decide_sojourns(queue_of(bq, 1), '{start + RAMP_SPAN, start + RAMP_SPAN, start + RAMP_SPAN + 1, start + 300,
+                                       1000, 4095, 'h7FFF, 'h8000, 'hFFFF, start + RAMP_SPAN},
+                    "ramp, sojourn from its end", first);
+    void'(check_fired_below(queue_of(bq, 1), first, 16'hFFFF, "sojourn from the ramp end"));
+
+    // Each frame on one side of its own edge: a frame with r fires from a
+    // sojourn of start + r[15:8] + 1 on
+    for (int i = 0; i < 8; i++) begin
+      logic [31:0] state;
+      state = lfsr_advance(exact_lfsr, i);
+      sojourns.push_back(start + int'(state[15:8]) + i % 2);
+    end
+    decide_sojourns(queue_of(bq, 1), sojourns, "ramp, sojourn at each frame's edge", first);
+    edge_side = 0;
+    for (int i = first; i < frames.size(); i++) begin
+      if (frames[i].queue != 10'(queue_of(bq, 1))) continue;
+      if (frame_fired(frames[i]) != edge_side) begin
+        fail($sformatf("frame %0d with r 0x%04h and sojourn %0d fired %0d", frames[i].id, frames[i].decision_random,
+                       sojourn(ts_value, frames[i].enq_time), frame_fired(frames[i])));
+      end
+      edge_side = !edge_side;
     end
-    decide(queue_of(a1, 1), 15, "low-latency queue, p_coupled and step");
-    for (int i = 0; i < 15; i++) begin
-      case (i % 5)
-        0: gen_enq_list[queue_of(bq, 1)].push_back(int'(ts_value) - thresh);
-        1: gen_enq_list[queue_of(bq, 1)].push_back(int'(ts_value) - thresh + 1);
-        2: gen_enq_list[queue_of(bq, 1)].push_back(int'(ts_value) + 1);
-        3: gen_enq_list[queue_of(bq, 1)].push_back(int'(ts_value));
-        default: gen_enq_list[queue_of(bq, 1)].push_back(int'(ts_value) - 16'h8000);
-      endcase
+    sojourns.delete();
+
+    // A quarter into the span, within three standard deviations of the
+    // binomial count (3.5 frames of 64)
+    for (int i = 0; i < 64; i++) sojourns.push_back(start + RAMP_SPAN / 4);
+    decide_sojourns(queue_of(bq, 1), sojourns, "ramp, a quarter into its span", first);
+    fired = check_fired_below(queue_of(bq, 1), first, 16'h4000, "a quarter into the ramp");
+    $display("ramp a quarter into its span: %0d of 64 frames fired", fired);
+    if (fired < 16 - 10 || fired > 16 + 10) fail($sformatf("ramp a quarter into its span fired %0d of 64 frames, expected 16 within 10", fired));
+    sojourns.delete();
+
+    // The larger of the ramp and p_coupled, each way round. Each frame's
+    // sojourn puts its own r between the two, so that only the larger
+    // fires it, or above both.
+    coupled = q_p[queue_of(a1, 1)];
+    for (int i = 0; i < 16; i++) begin
+      logic [31:0] state;
+      state = lfsr_advance(exact_lfsr, i);
+      sojourns.push_back(start + int'(state[15:8]) + ((state[15:0] >= coupled && i % 2 == 0) ? 1 : 0));
+    end
+    decide_sojourns(queue_of(a1, 1), sojourns, "ramp and p_coupled", first);
+    coupled_wins = 0;
+    ramp_wins    = 0;
+    for (int i = first; i < frames.size(); i++) begin
+      cwp_frame    f;
+      logic [15:0] ramp;
+      logic [15:0] r;
+      int          excess;
+      f = frames[i];
+      if (f.queue != 10'(queue_of(a1, 1))) continue;
+      r      = f.decision_random;
+      excess = int'(sojourn(ts_value, f.enq_time)) - start;
+      ramp   = (excess >= RAMP_SPAN) ? 16'hFFFF : 16'(256 * excess);
+      if (frame_fired(f) != (ramp == 16'hFFFF || r < ramp || r < coupled)) begin
+        fail($sformatf("frame %0d with r 0x%04h, ramp 0x%04h and p_coupled 0x%04h fired %0d", f.id, r, ramp, coupled,
+                       frame_fired(f)));
+      end
+      if (r >= ramp && r < coupled) coupled_wins++;
+      if (r < ramp && r >= coupled) ramp_wins++;
     end
-    decide(queue_of(bq, 1), 15, "low-latency queue, step mark alone");
+    $display("ramp and p_coupled: %0d frames fired by p_coupled alone, %0d by the ramp alone", coupled_wins, ramp_wins);
+    if (coupled_wins == 0 || ramp_wins == 0) fail("bench: the larger of the ramp and p_coupled was not tried both ways");
+    sojourns.delete();
+
     decide(queue_of(a2, 1), 8, "low-latency queue, saturated p_coupled");
     decide(queue_of(a2, 0), 8, "classic queue, p_classic near one");
     decide(queue_of(bq, 0), 8, "classic queue, zero probability");
+
+    // From past the ramp's end to below its new start
+    ramp_write_in_traffic(queue_of(bq, 1), start + RAMP_SPAN + 40, 32'h70, 0);
     $display("marking: %0d decisions since the seed, %0d marked, %0d dropped", sb_decisions, sb_marks, sb_drops);
     drain(20000);
     final_checks();
