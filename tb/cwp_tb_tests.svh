// ---------------------------------------------------------------
// cwp_tb_tests.svh  Test sequences of the cwp testbench
// ---------------------------------------------------------------

  function automatic int asf_of(int chan, int flow);
    return chan * 64 + flow;
  endfunction

  function automatic int queue_of(int asf, int ll);
    return asf * 2 + ll;
  endfunction

  // About 1.6 times each run's length
  function automatic real watchdog_ns();
    case (test_name)
      "workload":      return 110000.0;
      "core_reset":    return 66000.0;
      "cfg_reset":     return 41000.0;
      "registers":     return 300000.0;
      "bank_conflict": return 49000.0;
      "sweep":         return 140000.0;
      "split":         return 62000.0;
      "marking":       return 55000.0;
      "drop_order":    return 45000.0;
      "picks":         return 60000.0;
      default:         return 35000.0;
    endcase
  endfunction

  // Idle until no descriptor is left unpopped
  task automatic wait_idle(int limit, string what);
    longint t;
    t = cycle;
    while ((qm_live > 0 || undelivered > 0 || inject_queue.size() > 0 || qm_hold) && cycle < t + limit) begin
      @(posedge core_clk);
    end
    if (qm_live > 0 || undelivered > 0) fail($sformatf("%s: traffic did not finish (%0d unpopped, %0d undelivered)",
                                                        what, qm_live, undelivered));
  endtask

  // Fills the rings of channels that the PHY does not read with two long
  // frames each, so that the channels stop in the middle of a codeword of
  // profile 0 and the queues of their other profiles stay cached. No other
  // traffic may run, since RING_WORDS tells when the rings are full.
  task automatic stall_channels(logic [7:0] chans, int flow);
    logic [31:0] start_count;
    logic [31:0] first_count;
    logic [31:0] next_count;
    longint      t;
    csr_read(A_RING_WORDS, start_count);
    for (int c = 0; c < CHANNELS; c++) begin
      int q;
      if (!chans[c]) continue;
      phy_skip[c] = 1'b1;
      q = queue_of(asf_of(c, flow), 0);
      gen_len_list[q].push_back(2047);
      gen_len_list[q].push_back(2047);
      supply(q, 2);
    end
    t = cycle;
    first_count = start_count;
    forever begin
      wait_cycles(200);
      csr_read(A_RING_WORDS, next_count);
      if (next_count == first_count && next_count - start_count >= $countones(chans) * CW_WORDS) break;
      first_count = next_count;
      if (cycle > t + 4000) begin
        fail($sformatf("channels 0x%02h did not fill their rings (%0d words written)", chans, next_count - start_count));
        break;
      end
    end
  endtask

  task automatic stall_channel(int chan, int flow);
    stall_channels(8'(1 << chan), flow);
  endtask

  function automatic int popped_frames(int q);
    int n;
    n = 0;
    foreach (frames[i]) if (frames[i].queue == 10'(q) && frames[i].popped) n++;
    return n;
  endfunction

  task automatic supply_sized(int q, int len_lo, int len_hi, int n);
    gen_len_lo[q] = len_lo;
    gen_len_hi[q] = len_hi;
    supply(q, n);
  endtask

  task automatic traffic(int chan_lo, int chan_hi, int flows, int len_lo, int len_hi, int n);
    for (int c = chan_lo; c <= chan_hi; c++) begin
      for (int f = 0; f < flows; f++) begin
        for (int ll = 0; ll < 2; ll++) begin
          int q;
          q = queue_of(asf_of(c, f), ll);
          gen_len_lo[q] = len_lo;
          gen_len_hi[q] = len_hi;
          supply(q, n);
        end
      end
    end
  endtask

  // ---------------------------------------------------------------
  // workload: every queue backlogged with 64-byte frames
  // ---------------------------------------------------------------
  task automatic t_workload();
    logic [31:0] r1;
    logic [31:0] r2;
    logic [31:0] loop_max;
    longint      c1;
    longint      c2;
    longint      p1;
    longint      p2;
    realtime     t1;
    realtime     t2;
    real         gbps;
    longint      diff;
    int          window_start[CHANNELS*8];
    logic [63:0] flows_bound;
    power_on();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int f = 0; f < 8; f++) bind_asf(asf_of(c, f), f % PROFILES);
    end
    pb_lat_lo = 8;
    pb_lat_hi = 40;
    gen_eo_lo = 7;
    gen_eo_hi = 41;
    for (int q = 0; q < QUEUES; q++) supply(q, 1000);
    enable_block();
    wait_cycles(5000);

    // Steady-state window, also the power window
    c1 = cycle;
    t1 = $realtime;
    p1 = phy_words;
    foreach (window_start[k]) window_start[k] = parser.starts[k].size();
    csr_read(A_RING_WORDS, r1);
    wait_cycles(8000);
    c2 = cycle;
    t2 = $realtime;
    p2 = phy_words;
    csr_read(A_RING_WORDS, r2);

    // Flow picks of every channel and profile, every queue eligible
    for (int c = 0; c < CHANNELS; c++) begin
      for (int p = 0; p < PROFILES; p++) begin
        flows_bound = 0;
        for (int f = 0; f < 64; f++) flows_bound[f] = (bind_shadow[asf_of(c, f)] == p);
        check_flow_picks(c, p, flows_bound, flows_bound, int'(shadow[A_LL_WEIGHT]), window_start[c*8 + p], 1000);
      end
    end

    gbps = real'(r2 - r1) * 64.0 * 0.9 / real'(c2 - c1);
    $display("window of %0d cycles: RING_WORDS rose by %0d, the PHY read %0d words, ring occupancy %0d then %0d words",
             c2 - c1, r2 - r1, p2 - p1, longint'(r1) - p1, longint'(r2) - p2);
    diff = longint'(r2 - r1) - (p2 - p1);
    if (diff < -64 || diff > CHANNELS * RING_WORDS + 64) begin
      fail($sformatf("RING_WORDS rose by %0d in the window, the PHY read %0d words", r2 - r1, p2 - p1));
    end

    // Isolated reads of rings in the middle of a codeword
    for (int q = 0; q < QUEUES; q++) qm_supply[q] = 0;
    phy_mode = PHY_OFF;
    wait_cycles(12);
    probe_on = 1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (!parser.mid_codeword(c)) continue;
      phy_oneshot = c;
      wait_cycles(14);
    end
    probe_on = 0;

    drain(40000);
    final_checks();

    // Every ASF has carried frames, and none is left in flight
    for (int a = 0; a < ASFS; a++) csr_write_ok(A_BIND + 10'(a), 32'(bind_shadow[a]));

    csr_read(A_LOOP_MAX, loop_max);
    $display("FIGURE packer_gbps %.2f", gbps);
    $display("FIGURE decision_loop_cycles %0d", loop_max);
    $display("FIGURE phy_read_cycles %0d", phy_lat_max);
    $display("FIGURE window_from_ns %0d", longint'(t1));
    $display("FIGURE window_to_ns %0d", longint'(t2));
  endtask

  // ---------------------------------------------------------------
  // core_reset: a core reset in mid-traffic
  // ---------------------------------------------------------------
  task automatic t_core_reset();
    logic [31:0] data;
    logic [63:0] word;
    bit          err;
    longint      release_cycle;
    longint      t;
    int          held;
    int          checked[$];
    int          nonzero;
    power_on();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int f = 1; f < 4; f++) bind_asf(asf_of(c, (16 * f + 5 * c) % 64), 1 + f % (PROFILES - 1));
    end

    // The sweep leaves a nonzero previous delay in every backlogged queue's word
    csr_write_ok(A_PI_TARGET, 32'hFFFF);
    csr_write_ok(A_SWEEP_GAP, 32'h1);
    gen_enq_back  = 50;
    gen_short_pct = 3;
    pb_lat_lo   = 10;
    pb_lat_hi   = 25;
    pb_idle_pct = 10;
    pb_margin   = 84;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int f = 0; f < 4; f++) begin
        for (int ll = 0; ll < 2; ll++) begin
          int q;
          q = queue_of(asf_of(c, (16 * f + 5 * c) % 64), ll);
          gen_len_lo[q] = 40;
          gen_len_hi[q] = 1000;
          supply(q, 1000);
        end
      end
    end
    enable_block();
    wait_cycles(3000);
    nonzero = 0;
    for (int c = 0; c < 2; c++) begin
      for (int f = 0; f < 4; f++) begin
        int q;
        q = queue_of(asf_of(c, (16 * f + 5 * c) % 64), 0);
        checked.push_back(q);
        checked.push_back(q + 1);
        read_qstate(q, word);
        if (word != 0) nonzero++;
      end
    end
    if (nonzero == 0) $display("note: no queue-state word was nonzero before the reset");
    t = cycle;
    while (!(pb_out_words >= 4 && pb_out_words <= 24) && cycle < t + 2000) @(posedge core_clk);

    fork
      core_reset_pulse(50);
      begin
        wait_cycles(6);
        csr_access(0, A_ID, 32'h0, data, err);
        if (!err || data != 0) fail($sformatf("read during core reset: error %0d data 0x%08h", err, data));
      end
      begin
        // A descriptor that waits on the link through the reset
        wait_cycles(8);
        held = queue_of(asf_of(5, 50), 1);
        supply(held, 1);
      end
    join
    release_cycle = reset_release_cycle;
    $display("core reset from cycle %0d to %0d, %0d payload words owed", reset_assert_cycle, release_cycle, pb_out_words);
    csr_access(1, A_LL_WEIGHT, 32'h3, data, err);
    if (!err) fail("write in the first cycle after the core reset not refused");
    clear_pass_poll(release_cycle);
    if (!qm_hold) fail("bench: no descriptor waited on the link through the reset");

    // Reset values after the clear pass
    for (int a = 0; a <= 'h1A; a++) begin
      if (!reg_mapped(10'(a)) || a == A_STATUS || a == A_STRAY) continue;
      csr_expect(10'(a), reg_reset(10'(a)), "after core reset");
    end
    csr_expect(A_STATUS, 32'h1, "after core reset");
    for (int c = 0; c < CHANNELS; c++) begin
      for (int f = 1; f < 4; f++) csr_expect(A_BIND + 10'(asf_of(c, (16 * f + 5 * c) % 64)), 32'h0, "BIND after core reset");
    end
    foreach (checked[i]) begin
      read_qstate(checked[i], word);
      if (word != 0) fail($sformatf("queue-state word %0d is 0x%016h after the clear pass", checked[i], word));
    end

    // Traffic waits for software
    wait_cycles(400);
    if (pbq_addr.size() > 0) fail("bench: payload returns still owed 400 cycles after the reset");
    $display("stray payload words returned after the reset: %0d", sb_stray);
    csr_expect(A_STRAY, 32'(sb_stray), "STRAY_RETURNS after the reset");
    for (int c = 0; c < CHANNELS; c++) begin
      for (int f = 1; f < 4; f++) bind_asf(asf_of(c, (16 * f + 5 * c) % 64), 1 + f % (PROFILES - 1));
    end
    bind_asf(asf_of(5, 50), PROFILES - 1);
    enable_block();
    wait_cycles(2500);

    // Core resets low over four rising edges in short-frame traffic, so
    // that picks and decisions are in flight as each one acts
    gen_short_pct = 0;
    traffic(0, CHANNELS - 1, 8, 5, 24, 400);
    for (int q = 0; q < QUEUES; q++) begin
      gen_len_lo[q] = 5;
      gen_len_hi[q] = 24;
    end
    for (int i = 0; i < 16; i++) begin
      wait_cycles(rnd_range(0, 16));
      core_reset_pulse(4);
      clear_pass_poll(reset_release_cycle);
      enable_block();
    end
    wait_cycles(500);
    drain(20000);
    final_checks();
  endtask

  // ---------------------------------------------------------------
  // cfg_reset: register-port resets in every handshake phase
  // ---------------------------------------------------------------
  localparam int CFG_RESET_WITH_REQUEST = 0;
  localparam int CFG_RESET_BEFORE_ACK   = 1;
  localparam int CFG_RESET_AT_ACK       = 2;

  task automatic cfg_interrupt(bit write, logic [9:0] addr, logic [31:0] wdata, int phase);
    int n;
    @(negedge cfg_clk);
    csr_addr  = addr;
    csr_write = write;
    csr_wdata = wdata;
    csr_req   = 1'b1;
    n = 0;
    case (phase)
      CFG_RESET_WITH_REQUEST: ;
      CFG_RESET_BEFORE_ACK: begin
        @(posedge cfg_clk);
        #0.7;
      end
      default: begin
        do begin
          @(posedge cfg_clk);
          n++;
        end while (!csr_ack && n < 400);
        #0.7;
      end
    endcase
    cfg_rst_n = 1'b0;
    cfg_reset_guard = 1000;
    @(negedge cfg_clk);
    csr_req = 1'b0;
    repeat (4) @(posedge cfg_clk);
    if (csr_ack) fail("csr_ack still high during the cfg reset");
    #0.6;
    cfg_rst_n = 1'b1;
    cfg_reset_guard = 0;
  endtask

  // A cfg reset in the cycle that a BIND access is raised leaves the
  // request up on the core side for fewer cycles than the access takes.
  // The next access must still get its own answer.
  task automatic cfg_reset_during_bind(int asf);
    logic [31:0] data;
    logic [31:0] binding;
    binding = 32'(bind_shadow[asf]);
    cfg_interrupt(0, A_BIND + 10'(asf), 32'h0, CFG_RESET_WITH_REQUEST);
    csr_expect(A_ID, BLOCK_ID, "first access after a cfg reset that met a BIND read");
    csr_expect(A_BIND + 10'(asf), binding, "BIND after a cfg reset that met its read");
    cfg_interrupt(1, A_BIND + 10'(asf), binding ^ 32'h1, CFG_RESET_WITH_REQUEST);
    csr_expect(A_LL_WEIGHT, shadow[A_LL_WEIGHT], "first access after a cfg reset that met a BIND write");
    csr_read(A_BIND + 10'(asf), data);
    if (data != binding && data != (binding ^ 32'h1)) fail($sformatf("BIND of ASF %0d is %0d after an interrupted write", asf, data));
    bind_shadow[asf] = int'(data);
  endtask

  task automatic t_cfg_reset();
    logic [31:0] data;
    power_on();
    csr_write_ok(A_LL_WEIGHT, 32'h5);
    csr_write_ok(A_STEP_THRESH, 32'h0300);
    csr_write_ok(A_PI_TARGET, 32'h1800);
    csr_write_ok(A_COUPLING, 32'h18);
    csr_write_ok(A_SWEEP_GAP, 32'h40);
    csr_write_ok(A_PI_GAIN, 32'h0403);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int f = 0; f < 4; f++) bind_asf(asf_of(c, f), (f + c) % PROFILES);
    end
    gen_short_pct = 5;
    pb_lat_lo   = 2;
    pb_lat_hi   = 100;
    pb_idle_pct = 20;
    qm_gap_pct  = 30;
    traffic(0, 7, 4, 20, 600, 1000);
    enable_block();
    wait_cycles(1500);

    // Write held before its acknowledge
    cfg_interrupt(1, A_PI_TARGET, 32'h1234, CFG_RESET_BEFORE_ACK);
    csr_expect(A_ID, BLOCK_ID, "first access after a cfg reset");
    csr_read(A_PI_TARGET, data);
    if (data != 32'h1800 && data != 32'h1234) fail($sformatf("PI_TARGET 0x%08h after an interrupted write", data));
    shadow[A_PI_TARGET] = data;
    check_config("after cfg reset during a write");
    wait_cycles(800);

    // Read held with its acknowledge high
    cfg_interrupt(0, A_STEP_THRESH, 32'h0, CFG_RESET_AT_ACK);
    csr_write_ok(A_LL_WEIGHT, 32'h6);
    csr_expect(A_LL_WEIGHT, 32'h6, "write after a cfg reset");
    check_config("after cfg reset during a read");
    wait_cycles(800);

    // Write held with its acknowledge high
    cfg_interrupt(1, A_STEP_THRESH, 32'h0301, CFG_RESET_AT_ACK);
    csr_expect(A_STEP_THRESH, 32'h0301, "write acknowledged before a cfg reset");
    shadow[A_STEP_THRESH] = 32'h0301;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int f = 0; f < 4; f++) csr_expect(A_BIND + 10'(asf_of(c, f)), 32'((f + c) % PROFILES), "BIND after cfg reset");
    end
    check_config("after cfg reset");

    // Reset in the cycle that a BIND access is raised
    for (int k = 0; k < 4; k++) cfg_reset_during_bind(asf_of(2 * k, 50 + k));
    check_config("after cfg resets that met BIND accesses");
    wait_cycles(1500);
    drain(40000);
    final_checks();
  endtask

  // ---------------------------------------------------------------
  // registers: reset values, access types, refusals
  // ---------------------------------------------------------------
  task automatic t_registers();
    logic [31:0] data;
    logic [63:0] word;
    bit          err;
    int          unmapped[$];
    logic [9:0]  rw[$];
    bit          neighbour[logic [9:0]];
    power_on();

    // Reset values
    for (int a = 0; a <= 'h1A; a++) begin
      if (!reg_mapped(10'(a)) || a == A_STATUS) continue;
      csr_expect(10'(a), reg_reset(10'(a)), "reset value");
    end
    csr_expect(A_STATUS, 32'h1, "STATUS after the clear pass");
    for (int k = 0; k < 9; k++) csr_expect(A_BIND + 10'(1 << k), 32'h0, "BIND reset value");
    csr_expect(A_BIND + 10'h1FF, 32'h0, "BIND reset value");

    // Unmapped addresses
    unmapped = '{'h00B, 'h00C, 'h00D, 'h00E, 'h00F, 'h016, 'h017, 'h01B, 'h01C, 'h01F,
                 'h020, 'h03F, 'h040, 'h080, 'h0FF, 'h100, 'h155, 'h1AA, 'h1FF};
    foreach (unmapped[i]) begin
      csr_access(0, 10'(unmapped[i]), 32'h0, data, err);
      if (!err || data != 0) fail($sformatf("read of unmapped 0x%03h: error %0d data 0x%08h", unmapped[i], err, data));
      csr_access(1, 10'(unmapped[i]), 32'hFFFF_FFFF, data, err);
      if (!err) fail($sformatf("write to unmapped 0x%03h not refused", unmapped[i]));
    end

    // Read-write registers keep only their fields
    rw = '{A_STEP_THRESH, A_PI_TARGET, A_PI_GAIN, A_COUPLING, A_LL_WEIGHT, A_SWEEP_GAP, A_QSTATE_SEL};
    foreach (rw[i]) begin
      csr_write_ok(rw[i], 32'hFFFF_FFFF);
      csr_expect(rw[i], reg_write_mask(rw[i]), "all-ones write");
      csr_write_ok(rw[i], 32'hA5A5_5A5A);
      csr_expect(rw[i], 32'hA5A5_5A5A & reg_write_mask(rw[i]), "pattern write");
    end
    foreach (rw[i]) csr_write_ok(rw[i], reg_reset(rw[i]));
    csr_write_ok(A_QSTATE_SEL, 32'h3FF);
    csr_expect(A_QSTATE_LO, 32'h0, "QSTATE_LO of a cleared word");
    csr_expect(A_QSTATE_HI, 32'h0, "QSTATE_HI of a cleared word");

    // Seed of the random source, zero refused
    csr_write_ok(A_LFSR, 32'hFFFF_FFFF);
    csr_expect(A_LFSR, 32'hFFFF_FFFF, "LFSR seed");
    csr_write_ok(A_LFSR, 32'h1357_9BDF);
    csr_expect(A_LFSR, 32'h1357_9BDF, "LFSR seed");
    csr_write_refused(A_LFSR, 32'h0, "LFSR zero seed");
    csr_expect(A_LFSR, 32'h1357_9BDF, "LFSR after a refused zero seed");
    lfsr_base = 32'h1357_9BDF;

    // Read-only registers ignore writes
    rw = '{A_ID, A_STATUS, A_RESERVED, A_MARKS, A_DROPS, A_STRAY, A_LINK_ERRORS, A_RING_WORDS,
           A_LOOP_MAX, A_QSTATE_LO, A_QSTATE_HI};
    foreach (rw[i]) begin
      csr_access(1, rw[i], 32'hFFFF_FFFF, data, err);
      csr_expect(rw[i], (rw[i] == A_STATUS) ? 32'h1 : reg_reset(rw[i]), "read-only register after a write");
    end

    // CTRL is set only
    csr_write_ok(A_CTRL, 32'h0);
    csr_expect(A_CTRL, 32'h0, "CTRL after a write of zero");

    // BIND decode and refusal of values not below PROFILES
    // Each address and its complement hold opposite values, then the values swap
    for (int swap = 0; swap < 2; swap++) begin
      for (int k = 0; k < 9; k++) begin
        bind_asf(1 << k, (k + swap) % 2);
        bind_asf(~(1 << k) & 'h1FF, (k + swap + 1) % 2);
      end
      for (int k = 0; k < 9; k++) begin
        csr_expect(A_BIND + 10'(1 << k), 32'((k + swap) % 2), "BIND decode");
        csr_expect(A_BIND + 10'(~(1 << k) & 'h1FF), 32'((k + swap + 1) % 2), "BIND decode");
      end
      csr_expect(A_BIND, 32'h0, "BIND of ASF 0, never written");
    end
    bind_asf('h1A5, PROFILES - 1);
    for (int v = PROFILES; v < 8; v++) csr_write_refused(A_BIND + 10'h1A5, 32'(v), "BIND value not below PROFILES");
    csr_expect(A_BIND + 10'h1A5, 32'(PROFILES - 1), "BIND after refused values");

    // Enable, then CTRL stays set
    enable_block();
    csr_expect(A_STATUS, 32'h3, "STATUS when enabled");
    csr_write_ok(A_CTRL, 32'h0);
    shadow[A_CTRL] = 32'h1;
    csr_expect(A_CTRL, 32'h1, "CTRL after a write of zero while enabled");

    // Drops and payload returns with none outstanding, enough for both
    // counters to carry into bit 16. A step threshold of zero fires every
    // low-latency frame, and none of them is ECN-capable, so no payload is
    // ever requested and the returns stay stray.
    csr_write_ok(A_STEP_THRESH, 32'h0);
    mark_mode   = M_KNOWN;
    gen_cap_pct = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int f = 9; f < 13; f++) supply_sized(queue_of(asf_of(c, f), 1), 40, 64, 2060);
    end
    stray_words = 65600;
    while (stray_words > 0) @(posedge core_clk);
    wait_idle(150000, "drops");
    wait_cycles(4);
    csr_expect(A_STRAY, 32'(sb_stray), "STRAY_RETURNS after payload returns with none outstanding");
    if (sb_drops < 65536) fail($sformatf("bench: only %0d drops", sb_drops));
    csr_expect(A_DROPS, 32'(sb_drops), "DROPS after low-latency frames past the step threshold");
    csr_write_ok(A_STEP_THRESH, reg_reset(A_STEP_THRESH));
    mark_mode   = M_NONE;
    gen_cap_pct = 80;

    // Traffic with the bindings above
    gen_short_pct = 4;
    for (int q = 0; q < QUEUES; q++) begin
      gen_len_lo[q] = 1;
      gen_len_hi[q] = 300;
    end
    for (int k = 0; k < 9; k++) begin
      supply(queue_of(1 << k, k % 2), 6);
      supply(queue_of(~(1 << k) & 'h1FF, 1 - k % 2), 6);
    end
    supply(queue_of('h1A5, 1), 6);
    supply(queue_of('h1A5, 0), 6);
    wait_cycles(1500);
    read_qstate(queue_of('h0F0, 0), word);
    if (word != 0) fail($sformatf("queue-state word of an idle queue is 0x%016h", word));
    drain(30000);

    // Unmapped addresses one bit away from a register, with the counters nonzero
    for (int a = 0; a <= 'h1A; a++) begin
      if (!reg_mapped(10'(a))) continue;
      for (int b = 0; b < 9; b++) begin
        logic [9:0] n;
        n = 10'(a) ^ 10'(1 << b);
        if (!reg_mapped(n)) neighbour[n] = 1;
      end
    end
    foreach (neighbour[n]) begin
      csr_access(0, n, 32'h0, data, err);
      if (!err || data != 0) fail($sformatf("read of unmapped 0x%03h after traffic: error %0d data 0x%08h", n, err, data));
    end

    // Every ASF's binding is accepted with its queues empty
    for (int a = 0; a < ASFS; a++) bind_asf(a, (a % 3 == 1) ? 1 : 0);
    final_checks();

    // Core reset with DROPS and STRAY_RETURNS past bit 16
    if (sb_stray < 65536 || sb_drops < 65536) begin
      fail($sformatf("bench: STRAY_RETURNS %0d and DROPS %0d before the core reset", sb_stray, sb_drops));
    end
    core_reset_pulse(20);
    clear_pass_poll(reset_release_cycle);
    for (int a = 0; a <= 'h1A; a++) begin
      if (!reg_mapped(10'(a)) || a == A_STATUS) continue;
      csr_expect(10'(a), reg_reset(10'(a)), "after a core reset");
    end
    csr_expect(A_STATUS, 32'h1, "STATUS after a core reset");
    for (int k = 0; k < 9; k++) csr_expect(A_BIND + 10'(1 << k), 32'h0, "BIND after a core reset");
  endtask

  // ---------------------------------------------------------------
  // credit: descriptors the link must discard, BIND refusal
  // ---------------------------------------------------------------
  task automatic t_credit();
    int          b;
    int          b2;
    int          z;
    cwp_frame    f;
    int          id;
    logic [63:0] desc;
    power_on();
    b  = asf_of(6, 9);
    b2 = asf_of(6, 33);
    z  = queue_of(asf_of(1, 50), 0);
    bind_asf(b, 1);
    bind_asf(b2, 1);
    enable_block();
    stall_channel(6, 0);
    traffic(0, 5, 3, 40, 400, 1000);

    supply(queue_of(b, 0), 2);
    supply(queue_of(b2, 1), 1);
    wait_cycles(300);
    csr_write_refused(A_BIND + 10'(b), 32'h0, "BIND of an ASF whose classic queue holds descriptors");
    csr_write_refused(A_BIND + 10'(b2), 32'h0, "BIND of an ASF whose low-latency queue holds a descriptor");
    csr_expect(A_BIND + 10'(b), 32'h1, "BIND after refusal");
    csr_expect(A_BIND + 10'(b2), 32'h1, "BIND after refusal");

    // A third descriptor for a queue with two unpopped
    id = create_frame(queue_of(b, 0), 100);
    f = frames[id];
    f.forbidden = 1;
    inject(queue_of(b, 0), f.desc(), id);
    wait_cycles(100);
    sb_link_errors = 1;
    csr_expect(A_LINK_ERRORS, 32'h1, "LINK_ERRORS after a third descriptor");

    // Zero length, for an idle queue and for the full one
    desc = {3'h0, 1'b1, 7'd15, 16'h0, 11'd0, 26'h155_5555};
    inject(z, desc, -1);
    inject(queue_of(b, 0), desc, -1);
    wait_cycles(100);
    sb_link_errors = 3;
    csr_expect(A_LINK_ERRORS, 32'h3, "LINK_ERRORS after zero-length descriptors");

    for (int q = 0; q < QUEUES; q++) qm_supply[q] = 0;
    phy_skip[6] = 1'b0;
    wait_idle(15000, "credit");
    bind_asf(b, 0);
    bind_asf(b2, 0);
    supply(queue_of(b, 1), 4);
    supply(queue_of(b2, 0), 4);
    drain(30000);
    final_checks();
  endtask

  // ---------------------------------------------------------------
  // bank_conflict: descriptors streamed into one bank under decisions
  // ---------------------------------------------------------------
  task automatic t_bank_conflict();
    power_on();
    csr_write_ok(A_SWEEP_GAP, 32'h2);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int f = 1; f < 64; f += 4) bind_asf(asf_of(c, f), (f >> 2) % PROFILES);
    end
    gen_short_pct = 2;
    pb_lat_lo   = 1;
    pb_lat_hi   = 128;
    pb_idle_pct = 5;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int f = 1; f < 64; f += 4) begin
        int q;
        q = queue_of(asf_of(c, f), 1);
        gen_len_lo[q] = 1;
        gen_len_hi[q] = 260;
        supply(q, 1000);
      end
    end
    enable_block();
    wait_cycles(7000);
    drain(40000);
    final_checks();
  endtask

  // ---------------------------------------------------------------
  // sweep: shortest sweep interval, PI state against the model
  // ---------------------------------------------------------------
  task automatic t_sweep();
    pi_config_t  cfg;
    pi_state_t   traj[4][64];
    int          sweep_asf[4];
    int          delay[4];
    int          last_c[4];
    int          last_l[4];
    logic [63:0] word;
    logic [15:0] ts0;
    longint      t0;
    power_on();
    ts_div = 0;
    ts0 = ts_value;
    cfg.target   = 16'h0400;
    cfg.alpha    = 8'h13;
    cfg.beta     = 8'h40;
    cfg.coupling = 8'h20;
    csr_write_ok(A_SWEEP_GAP, 32'h0);
    csr_write_ok(A_PI_TARGET, 32'(cfg.target));
    csr_write_ok(A_PI_GAIN, {16'h0, cfg.beta, cfg.alpha});
    csr_write_ok(A_COUPLING, 32'(cfg.coupling));
    sweep_asf[0] = asf_of(0, 3);
    sweep_asf[1] = asf_of(0, 17);
    sweep_asf[2] = asf_of(0, 40);
    sweep_asf[3] = asf_of(0, 63);
    delay[0] = 'h0480;
    delay[1] = 'h0300;
    delay[2] = 'h2000;
    delay[3] = 'h03FF;
    foreach (sweep_asf[s]) begin
      bind_asf(sweep_asf[s], 1);
      traj[s][0] = '0;
      for (int k = 1; k < 64; k++) traj[s][k] = pi_update(traj[s][k-1], cfg, 1, ts0, ts0 - 16'(delay[s]));
      last_c[s] = 0;
      last_l[s] = 0;
    end
    for (int c = 1; c < CHANNELS; c++) begin
      for (int f = 0; f < 6; f++) bind_asf(asf_of(c, f), f % PROFILES);
    end
    mark_mode = M_KNOWN;
    enable_block();
    stall_channel(0, 0);
    traffic(1, 7, 8, 40, 300, 1000);
    foreach (sweep_asf[s]) begin
      int q;
      q = queue_of(sweep_asf[s], 0);
      gen_enq_list[q].push_back(int'(ts0 - 16'(delay[s])));
      gen_enq_list[q].push_back(int'(ts0 - 16'(delay[s])));
      q_p_known[q] = 0;
      supply(q, 2);
    end
    wait_cycles(300);

    // One ASF every 64 cycles from ASF 0. ASF 40 is due about 2,560 cycles
    // after the write and ASF 63 about 4,030 cycles after it.
    csr_write_ok(A_SWEEP_GAP, 32'h40);
    t0 = cycle;
    wait_cycles(1500);
    read_qstate(queue_of(sweep_asf[2], 0), word);
    if (word != 0) fail($sformatf("ASF %0d updated %0d cycles after SWEEP_GAP was set to 64", sweep_asf[2], cycle - t0));
    while (cycle < t0 + 3300) @(posedge core_clk);
    read_qstate(queue_of(sweep_asf[2], 0), word);
    if (word != classic_word(traj[2][1])) begin
      fail($sformatf("ASF %0d word 0x%016h %0d cycles after SWEEP_GAP was set to 64, expected one update 0x%016h",
                     sweep_asf[2], word, cycle - t0, classic_word(traj[2][1])));
    end
    read_qstate(queue_of(sweep_asf[3], 0), word);
    if (word != 0) fail($sformatf("ASF %0d updated %0d cycles after SWEEP_GAP was set to 64", sweep_asf[3], cycle - t0));

    csr_write_ok(A_SWEEP_GAP, 32'h1);
    for (int round = 0; round < 5; round++) begin
      wait_cycles(1500);
      foreach (sweep_asf[s]) begin
        int k;
        read_qstate(queue_of(sweep_asf[s], 0), word);
        k = last_c[s];
        while (k < 64 && classic_word(traj[s][k]) != word) k++;
        if (k == 64) fail($sformatf("ASF %0d classic word 0x%016h is not on the model's path from state %0d",
                                    sweep_asf[s], word, last_c[s]));
        else last_c[s] = k;
        read_qstate(queue_of(sweep_asf[s], 1), word);
        k = last_l[s];
        while (k < 64 && ll_word(traj[s][k]) != word) k++;
        if (k == 64) fail($sformatf("ASF %0d low-latency word 0x%016h is not on the model's path from state %0d",
                                    sweep_asf[s], word, last_l[s]));
        else last_l[s] = k;
      end
      // Traffic queues: the word's own relations
      for (int j = 0; j < 3; j++) begin
        int a;
        a = asf_of(rnd_range(1, 7), rnd_range(0, 15));
        read_qstate(queue_of(a, 0), word);
        if (word[63:48] != 0 || word[15:0] != 16'((longint'(word[31:16]) * longint'(word[31:16])) >> 16)) begin
          fail($sformatf("ASF %0d classic word 0x%016h breaks p_classic = p_base^2 >> 16", a, word));
        end
        read_qstate(queue_of(a, 1), word);
        if (word[63:16] != 0) fail($sformatf("ASF %0d low-latency word 0x%016h has bits above 15:0", a, word));
      end
    end
    foreach (sweep_asf[s]) begin
      $display("ASF %0d: PI state after %0d updates", sweep_asf[s], last_c[s]);
      if (last_c[s] < 1) fail($sformatf("ASF %0d was never updated by the sweep", sweep_asf[s]));
    end
    csr_write_ok(A_SWEEP_GAP, 32'h0);
    wait_cycles(100);
    phy_skip[0] = 1'b0;
    drain(40000);
    sweep_head_slot(ts0);
    final_checks();
  endtask

  // Runs the sweep until the previous delay of every head's classic word
  // is its head's sojourn, base + 8 * index. Until then a word may only
  // hold its earlier value.
  task automatic expect_head_delays(input int heads[$], input int earlier[$], input int base, input string what);
    longint t;
    int     wrong;
    csr_write_ok(A_SWEEP_GAP, 32'h1);
    t = cycle;
    wait_cycles(3000);
    do begin
      wait_cycles(1000);
      wrong = 0;
      foreach (heads[i]) begin
        logic [31:0] high;
        csr_write_ok(A_QSTATE_SEL, 32'(heads[i]));
        csr_read(A_QSTATE_HI, high);
        if (high[15:0] == 16'(base + 8 * i)) continue;
        wrong++;
        if (high[15:0] != 16'(earlier[i]) || cycle > t + 20000) begin
          fail($sformatf("%s: queue %0d previous delay 0x%04h, expected the head's sojourn 0x%04h",
                         what, heads[i], high[15:0], base + 8 * i));
        end
      end
      if (verbose) $display("%s: %0d of %0d words not yet updated at cycle %0d", what, wrong, heads.size(), cycle);
    end while (wrong > 0 && cycle <= t + 20000);
    csr_write_ok(A_SWEEP_GAP, 32'h0);
  endtask

  // The sweep's delay comes from the head descriptor. The classic queues
  // of every sixteenth ASF are left with the head in slot 1 and a later
  // descriptor of another sojourn in slot 0.
  task automatic sweep_head_slot(logic [15:0] ts0);
    int heads[$];
    int earlier[$];
    int busy[$];
    int busy_flows[4];
    for (int c = 0; c < CHANNELS; c++) begin
      for (int g = 0; g < 4; g++) begin
        int a;
        int q;
        a = asf_of(c, 16 * g);
        q = queue_of(a, 0);
        heads.push_back(q);
        bind_asf(a, 1);
        // The head slot alternates with each pick
        if (popped_frames(q) % 2 == 0) supply_sized(q, 64, 64, 1);
      end
    end
    drain(20000);
    stall_channels(8'hFF, 8);
    foreach (heads[i]) begin
      int q;
      q = heads[i];
      if (popped_frames(q) % 2 != 1) fail($sformatf("bench: queue %0d head slot not moved to 1", q));
      gen_enq_list[q].push_back(int'(ts0) - 'h100 - 8 * i);
      gen_enq_list[q].push_back(int'(ts0) - 'h300 - 8 * i);
      q_p_known[q] = 0;
      supply_sized(q, 64, 64, 2);
    end
    wait_cycles(300);
    // Every head's queue has so far had a delay of zero
    foreach (heads[i]) earlier.push_back(0);
    expect_head_delays(heads, earlier, 'h100, "sweep head slot");

    // Head reads that wait for their bank. Every head lies in descriptor
    // bank 0. Channels 4 to 7 are released, and short frames of other bank 0
    // queues there keep the bank busy with decision reads and descriptor
    // writes while the heads of channels 0 to 3 stay put. ts_time moves on
    // by 0x400, so that each of these heads' sojourns grows by as much.
    ts_value  += 16'h400;
    phy_skip   = 8'h0F;
    pb_lat_lo  = 1;
    pb_lat_hi  = 4;
    busy_flows = '{4, 12, 20, 24};
    for (int c = 4; c < CHANNELS; c++) begin
      foreach (busy_flows[k]) begin
        int q;
        q = queue_of(asf_of(c, busy_flows[k]), 0);
        busy.push_back(q);
        supply_sized(q, 5, 16, 2000);
      end
    end
    heads = heads[0:15];
    earlier.delete();
    foreach (heads[i]) earlier.push_back('h100 + 8 * i);
    wait_cycles(2500);
    expect_head_delays(heads, earlier, 'h500, "sweep head read under bank contention");
    foreach (busy[i]) qm_supply[busy[i]] = 0;
    wait_cycles(100);
    drain(40000);
  endtask

  // ---------------------------------------------------------------
  // split: long frames on two profiles of one channel
  // ---------------------------------------------------------------
  // A BIND write while a frame of the ASF is picked and not popped. The
  // frame splits at the end of a profile-0 codeword of channel 1, and a
  // second frame of its queue would otherwise be picked into profile 1,
  // whose codeword goes out first, and popped ahead of it.
  task automatic rebind_in_flight(bit drop_second);
    int          asf;
    int          other;
    int          q;
    int          first;
    bit          requested;
    bit          err;
    logic [31:0] data;
    longint      t;
    asf   = asf_of(1, 41);
    other = asf_of(1, 42);
    q     = queue_of(asf, drop_second);
    bind_asf(asf, 0);
    bind_asf(other, 1);
    phy_mode  = PHY_RR;
    pb_lat_lo = 100;
    pb_lat_hi = 100;
    if (drop_second) begin
      csr_write_ok(A_STEP_THRESH, 32'h0);
      mark_mode = M_KNOWN;
    end

    gen_len_list[q].push_back(2047);
    gen_cap_list[q].push_back(1);
    supply(q, 1);
    first = frames.size() - 1;
    t = cycle;
    requested = 0;
    while (!requested && cycle < t + 3000) begin
      @(posedge core_clk);
      foreach (pbq_addr[k]) if (pb_owner.exists(pbq_addr[k]) && pb_owner[pbq_addr[k]] == first) requested = 1;
    end
    if (!requested) fail("rebind: no payload request for the first frame");

    csr_access(1, A_BIND + 10'(asf), 32'h1, data, err);
    if (!err) begin
      fail($sformatf("rebind: BIND write of ASF %0d accepted while frame %0d was picked and not popped", asf, first));
      bind_shadow[asf] = 1;
    end
    gen_len_list[queue_of(other, 0)].push_back(1000);
    supply(queue_of(other, 0), 1);
    gen_len_list[q].push_back(100);
    gen_cap_list[q].push_back(!drop_second);
    supply(q, 1);
    wait_idle(20000, "rebind");

    // Nothing of the ASF is left in flight
    bind_asf(asf, 1);
    bind_asf(asf, 0);
    if (drop_second) begin
      csr_write_ok(A_STEP_THRESH, reg_reset(A_STEP_THRESH));
      mark_mode = M_NONE;
    end
    pb_lat_lo = 4;
    pb_lat_hi = 40;
  endtask

  task automatic t_split();
    int a;
    int b;
    int s4;
    int s5c;
    int s5l;
    int fit;
    power_on();
    a   = asf_of(2, 5);
    b   = asf_of(2, 40);
    s4  = asf_of(4, 9);
    s5c = asf_of(5, 1);
    s5l = asf_of(5, 2);
    fit = asf_of(6, 12);
    bind_asf(a, 1);
    bind_asf(b, 0);
    bind_asf(s4, 1);
    bind_asf(s5c, 0);
    bind_asf(s5l, 1);
    bind_asf(fit, 0);
    phy_mode = PHY_LIST;
    phy_list = '{2, 4, 2, 5, 2, 6};
    for (int q = 0; q < QUEUES; q++) begin
      gen_len_lo[q] = 700;
      gen_len_hi[q] = 2047;
    end
    enable_block();

    // Low-latency backlog on profile 1, classic on profile 0
    supply(queue_of(a, 1), 3);
    supply(queue_of(b, 0), 3);
    // Frames that end at or next to a codeword boundary
    gen_len_list[queue_of(fit, 0)] = '{1772, 1, 2, 3, 4, 1771, 1773, 8, 1768, 5};
    supply(queue_of(fit, 0), 10);
    wait_idle(16000, "split first phase");

    // Low-latency backlog moves to profile 0
    supply(queue_of(b, 1), 3);
    supply(queue_of(a, 0), 3);
    // A split low-latency frame among classic backlog
    supply(queue_of(s5c, 0), 3);
    gen_len_list[queue_of(s5l, 1)] = '{2047};
    supply(queue_of(s5l, 1), 1);
    wait_idle(16000, "split second phase");

    // Both profiles with both classes
    supply(queue_of(a, 0), 1);
    supply(queue_of(a, 1), 1);
    supply(queue_of(b, 0), 1);
    supply(queue_of(b, 1), 1);
    wait_idle(16000, "split third phase");

    // Rebinding an ASF whose frame is split, with its next frame sent and dropped
    rebind_in_flight(0);
    rebind_in_flight(1);

    // One split frame, then no more traffic
    gen_len_list[queue_of(s4, 0)] = '{2000};
    supply(queue_of(s4, 0), 1);
    drain(20000);
    final_checks();
  endtask

  // ---------------------------------------------------------------
  // one_ring: one channel read every other cycle, back-to-back reads
  // ---------------------------------------------------------------
  task automatic t_one_ring();
    power_on();
    for (int f = 0; f < 4; f++) bind_asf(asf_of(3, f), f % PROFILES);
    phy_mode = PHY_LIST;
    phy_list = '{3, 0, 3, 1, 3, 2, 3, 4, 3, 5, 3, 6, 3, 7};
    phy_b2b_pct = 4;
    gen_short_pct = 3;
    pb_lat_lo = 1;
    pb_lat_hi = 20;
    traffic(3, 3, 4, 1, 700, 1000);
    loop_single = 1;
    enable_block();
    wait_cycles(6000);
    if (phy_b2b_count == 0) fail("bench: no back-to-back read was made");
    drain(30000);
    final_checks();
  endtask

  // ---------------------------------------------------------------
  // marking and drop_order: probabilities from the sweep, then frames
  // decided one queue at a time against the model's random values
  // ---------------------------------------------------------------
  task automatic setup_probabilities(output int a1, output int a2, output int bq);
    pi_config_t  cfg;
    pi_state_t   s1;
    pi_state_t   s2;
    logic [63:0] word;
    logic [31:0] data;
    longint      t;
    logic [15:0] ts0;
    int          decided;
    ts_div = 0;
    ts0 = ts_value;
    cfg.target   = 16'h1000;
    cfg.alpha    = 8'h00;
    cfg.beta     = 8'hB5;
    cfg.coupling = 8'h10;
    a1 = asf_of(0, 10);
    a2 = asf_of(0, 20);
    bq = asf_of(3, 7);
    csr_write_ok(A_SWEEP_GAP, 32'h0);
    csr_write_ok(A_PI_TARGET, 32'(cfg.target));
    csr_write_ok(A_PI_GAIN, {16'h0, cfg.beta, cfg.alpha});
    csr_write_ok(A_COUPLING, 32'(cfg.coupling));
    csr_write_ok(A_STEP_THRESH, 32'h0100);
    bind_asf(a1, 1);
    bind_asf(a2, 1);
    bind_asf(bq, 1);
    enable_block();
    stall_channel(0, 0);

    // Classic queues held with a fixed sojourn while the sweep runs
    mark_mode = M_KNOWN;
    q_p_known[queue_of(a1, 0)] = 0;
    q_p_known[queue_of(a2, 0)] = 0;
    for (int i = 0; i < 2; i++) begin
      gen_enq_list[queue_of(a1, 0)].push_back(int'(ts0 - 16'h1000));
      gen_enq_list[queue_of(a2, 0)].push_back(int'(ts0 - 16'h2000));
    end
    gen_cap_list[queue_of(a1, 0)] = '{1, 1};
    gen_cap_list[queue_of(a2, 0)] = '{1, 1};
    supply(queue_of(a1, 0), 2);
    supply(queue_of(a2, 0), 2);
    wait_cycles(300);
    s1 = pi_update('0, cfg, 1, ts0, ts0 - 16'h1000);
    s2 = pi_update('0, cfg, 1, ts0, ts0 - 16'h2000);
    csr_write_ok(A_SWEEP_GAP, 32'h1);
    t = cycle;
    forever begin
      logic [63:0] w1;
      logic [63:0] w2;
      wait_cycles(500);
      read_qstate(queue_of(a1, 0), w1);
      read_qstate(queue_of(a2, 0), w2);
      if (w1 == classic_word(s1) && w2 == classic_word(s2)) break;
      if (cycle > t + 25000) begin
        fail($sformatf("sweep did not reach the model's state: 0x%016h 0x%016h, expected 0x%016h 0x%016h",
                       w1, w2, classic_word(s1), classic_word(s2)));
        break;
      end
    end
    csr_write_ok(A_SWEEP_GAP, 32'h0);
    wait_cycles(100);
    read_qstate(queue_of(a1, 0), word);
    if (word != classic_word(s1)) fail($sformatf("ASF %0d classic word 0x%016h, model 0x%016h", a1, word, classic_word(s1)));
    read_qstate(queue_of(a1, 1), word);
    if (word != ll_word(s1)) fail($sformatf("ASF %0d low-latency word 0x%016h, model 0x%016h", a1, word, ll_word(s1)));
    read_qstate(queue_of(a2, 0), word);
    if (word != classic_word(s2)) fail($sformatf("ASF %0d classic word 0x%016h, model 0x%016h", a2, word, classic_word(s2)));
    read_qstate(queue_of(a2, 1), word);
    if (word != ll_word(s2)) fail($sformatf("ASF %0d low-latency word 0x%016h, model 0x%016h", a2, word, ll_word(s2)));
    read_qstate(queue_of(bq, 0), word);
    if (word != 0) fail($sformatf("ASF %0d with no backlog: classic word 0x%016h", bq, word));
    $display("p_classic 0x%04h and 0x%04h, p_coupled 0x%04h and 0x%04h",
             s1.p_classic, s2.p_classic, s1.p_coupled, s2.p_coupled);
    q_p[queue_of(a1, 0)] = s1.p_classic;
    q_p[queue_of(a1, 1)] = s1.p_coupled;
    q_p[queue_of(a2, 0)] = s2.p_classic;
    q_p[queue_of(a2, 1)] = s2.p_coupled;

    // Decisions so far are those of the long frames
    csr_read(A_LFSR, data);
    decided = -1;
    for (int n = 0; n <= 4; n++) if (data == lfsr_advance(LFSR_RESET, n)) decided = n;
    if (decided < 1 || decided > 2) fail($sformatf("LFSR 0x%08h is not one or two decisions from its reset value", data));
    if (decided < 0) decided = 0;

    // Seed, then release the four held frames
    csr_write_ok(A_LFSR, 32'h0BAD_F00D);
    csr_write_refused(A_LFSR, 32'h0, "LFSR zero seed");
    csr_expect(A_LFSR, 32'h0BAD_F00D, "LFSR after a refused zero seed");
    lfsr_base    = 32'h0BAD_F00D;
    // Frames decided before the seed and popped after it
    sb_decisions = sb_decisions - decided;
    phy_mode = PHY_LIST;
    phy_list = '{0, 3};
    phy_skip[0] = 1'b0;
    wait_idle(20000, "held frames");
    csr_expect(A_LFSR, lfsr_advance(32'h0BAD_F00D, sb_decisions), "LFSR after the held frames");
    if (sb_decisions != 4) fail($sformatf("bench: %0d decisions after the seed", sb_decisions));
    exact_lfsr = lfsr_advance(32'h0BAD_F00D, sb_decisions);
    for (int ll = 0; ll < 2; ll++) begin
      q_p_known[queue_of(a1, ll)] = 1;
      q_p_known[queue_of(a2, ll)] = 1;
    end
    mark_mode = M_EXACT;
  endtask

  // One queue at a time, so that pops come in decision order
  task automatic decide(int q, int n, string what);
    supply(q, n);
    wait_idle(20000, what);
  endtask

  task automatic t_marking();
    int          a1;
    int          a2;
    int          bq;
    int          thresh;
    // Timestamps here and in drop_order are complements, so every ts_time bit is seen at both levels
    ts_value = 16'h6A5C;
    power_on();
    setup_probabilities(a1, a2, bq);
    thresh = 16'h0100;
    loop_single = 1;
    gen_cap_pct = 70;
    pb_lat_lo = 1;
    pb_lat_hi = 8;
    for (int q = 0; q < QUEUES; q++) begin
      gen_len_lo[q] = 20;
      gen_len_hi[q] = 90;
    end
    gen_len_list[queue_of(a1, 0)] = '{15, 16, 20, 24, 26, 1, 3};
    decide(queue_of(a1, 0), 24, "classic queue, p_classic about one half");
    for (int i = 0; i < 15; i++) begin
      gen_enq_list[queue_of(a1, 1)].push_back(int'(ts_value) - thresh + (i % 3) - 1);
    end
    decide(queue_of(a1, 1), 15, "low-latency queue, p_coupled and step");
    for (int i = 0; i < 15; i++) begin
      case (i % 5)
        0: gen_enq_list[queue_of(bq, 1)].push_back(int'(ts_value) - thresh);
        1: gen_enq_list[queue_of(bq, 1)].push_back(int'(ts_value) - thresh + 1);
        2: gen_enq_list[queue_of(bq, 1)].push_back(int'(ts_value) + 1);
        3: gen_enq_list[queue_of(bq, 1)].push_back(int'(ts_value));
        default: gen_enq_list[queue_of(bq, 1)].push_back(int'(ts_value) - 16'h8000);
      endcase
    end
    decide(queue_of(bq, 1), 15, "low-latency queue, step mark alone");
    decide(queue_of(a2, 1), 8, "low-latency queue, saturated p_coupled");
    decide(queue_of(a2, 0), 8, "classic queue, p_classic near one");
    decide(queue_of(bq, 0), 8, "classic queue, zero probability");
    $display("marking: %0d decisions since the seed, %0d marked, %0d dropped", sb_decisions, sb_marks, sb_drops);
    drain(20000);
    final_checks();
  endtask

  task automatic t_drop_order();
    int a1;
    int a2;
    int bq;
    int q;
    ts_value = 16'h95A3;
    power_on();
    setup_probabilities(a1, a2, bq);
    pb_lat_lo = 40;
    pb_lat_hi = 110;
    pb_idle_pct = 20;
    q = queue_of(a2, 0);
    for (int i = 0; i < 5; i++) begin
      gen_len_list[q].push_back(1024 + 200 * i);
      gen_cap_list[q].push_back(1);
      gen_len_list[q].push_back(64 + 8 * i);
      gen_cap_list[q].push_back(0);
    end
    decide(q, 10, "drops behind long frames");
    q = queue_of(a1, 0);
    for (int i = 0; i < 8; i++) begin
      gen_len_list[q].push_back((i % 2) ? 900 : 40);
      gen_cap_list[q].push_back(i % 3 == 0);
    end
    decide(q, 8, "mixed drops");
    drain(20000);
    final_checks();
  endtask

  // ---------------------------------------------------------------
  // picks: profile and flow picks with LL_WEIGHT
  // ---------------------------------------------------------------
  // Frame picks in the stream of (chan, profile), from the first classic
  // pick, against the model with every queue of the sets eligible
  function automatic void check_flow_picks(int chan, int profile, logic [63:0] lq, logic [63:0] cq,
                                           int weight, int skip, int count);
    flow_picker m;
    int         seq[$];
    int         i0;
    bit         ll_seen;
    seq = parser.starts[chan*8 + profile];
    i0 = -1;
    foreach (seq[i]) begin
      if (i >= skip && frames[seq[i]].queue[0] == 0) begin
        i0 = i;
        break;
      end
    end
    if (i0 < 0) begin
      fail($sformatf("no classic frame in channel %0d profile %0d", chan, profile));
      return;
    end
    m = new();
    m.credit = weight;
    m.last_classic = (frames[seq[i0]].queue >> 1) % 64;
    ll_seen = 0;
    for (int i = i0 + 1; i < seq.size() && i < i0 + count; i++) begin
      int got;
      int want;
      got = (frames[seq[i]].queue[0] ? 64 : 0) + (frames[seq[i]].queue >> 1) % 64;
      if (!ll_seen && frames[seq[i]].queue[0]) begin
        // The low-latency pointer before the first classic pick is not known
        ll_seen = 1;
        m.last_ll = (got % 64 + 63) % 64;
      end
      want = m.pick(lq, cq, weight);
      if (got != want) begin
        fail($sformatf("channel %0d profile %0d pick %0d: queue ll %0d flow %0d, expected ll %0d flow %0d",
                       chan, profile, i - i0, got / 64, got % 64, want / 64, want % 64));
        return;
      end
    end
  endfunction

  function automatic void check_profile_picks(int chan, logic [7:0] l_set, logic [7:0] a_set,
                                              int weight, int skip, int count);
    profile_picker m;
    int            seq[$];
    int            i0;
    seq = parser.profiles_seen[chan];
    if (verbose) $display("channel %0d codeword profiles %p", chan, seq);
    i0 = -1;
    foreach (seq[i]) begin
      if (i >= skip && (!l_set[seq[i]] || l_set == a_set)) begin
        i0 = i;
        break;
      end
    end
    if (i0 < 0) begin
      fail($sformatf("channel %0d: no codeword of a classic-only profile", chan));
      return;
    end
    m = new();
    m.credit = weight;
    m.last = seq[i0];
    for (int i = i0 + 1; i < seq.size() && i < i0 + count; i++) begin
      int want;
      want = m.pick(l_set, a_set, weight);
      if (seq[i] != want) begin
        fail($sformatf("channel %0d codeword %0d: profile %0d, expected %0d", chan, i, seq[i], want));
        return;
      end
    end
    if (seq.size() < i0 + count) fail($sformatf("channel %0d: only %0d codewords", chan, seq.size()));
  endfunction

  task automatic t_picks();
    logic [63:0] lq;
    logic [63:0] cq;
    int          flows[8];
    int          ll_frames;
    int          classic_frames;
    int          seq[$];
    power_on();
    csr_write_ok(A_LL_WEIGHT, 32'h3);
    flows = '{0, 5, 9, 20, 33, 47, 58, 63};
    lq = 0;
    cq = 0;
    phy_mode = PHY_LIST;
    phy_list = '{0, 1, 4, 5};

    // Channel 0, profile 0: eight flows of each class
    foreach (flows[i]) begin
      int q;
      lq[flows[i]] = 1;
      cq[flows[i]] = 1;
      q = queue_of(asf_of(0, flows[i]), 1);
      supply(q, 12);
      q = queue_of(asf_of(0, flows[i]), 0);
      supply(q, 6);
    end

    // Channel 1: classic on profile 0, low latency on profile 1
    for (int f = 0; f < 4; f++) begin
      bind_asf(asf_of(1, 10 + f), 1);
      supply_sized(queue_of(asf_of(1, f), 0), 350, 450, 4);
      supply_sized(queue_of(asf_of(1, 10 + f), 1), 350, 450, 10);
    end

    // Channel 4: low latency on both profiles, classic beside it on profile 0
    for (int f = 0; f < 4; f++) begin
      bind_asf(asf_of(4, 10 + f), 1);
      supply_sized(queue_of(asf_of(4, f), 1), 350, 450, 6);
      supply_sized(queue_of(asf_of(4, 4 + f), 0), 350, 450, 2);
      supply_sized(queue_of(asf_of(4, 10 + f), 1), 350, 450, 7);
    end

    // Channel 5: low latency on profile 0, classic on profile 1
    for (int f = 0; f < 4; f++) begin
      bind_asf(asf_of(5, 10 + f), 1);
      supply_sized(queue_of(asf_of(5, f), 1), 350, 450, 10);
      supply_sized(queue_of(asf_of(5, 10 + f), 0), 350, 450, 4);
    end
    enable_block();
    wait_idle(30000, "picks with LL_WEIGHT 3");
    check_flow_picks(0, 0, lq, cq, 3, 16, 80);
    check_profile_picks(1, 8'b10, 8'b11, 3, 1, 7);
    check_profile_picks(4, 8'b11, 8'b11, 3, 2, 8);
    check_profile_picks(5, 8'b01, 8'b11, 3, 1, 7);

    // LL_WEIGHT 0: classic precedence, channels 2 and 3
    csr_write_ok(A_LL_WEIGHT, 32'h0);
    phy_list = '{2, 3};
    for (int f = 0; f < 4; f++) begin
      supply(queue_of(asf_of(2, 8 * f + 1), 0), 8);
      supply(queue_of(asf_of(2, 8 * f + 2), 1), 8);
      bind_asf(asf_of(3, 30 + f), 1);
    end
    for (int f = 0; f < 4; f++) begin
      int q;
      q = queue_of(asf_of(3, f), 0);
      gen_len_lo[q] = 500;
      gen_len_hi[q] = 700;
      supply(q, 4);
      q = queue_of(asf_of(3, 30 + f), 1);
      gen_len_lo[q] = 500;
      gen_len_hi[q] = 700;
      supply(q, 1);
    end
    wait_idle(12000, "picks with LL_WEIGHT 0");
    seq = parser.starts[2*8 + 0];
    classic_frames = 0;
    ll_frames = 0;
    foreach (seq[i]) begin
      if (frames[seq[i]].queue[0]) ll_frames++;
      else classic_frames++;
      // The first picks may come before any classic descriptor has arrived
      if (frames[seq[i]].queue[0] && i >= 3 && classic_frames < 32 - 8) begin
        fail($sformatf("channel 2: low-latency frame picked after %0d classic frames with LL_WEIGHT 0", classic_frames));
        break;
      end
    end
    seq = parser.profiles_seen[3];
    foreach (seq[i]) begin
      if (i == 0) continue;
      if (i >= 5) break;
      if (seq[i] != 0) begin
        fail($sformatf("channel 3 codeword %0d: profile %0d with LL_WEIGHT 0 and classic backlog", i, seq[i]));
        break;
      end
    end
    drain(20000);
    final_checks();
  endtask

  task automatic run_test();
    case (test_name)
      "workload":      t_workload();
      "core_reset":    t_core_reset();
      "cfg_reset":     t_cfg_reset();
      "registers":     t_registers();
      "credit":        t_credit();
      "bank_conflict": t_bank_conflict();
      "sweep":         t_sweep();
      "split":         t_split();
      "one_ring":      t_one_ring();
      "marking":       t_marking();
      "drop_order":    t_drop_order();
      "picks":         t_picks();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
