// ---------------------------------------------------------------
// cwp_tb.sv  Self-checking top-level testbench of cwp
// ---------------------------------------------------------------
`timescale 1ns/1ps

module cwp_tb;
  import cwp_model::*;

  // ---------------------------------------------------------------
  // Ports and design
  // ---------------------------------------------------------------
  logic        core_clk;
  logic        core_rst_n;
  logic        cfg_clk;
  logic        cfg_rst_n;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        dl_valid;
  logic        dl_ready;
  logic [9:0]  dl_queue;
  logic [63:0] dl_desc;
  logic        dl_pop_valid;
  logic [9:0]  dl_pop_queue;
  logic        dl_pop_drop;
  logic        dl_resync;
  logic        pb_req_valid;
  logic [25:0] pb_req_addr;
  logic [2:0]  pb_req_words;
  logic        pb_rvalid;
  logic [63:0] pb_rdata;
  logic        phy_rd_req;
  logic [2:0]  phy_rd_chan;
  logic        phy_rd_valid;
  logic        phy_rd_first;
  logic [2:0]  phy_rd_profile;
  logic [10:0] phy_rd_ffp;
  logic [63:0] phy_rd_data;
  logic [15:0] ts_time;
  logic        csr_req;
  logic        csr_write;
  logic [9:0]  csr_addr;
  logic [31:0] csr_wdata;
  logic        csr_ack;
  logic        csr_error;
  logic [31:0] csr_rdata;

  cwp dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .dl_valid       (dl_valid),
    .dl_ready       (dl_ready),
    .dl_queue       (dl_queue),
    .dl_desc        (dl_desc),
    .dl_pop_valid   (dl_pop_valid),
    .dl_pop_queue   (dl_pop_queue),
    .dl_pop_drop    (dl_pop_drop),
    .dl_resync      (dl_resync),
    .pb_req_valid   (pb_req_valid),
    .pb_req_addr    (pb_req_addr),
    .pb_req_words   (pb_req_words),
    .pb_rvalid      (pb_rvalid),
    .pb_rdata       (pb_rdata),
    .phy_rd_req     (phy_rd_req),
    .phy_rd_chan    (phy_rd_chan),
    .phy_rd_valid   (phy_rd_valid),
    .phy_rd_first   (phy_rd_first),
    .phy_rd_profile (phy_rd_profile),
    .phy_rd_ffp     (phy_rd_ffp),
    .phy_rd_data    (phy_rd_data),
    .ts_time        (ts_time),
    .csr_req        (csr_req),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_error      (csr_error),
    .csr_rdata      (csr_rdata)
  );

  // ---------------------------------------------------------------
  // Run control and reporting
  // ---------------------------------------------------------------
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // Decision loop with no other channel competing (specification 6.4)
  localparam int LOOP_UNCONTENDED = 7;

  localparam int M_NONE  = 0;
  localparam int M_KNOWN = 1;
  localparam int M_EXACT = 2;

  string       test_name;
  int          seed;
  bit          verbose;
  real         core_period;
  longint      cycle;
  int          errors;
  int          error_prints;
  logic [31:0] rng;

  function automatic void fail(string msg);
    errors++;
    if (error_prints < 60) begin
      error_prints++;
      $display("ERROR cycle %0d: %s", cycle, msg);
    end
  endfunction

  function automatic int unsigned rnd();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int rnd_range(int lo, int hi);
    if (hi <= lo) return lo;
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  // ---------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------
  initial begin
    core_clk = 1'b0;
    core_period = 1.111;
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #1.7;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  // ---------------------------------------------------------------
  // Environment state
  // ---------------------------------------------------------------
  cwp_frame    frames[$];
  ring_parser  parser;

  // Block state as the bench sees it
  int          epoch;
  bit          port_closed;
  longint      ready_ok_from;
  bit          resync_expected;
  bit          resync_prev;
  longint      resync_cycle;
  int          resync_count;
  longint      close_at;
  longint      reset_assert_cycle;
  longint      reset_release_cycle;
  bit          reset_window;
  bit          phy_closed;
  longint      phy_ignore_until;
  longint      phy_hold_until;

  // Register shadows of the core_clk domain
  logic [31:0] shadow[logic [9:0]];
  int          bind_shadow[ASFS];

  // Scoreboard counts since the last core reset
  int          sb_pops;
  int          sb_drops;
  int          sb_marks;
  bit          marks_uncertain;
  int          sb_stray;
  int          sb_link_errors;
  int          sb_decisions;
  logic [31:0] lfsr_base;
  longint      phy_words;
  int          undelivered;
  int          lost_frames;
  int          delivered_frames;

  // Marking expectations
  int          mark_mode;
  bit          loop_single;
  logic [15:0] ts_value;
  int          ts_div;
  logic [31:0] exact_lfsr;
  bit          q_p_known[QUEUES];
  logic [15:0] q_p[QUEUES];

  // Queue manager
  int          qm_out[QUEUES][$];
  int          qm_pend[QUEUES][$];
  int          qm_supply[QUEUES];
  int          qm_live;
  int          send_list[$];
  bit          in_send[QUEUES];
  int          slot_owner[QUEUES][2];
  logic [5:0]  ptr_high[QUEUES][2];
  bit          qm_hold;
  bit          qm_hold_inject;
  int          qm_hold_q;
  int          qm_hold_id;
  logic [63:0] qm_hold_desc;
  int          qm_gap_pct;
  int          qm_depth;
  int          inject_queue[$];
  logic [63:0] inject_desc[$];
  int          inject_id[$];
  int          injected;

  // Frame generation
  int          gen_len_lo[QUEUES];
  int          gen_len_hi[QUEUES];
  int          gen_len_list[QUEUES][$];
  int          gen_cap_list[QUEUES][$];
  int          gen_enq_list[QUEUES][$];
  int          gen_cap_pct;
  int          gen_short_pct;
  int          gen_eo_lo;
  int          gen_eo_hi;
  int          gen_ecn11_pct;
  int          gen_enq_back;
  int          short_tag_next;

  // Packet buffer
  logic [63:0] pb_mem[int];
  int          pb_owner[int];
  int          pbq_addr[$];
  int          pbq_left[$];
  int          pbq_next[$];
  longint      pbq_t[$];
  longint      pbq_ready[$];
  int          pb_out_words;
  int          pb_lat_lo;
  int          pb_lat_hi;
  int          pb_idle_pct;
  int          pb_margin;
  longint      pb_pause_until;
  bit          stray_counting;
  int          stray_words;
  int          pb_bad_requests;

  // PHY
  localparam int PHY_OFF  = 0;
  localparam int PHY_RR   = 1;
  localparam int PHY_LIST = 2;
  int          phy_mode;
  logic [7:0]  phy_skip;
  int          phy_rr;
  int          phy_list[$];
  int          phy_pos;
  int          phy_b2b_pct;
  bit          hist_v[16];
  int          hist_c[16];
  bit          hist_b2b[16];
  longint      hist_t[16];
  int          hist_epoch[16];
  bit          phy_prev_v;
  int          phy_prev_c;
  bit          phy_prev_b2b;
  int          phy_b2b_count;
  int          phy_oneshot;
  bit          probe_on;
  longint      probe_t;
  int          probe_latency;
  int          phy_lat_max;

  // Register port monitor
  bit          csr_ack_prev;
  bit          csr_req_prev;
  logic [31:0] csr_rdata_prev;
  bit          csr_error_prev;
  int          cfg_reset_guard;

  function automatic void init_env();
    cycle            = 0;
    errors           = 0;
    error_prints     = 0;
    parser           = new();
    epoch            = 0;
    port_closed      = 1;
    ready_ok_from    = NEVER;
    resync_expected  = 0;
    resync_prev      = 0;
    resync_cycle     = -1;
    resync_count     = 0;
    close_at         = -1;
    reset_assert_cycle = -1;
    reset_release_cycle = -1;
    reset_window     = 0;
    phy_closed       = 1;
    phy_ignore_until = 12;
    phy_hold_until   = 0;
    mark_mode        = M_NONE;
    loop_single      = 0;
    ts_value         = 16'h1000;
    ts_div           = 1406;
    exact_lfsr       = LFSR_RESET;
    qm_live          = 0;
    qm_hold          = 0;
    qm_hold_inject   = 0;
    qm_hold_q        = 0;
    qm_hold_id       = -1;
    qm_hold_desc     = 64'h0;
    qm_gap_pct       = 0;
    // A depth above two breaks the link rule on purpose, so that the
    // assertion in qm_transfer can be seen to fail
    qm_depth         = 2;
    void'($value$plusargs("qm_depth=%d", qm_depth));
    injected         = 0;
    gen_cap_pct      = 80;
    gen_short_pct    = 0;
    gen_eo_lo        = 7;
    gen_eo_hi        = 43;
    gen_ecn11_pct    = 0;
    gen_enq_back     = 0;
    short_tag_next   = 0;
    pb_out_words     = 0;
    pb_lat_lo        = 4;
    pb_lat_hi        = 40;
    pb_idle_pct      = 0;
    pb_margin        = 0;
    pb_pause_until   = 0;
    stray_counting   = 0;
    stray_words      = 0;
    pb_bad_requests  = 0;
    phy_mode         = PHY_RR;
    phy_skip         = 8'h00;
    phy_rr           = 0;
    phy_pos          = 0;
    phy_b2b_pct      = 0;
    phy_prev_v       = 0;
    phy_prev_c       = 0;
    phy_prev_b2b     = 0;
    phy_b2b_count    = 0;
    phy_oneshot      = -1;
    probe_on         = 0;
    probe_t          = 0;
    probe_latency    = 0;
    phy_lat_max      = 0;
    csr_ack_prev     = 0;
    csr_req_prev     = 0;
    csr_rdata_prev   = 0;
    csr_error_prev   = 0;
    cfg_reset_guard  = 0;
    undelivered      = 0;
    lost_frames      = 0;
    delivered_frames = 0;
    for (int i = 0; i < 16; i++) begin
      hist_v[i]     = 0;
      hist_c[i]     = 0;
      hist_b2b[i]   = 0;
      hist_t[i]     = -100;
      hist_epoch[i] = 0;
    end
    for (int q = 0; q < QUEUES; q++) begin
      qm_supply[q]     = 0;
      in_send[q]       = 0;
      slot_owner[q][0] = -1;
      slot_owner[q][1] = -1;
      ptr_high[q][0]   = 6'(rnd() % 63);
      ptr_high[q][1]   = 6'(rnd() % 63);
      gen_len_lo[q]    = 64;
      gen_len_hi[q]    = 64;
      q_p_known[q]     = 1;
      q_p[q]           = 16'h0;
    end
    reset_scoreboard();
    reset_shadows();
  endfunction

  function automatic void reset_scoreboard();
    sb_pops         = 0;
    sb_drops        = 0;
    sb_marks        = 0;
    marks_uncertain = 0;
    sb_stray        = 0;
    sb_link_errors  = 0;
    sb_decisions    = 0;
    lfsr_base       = LFSR_RESET;
    phy_words       = 0;
  endfunction

  function automatic void reset_shadows();
    shadow.delete();
    for (int a = 0; a <= 'h1A; a++) begin
      if (reg_mapped(10'(a))) shadow[10'(a)] = reg_reset(10'(a));
    end
    shadow[A_STATUS] = 32'h1;
    for (int a = 0; a < ASFS; a++) bind_shadow[a] = 0;
  endfunction

  // ---------------------------------------------------------------
  // Frames and the payload memory
  // ---------------------------------------------------------------
  function automatic int pick_ecn_offset(int len);
    int o;
    o = rnd_range(gen_eo_lo, gen_eo_hi) | 1;
    // Keep the checksum either whole inside the frame or wholly beyond it
    if (ecn_split_checksum(len, o)) o = o + 2;
    if (ecn_split_checksum(len, o)) o = o + 2;
    // Bit 0 of the field is taken as 1, so an even field value is sent at times
    if (chance(25)) o = o - 1;
    return o;
  endfunction

  function automatic int create_frame(int q, int len_force);
    cwp_frame    f;
    int          len;
    int          slot;
    int          words;
    int          offset;
    int          tag;
    int          eo;
    bit          capable;
    logic [1:0]  ecn;
    logic [25:0] base;
    f = new(frames.size());
    if (len_force >= 0) len = len_force;
    else if (gen_len_list[q].size() > 0) len = gen_len_list[q].pop_front();
    else if (chance(gen_short_pct)) len = rnd_range(1, 4);
    else len = rnd_range(gen_len_lo[q], gen_len_hi[q]);
    if (gen_cap_list[q].size() > 0) capable = 1'(gen_cap_list[q].pop_front());
    else capable = chance(gen_cap_pct);
    if (!capable) ecn = 2'b00;
    else if (chance(gen_ecn11_pct)) ecn = 2'b11;
    else ecn = chance(50) ? 2'b01 : 2'b10;
    tag = -1;
    if (len < 5) begin
      tag = short_tag_next;
      short_tag_next = (short_tag_next + 1) % 64;
    end
    eo = pick_ecn_offset(len);
    f.queue       = 10'(q);
    f.chan        = q >> 7;
    f.reserved    = 3'(rnd());
    if (gen_enq_list[q].size() > 0) f.enq_time = 16'(gen_enq_list[q].pop_front());
    else f.enq_time = ts_value - 16'(gen_enq_back);
    f.build(len, eo, capable, ecn, tag, 32'(seed));
    // A queue's two buffers are reused as soon as they are popped. A
    // descriptor beyond two goes to a spare region.
    slot = (slot_owner[q][0] < 0) ? 0 : (slot_owner[q][1] < 0) ? 1 : -1;
    words  = (len + 7) / 8;
    offset = rnd_range(0, 255);
    if (slot >= 0) begin
      slot_owner[q][slot] = f.id;
      base = {ptr_high[q][slot], 10'(q), 1'(slot), 9'h0};
    end else begin
      base = {6'h3F, 10'(q), 10'h0};
    end
    f.slot = slot;
    f.ptr  = base + 26'(offset);
    for (int w = 0; w < words; w++) begin
      logic [63:0] word;
      for (int b = 0; b < 8; b++) begin
        int i;
        i = 8*w + b;
        word[8*b +: 8] = (i < len) ? f.plain[i] : 8'(rnd());
      end
      pb_mem[int'(f.ptr) + w]   = word;
      pb_owner[int'(f.ptr) + w] = f.id;
    end
    frames.push_back(f);
    parser.register(f);
    return f.id;
  endfunction

  function automatic void release_buffer(cwp_frame f);
    int words;
    words = (f.len + 7) / 8;
    for (int w = 0; w < words; w++) begin
      int a;
      a = int'(f.ptr) + w;
      pb_mem[a]   = {32'hDEAD_0000 | 32'(f.id & 16'hFFFF), 32'(a)} ^ {rnd(), rnd()};
      pb_owner[a] = -1;
    end
    if (f.slot >= 0 && slot_owner[f.queue][f.slot] == f.id) slot_owner[f.queue][f.slot] = -1;
  endfunction

  function automatic bit frame_live(int id);
    if (id < 0) return 0;
    return frames[id].transfers > 0 && !frames[id].popped;
  endfunction

  // ---------------------------------------------------------------
  // Queue manager
  // ---------------------------------------------------------------
  function automatic void qm_add_send(int q);
    if (!in_send[q] && qm_pend[q].size() > 0) begin
      in_send[q] = 1;
      send_list.push_back(q);
    end
  endfunction

  // Creates frames while the queue holds fewer than qm_depth unpopped descriptors
  function automatic void qm_refill(int q);
    while (qm_supply[q] > 0 && qm_out[q].size() + qm_pend[q].size() < qm_depth) begin
      int id;
      id = create_frame(q, -1);
      qm_pend[q].push_back(id);
      qm_supply[q]--;
      qm_live++;
    end
    qm_add_send(q);
  endfunction

  function automatic void supply(int q, int n);
    qm_supply[q] += n;
    qm_refill(q);
  endfunction

  function automatic void qm_transfer();
    int q;
    int id;
    if (qm_hold_inject) begin
      injected++;
      return;
    end
    q  = qm_hold_q;
    id = qm_pend[q].pop_front();
    if (id != qm_hold_id) fail("bench: queue manager lost its waiting descriptor");
    qm_out[q].push_back(id);
    frames[id].transfers++;
    frames[id].profile = bind_shadow[q >> 1];
    assert (qm_out[q].size() <= 2)
      else fail($sformatf("queue manager holds %0d unpopped descriptors for queue %0d", qm_out[q].size(), q));
  endfunction

  // Restart every queue from its oldest unpopped descriptor
  function automatic void qm_resync();
    qm_hold = 0;
    qm_hold_inject = 0;
    for (int q = 0; q < QUEUES; q++) begin
      while (qm_out[q].size() > 0) begin
        qm_pend[q].push_front(qm_out[q].pop_back());
      end
      qm_add_send(q);
    end
  endfunction

  function automatic void qm_pop(int q, bit drop);
    cwp_frame   f;
    int         id;
    int         fire;
    logic [15:0] r;
    if (qm_out[q].size() == 0) begin
      fail($sformatf("pop for queue %0d, which has no unpopped descriptor", q));
      return;
    end
    id = qm_out[q].pop_front();
    f  = frames[id];
    if (verbose && q >= 896) $display("pop cycle %0d: queue %0d frame %0d drop %0d", cycle, q, id, drop);
    f.popped    = 1;
    f.dropped   = drop;
    f.pop_cycle = cycle;
    qm_live--;
    sb_pops++;
    sb_decisions++;
    if (drop) sb_drops++;

    // Expected decision
    fire = -1;
    r    = exact_lfsr[15:0];
    exact_lfsr = lfsr_decision_step(exact_lfsr);
    if (mark_mode == M_NONE) begin
      fire = 0;
    end else if (q_p_known[q]) begin
      if (mark_mode == M_EXACT || q_p[q] == 16'h0 || q_p[q] == 16'hFFFF) begin
        fire = decision_fires(q[0], q_p[q], r, ts_value, f.enq_time, 16'(shadow[A_STEP_THRESH]));
      end
    end
    f.expect_fire = fire;
    if (fire >= 0) begin
      if (drop != (fire && !f.ecn_capable)) begin
        fail($sformatf("frame %0d queue %0d: pop drop flag %0d, expected %0d (fire %0d, ECN-capable %0d, sojourn %0d, p 0x%04h, r 0x%04h)",
                       id, q, drop, fire && !f.ecn_capable, fire, f.ecn_capable,
                       sojourn(ts_value, f.enq_time), q_p[q], r));
      end
      if (fire && f.ecn_capable) sb_marks++;
    end else begin
      if (drop && f.ecn_capable) fail($sformatf("ECN-capable frame %0d of queue %0d dropped", id, q));
      if (!drop && f.ecn_capable && !f.mark_visible) marks_uncertain = 1;
    end
    if (drop && f.deliveries > 0) fail($sformatf("frame %0d delivered and then popped as dropped", id));
    if (!drop) begin
      if (reset_window) begin
        f.lost = 1;
        lost_frames++;
      end else begin
        undelivered++;
      end
    end
    release_buffer(f);
    qm_refill(q);
  endfunction

  function automatic void inject(int q, logic [63:0] desc, int id);
    inject_queue.push_back(q);
    inject_desc.push_back(desc);
    inject_id.push_back(id);
  endfunction

  task automatic drive_qm(bit transferred, bit resynced);
    if (qm_hold && !transferred && !resynced) return;
    qm_hold        = 0;
    qm_hold_inject = 0;
    dl_valid <= 1'b0;
    dl_queue <= 10'(rnd());
    dl_desc  <= {rnd(), rnd()};
    if (resynced) return;
    if (inject_queue.size() > 0) begin
      qm_hold        = 1;
      qm_hold_inject = 1;
      qm_hold_q      = inject_queue.pop_front();
      qm_hold_desc   = inject_desc.pop_front();
      qm_hold_id     = inject_id.pop_front();
      dl_valid <= 1'b1;
      dl_queue <= 10'(qm_hold_q);
      dl_desc  <= qm_hold_desc;
      return;
    end
    if (chance(qm_gap_pct)) return;
    for (int tries = 0; tries < 4 && send_list.size() > 0; tries++) begin
      int i;
      int q;
      i = int'(rnd() % send_list.size());
      q = send_list[i];
      if (qm_pend[q].size() == 0) begin
        in_send[q] = 0;
        send_list[i] = send_list[send_list.size() - 1];
        void'(send_list.pop_back());
        continue;
      end
      qm_hold      = 1;
      qm_hold_q    = q;
      qm_hold_id   = qm_pend[q][0];
      qm_hold_desc = frames[qm_hold_id].desc();
      dl_valid <= 1'b1;
      dl_queue <= 10'(q);
      dl_desc  <= qm_hold_desc;
      return;
    end
  endtask

  // ---------------------------------------------------------------
  // Delivery from the PHY side
  // ---------------------------------------------------------------
  function automatic void frame_delivered(int id, bit marked);
    cwp_frame f;
    f = frames[id];
    if (f.forbidden) fail($sformatf("discarded descriptor's frame %0d was delivered", id));
    if (f.deliveries > 0) fail($sformatf("frame %0d of queue %0d delivered twice", id, f.queue));
    else if (f.lost) fail($sformatf("frame %0d of queue %0d delivered after it was lost at a core reset", id, f.queue));
    else if (!f.popped) fail($sformatf("frame %0d of queue %0d delivered before its pop", id, f.queue));
    else if (f.dropped) fail($sformatf("frame %0d of queue %0d delivered although popped as dropped", id, f.queue));
    else undelivered--;
    f.deliveries++;
    delivered_frames++;
    f.seen_marked = marked;
    if (marked && !f.ecn_capable) fail($sformatf("ECN-incapable frame %0d of queue %0d was marked", id, f.queue));
    if (f.expect_fire >= 0) begin
      if (f.mark_visible && marked != (f.expect_fire && f.ecn_capable)) begin
        fail($sformatf("frame %0d of queue %0d: marked %0d, expected %0d", id, f.queue, marked,
                       f.expect_fire && f.ecn_capable));
      end
    end else if (marked) begin
      sb_marks++;
    end
  endfunction

  function automatic void parser_events();
    while (parser.errors.size() > 0) fail(parser.errors.pop_front());
    while (parser.done_id.size() > 0) begin
      int id;
      bit marked;
      id = parser.done_id.pop_front();
      marked = parser.done_marked.pop_front();
      frame_delivered(id, marked);
    end
  endfunction

  // ---------------------------------------------------------------
  // Per-cycle monitors and drivers
  // ---------------------------------------------------------------
  task automatic mon_link(output bit transferred, output bit resynced);
    transferred = 0;
    resynced    = 0;
    if (dl_valid && dl_ready) begin
      transferred = 1;
      qm_transfer();
    end
    if (dl_ready && cycle < ready_ok_from) begin
      fail($sformatf("dl_ready high while the link must be closed (resync at cycle %0d)", resync_cycle));
    end
    if (dl_resync) begin
      if (resync_prev) begin
        fail("dl_resync high for more than one cycle");
      end else if (!resync_expected) begin
        fail("dl_resync without CTRL.ENABLE being set");
      end else begin
        resync_expected = 0;
        resync_cycle    = cycle;
        resync_count++;
        ready_ok_from   = cycle + 4;
        port_closed     = 0;
        phy_closed      = 0;
        stray_counting  = 0;
        resynced        = 1;
        qm_resync();
      end
    end
    resync_prev = dl_resync;
    if (dl_pop_valid) begin
      if (port_closed) fail($sformatf("pop of queue %0d while the ports are closed", dl_pop_queue));
      qm_pop(int'(dl_pop_queue), dl_pop_drop);
    end
  endtask

  task automatic mon_payload();
    if (!pb_req_valid) return;
    if (port_closed) fail("payload request while the ports are closed");
    for (int w = 0; w <= int'(pb_req_words); w++) begin
      int a;
      int owner;
      a = int'(pb_req_addr) + w;
      owner = pb_owner.exists(a) ? pb_owner[a] : -1;
      if (!frame_live(owner)) begin
        pb_bad_requests++;
        if (pb_bad_requests <= 5) begin
          fail($sformatf("payload request for word 0x%07h, which belongs to no transferred and unpopped frame (owner %0d)",
                         a, owner));
        end
      end
    end
    pbq_addr.push_back(int'(pb_req_addr));
    pbq_left.push_back(int'(pb_req_words) + 1);
    pbq_next.push_back(0);
    pbq_t.push_back(cycle);
    pbq_ready.push_back(cycle + rnd_range(pb_lat_lo, pb_lat_hi) - 1);
    pb_out_words += int'(pb_req_words) + 1;
    if (pb_out_words > 64) fail($sformatf("%0d payload words outstanding, above 64", pb_out_words));
  endtask

  // A word driven at edge e is taken at edge e + 1, so the last word of a
  // request taken at edge t is driven by edge t + 127.
  task automatic drive_payload();
    bit forced;
    int cum;
    pb_rvalid <= 1'b0;
    pb_rdata  <= {rnd(), rnd()};
    if (stray_words > 0 && pbq_addr.size() == 0) begin
      pb_rvalid <= 1'b1;
      stray_words--;
      sb_stray++;
      return;
    end
    if (pbq_addr.size() == 0 || cycle < pb_pause_until) return;
    forced = 0;
    cum    = 0;
    for (int k = 0; k < pbq_addr.size(); k++) begin
      cum += pbq_left[k];
      if (cycle + cum - 1 >= pbq_t[k] + 127 - pb_margin) forced = 1;
    end
    if (forced || (cycle >= pbq_ready[0] && !chance(pb_idle_pct))) begin
      int a;
      a = pbq_addr[0] + pbq_next[0];
      pb_rvalid <= 1'b1;
      pb_rdata  <= pb_mem.exists(a) ? pb_mem[a] : {32'hBAD0_0000, 32'(a)};
      pbq_next[0]++;
      pbq_left[0]--;
      pb_out_words--;
      if (stray_counting) sb_stray++;
      if (pbq_left[0] == 0) begin
        if (cycle > pbq_t[0] + 127) fail("bench: payload return later than 128 cycles");
        void'(pbq_addr.pop_front());
        void'(pbq_left.pop_front());
        void'(pbq_next.pop_front());
        void'(pbq_t.pop_front());
        void'(pbq_ready.pop_front());
      end
    end
  endtask

  // The answer to a request driven at edge e is sampled at edge e + 6
  task automatic mon_phy();
    int  i;
    int  c;
    bit  req;
    bit  quiet;
    quiet = !phy_rd_first && phy_rd_profile == 0 && phy_rd_ffp == 0 && phy_rd_data == 0;
    if (probe_on && phy_rd_valid) begin
      probe_latency = int'(cycle - probe_t - 1);
      if (probe_latency > phy_lat_max) phy_lat_max = probe_latency;
    end
    if (cycle < phy_ignore_until) return;
    i   = int'((cycle - 6) % 16);
    req = hist_v[i] && hist_t[i] == cycle - 6 && hist_epoch[i] == epoch;
    if (!req) begin
      if (phy_rd_valid || !quiet) fail("PHY read outputs not zero in a cycle with no request");
      return;
    end
    c = hist_c[i];
    if (hist_b2b[i]) begin
      if (phy_rd_valid || !quiet) fail($sformatf("back-to-back read of channel %0d not answered with valid low and zeros", c));
      return;
    end
    if (!phy_rd_valid) begin
      if (!quiet) fail($sformatf("PHY read of channel %0d: valid low with nonzero outputs", c));
      if (parser.mid_codeword(c)) begin
        fail($sformatf("PHY read of channel %0d: valid low at word %0d of a readable codeword", c, parser.cw_word[c]));
      end
      return;
    end
    if (phy_closed) fail($sformatf("PHY read of channel %0d returned a word while the ports are closed", c));
    phy_words++;
    parser.feed(c, phy_rd_first, int'(phy_rd_profile), int'(phy_rd_ffp), phy_rd_data);
    parser_events();
  endtask

  task automatic drive_phy();
    bit v;
    int c;
    bit b2b;
    v = 0;
    c = int'(rnd() % 8);
    if (cycle >= phy_hold_until) begin
      case (phy_mode)
        PHY_RR: begin
          for (int k = 0; k < 8; k++) begin
            phy_rr = (phy_rr + 1) % 8;
            if (!phy_skip[phy_rr]) begin
              v = 1;
              c = phy_rr;
              break;
            end
          end
        end
        PHY_LIST: begin
          if (phy_list.size() > 0) begin
            int entry;
            entry = phy_list[phy_pos % phy_list.size()];
            phy_pos++;
            if (entry >= 0) begin
              v = 1;
              c = entry;
            end
          end
        end
        default: ;
      endcase
      if (phy_b2b_pct > 0 && phy_prev_v && !phy_prev_b2b && chance(phy_b2b_pct)) begin
        v = 1;
        c = phy_prev_c;
      end
      if (phy_oneshot >= 0) begin
        v = 1;
        c = phy_oneshot;
        phy_oneshot = -1;
        probe_t = cycle;
      end
    end
    b2b = v && phy_prev_v && c == phy_prev_c;
    // A third request in a row for one channel is left out
    if (b2b && phy_prev_b2b) begin
      v   = 0;
      b2b = 0;
    end
    if (b2b) phy_b2b_count++;
    phy_rd_req  <= v;
    phy_rd_chan <= 3'(c);
    hist_v[cycle % 16]     = v;
    hist_c[cycle % 16]     = c;
    hist_b2b[cycle % 16]   = b2b;
    hist_t[cycle % 16]     = cycle;
    hist_epoch[cycle % 16] = epoch;
    phy_prev_v   = v;
    phy_prev_c   = c;
    phy_prev_b2b = b2b;
  endtask

  // Closes the ports once a core reset has acted
  function automatic void reset_takes_effect();
    port_closed   = 1;
    phy_closed    = 1;
    ready_ok_from = NEVER;
    reset_window  = 0;
    reset_scoreboard();
    reset_shadows();
    exact_lfsr = LFSR_RESET;
  endfunction

  always @(posedge core_clk) begin
    bit transferred;
    bit resynced;
    cycle++;
    transferred = 0;
    resynced    = 0;
    if (cycle == close_at) reset_takes_effect();
    if (cycle >= 8 && scan_out != 16'h0) fail($sformatf("scan_out 0x%04h in functional mode", scan_out));
    if (cycle >= 8 && !reset_window) begin
      mon_link(transferred, resynced);
      mon_payload();
    end else if (reset_window) begin
      if (dl_pop_valid) qm_pop(int'(dl_pop_queue), dl_pop_drop);
      if (dl_valid && dl_ready) begin
        transferred = 1;
        qm_transfer();
      end
      if (pb_req_valid) begin
        pbq_addr.push_back(int'(pb_req_addr));
        pbq_left.push_back(int'(pb_req_words) + 1);
        pbq_next.push_back(0);
        pbq_t.push_back(cycle);
        pbq_ready.push_back(cycle + 1);
        pb_out_words += int'(pb_req_words) + 1;
      end
    end
    mon_phy();
    drive_payload();
    drive_phy();
    drive_qm(transferred, resynced);
    if (verbose && cycle % 2000 == 0) begin
      $display("status cycle %0d: %0d unpopped, %0d undelivered, %0d pops, %0d PHY words, %0d payload words owed",
               cycle, qm_live, undelivered, sb_pops, phy_words, pb_out_words);
    end
    if (ts_div > 0 && cycle % ts_div == 0) ts_value++;
    ts_time <= ts_value;
  end

  // Register-port protocol
  always @(posedge cfg_clk) begin
    if (cfg_rst_n && cfg_reset_guard == 0) begin
      if (csr_ack && !csr_ack_prev && !csr_req_prev) fail("csr_ack rose with no request");
      if (csr_ack && csr_ack_prev && csr_req && (csr_rdata != csr_rdata_prev || csr_error != csr_error_prev)) begin
        fail("csr_rdata or csr_error changed while csr_ack and csr_req were high");
      end
    end
    if (cfg_reset_guard > 0) cfg_reset_guard--;
    csr_ack_prev   = csr_ack;
    csr_req_prev   = csr_req;
    csr_rdata_prev = csr_rdata;
    csr_error_prev = csr_error;
  end

  // ---------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------
  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  // One process runs every access, so that the handshake code is not
  // repeated at each call. Inputs change on the falling edge of cfg_clk,
  // away from the sampling edge.
  bit          agent_write;
  logic [9:0]  agent_addr;
  logic [31:0] agent_wdata;
  logic [31:0] agent_rdata;
  bit          agent_error;
  event        agent_start;
  event        agent_done;

  initial begin
    forever begin
      int n;
      @(agent_start);
      @(negedge cfg_clk);
      csr_addr  = agent_addr;
      csr_write = agent_write;
      csr_wdata = agent_wdata;
      csr_req   = 1'b1;
      n = 0;
      do begin
        @(posedge cfg_clk);
        n++;
      end while (!csr_ack && n < 400);
      if (!csr_ack) fail($sformatf("no csr_ack for address 0x%03h", agent_addr));
      agent_rdata = csr_rdata;
      agent_error = csr_error;
      @(negedge cfg_clk);
      csr_req = 1'b0;
      n = 0;
      do begin
        @(posedge cfg_clk);
        n++;
      end while (csr_ack && n < 400);
      if (csr_ack) fail($sformatf("csr_ack stuck high after address 0x%03h", agent_addr));
      @(negedge cfg_clk);
      csr_addr  = 10'(rnd());
      csr_write = 1'(rnd());
      csr_wdata = rnd();
      -> agent_done;
    end
  end

  task automatic csr_access(input bit write, input logic [9:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    agent_write = write;
    agent_addr  = addr;
    agent_wdata = wdata;
    -> agent_start;
    @(agent_done);
    rdata = agent_rdata;
    err   = agent_error;
  endtask

  task automatic csr_read(input logic [9:0] addr, output logic [31:0] data);
    bit err;
    csr_access(0, addr, 32'h0, data, err);
    if (err) fail($sformatf("read of 0x%03h refused", addr));
  endtask

  task automatic csr_expect(input logic [9:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    csr_read(addr, data);
    if (data !== value) fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, value));
  endtask

  task automatic csr_write_ok(input logic [9:0] addr, input logic [31:0] value);
    logic [31:0] data;
    bit          err;
    csr_access(1, addr, value, data, err);
    if (err) begin
      fail($sformatf("write of 0x%08h to 0x%03h refused", value, addr));
      return;
    end
    if (addr >= A_BIND) bind_shadow[addr - A_BIND] = int'(value & 32'h7);
    else if (shadow.exists(addr)) shadow[addr] = value & reg_write_mask(addr);
  endtask

  task automatic csr_write_refused(input logic [9:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    bit          err;
    csr_access(1, addr, value, data, err);
    if (!err) fail($sformatf("%s: write of 0x%08h to 0x%03h not refused", what, value, addr));
  endtask

  task automatic bind_asf(int asf, int profile);
    csr_write_ok(A_BIND + 10'(asf), 32'(profile));
  endtask

  task automatic read_qstate(input int q, output logic [63:0] word);
    logic [31:0] lo;
    logic [31:0] hi;
    csr_write_ok(A_QSTATE_SEL, 32'(q));
    csr_read(A_QSTATE_LO, lo);
    csr_read(A_QSTATE_HI, hi);
    word = {hi, lo};
  endtask

  // Configuration registers against their shadows
  task automatic check_config(string what);
    logic [9:0] regs[8];
    regs = '{A_CTRL, A_LFSR, A_STEP_THRESH, A_PI_TARGET, A_PI_GAIN, A_COUPLING, A_LL_WEIGHT, A_SWEEP_GAP};
    foreach (regs[i]) begin
      if (regs[i] == A_LFSR) continue;
      csr_expect(regs[i], shadow[regs[i]], what);
    end
  endtask

  // ---------------------------------------------------------------
  // Reset, clear pass and enable
  // ---------------------------------------------------------------
  // Back-to-back STATUS reads from the first cfg_clk cycle after the
  // release until one is accepted. None may be accepted before the
  // 256-cycle clear pass can have ended, and one started well after it
  // must be.
  task automatic clear_pass_poll(longint release_cycle);
    logic [31:0] data;
    bit          err;
    longint      t0;
    int          n;
    n = 0;
    forever begin
      t0 = cycle;
      csr_access(0, A_STATUS, 32'h0, data, err);
      if (err) begin
        if (data != 0) fail($sformatf("refused read returned 0x%08h", data));
        if (t0 > release_cycle + 256 + 40) fail("register access refused long after the clear pass");
      end else begin
        if (cycle <= release_cycle + 256) fail("register access accepted before the clear pass could end");
        if (data != 32'h1) fail($sformatf("STATUS 0x%08h after the clear pass, expected 0x1", data));
        break;
      end
      n++;
      if (n > 200) begin
        fail("clear pass never ended");
        break;
      end
    end
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = 16'h0;
    dl_valid   = 1'b0;
    dl_queue   = 10'h0;
    dl_desc    = 64'h0;
    pb_rvalid  = 1'b0;
    pb_rdata   = 64'h0;
    phy_rd_req = 1'b0;
    phy_rd_chan = 3'h0;
    ts_time    = ts_value;
    csr_req    = 1'b0;
    csr_write  = 1'b0;
    csr_addr   = 10'h0;
    csr_wdata  = 32'h0;
    close_at   = 6;
    wait_cycles(40);
    #0.2;
    cfg_rst_n = 1'b1;
    @(posedge core_clk);
    #0.37;
    core_rst_n = 1'b1;
    clear_pass_poll(cycle);
  endtask

  task automatic enable_block();
    longint t;
    resync_expected = 1;
    csr_write_ok(A_CTRL, 32'h1);
    t = cycle;
    while (resync_expected && cycle < t + 300) @(posedge core_clk);
    if (resync_expected) begin
      fail("no dl_resync after CTRL.ENABLE was set");
      resync_expected = 0;
    end
    shadow[A_STATUS] = 32'h3;
  endtask

  // Asynchronous core reset in mid-traffic. The returns that the packet
  // buffer still owes are held back until the block is out of reset and
  // are then counted as stray.
  task automatic core_reset_pulse(int hold);
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    reset_assert_cycle = cycle;
    epoch++;
    reset_window     = 1;
    close_at         = cycle + 6;
    phy_hold_until   = cycle + 8;
    phy_ignore_until = cycle + 14;
    pb_pause_until   = NEVER;
    for (int c = 0; c < CHANNELS; c++) parser.reset_channel(c);
    foreach (frames[i]) begin
      if (frames[i].popped && !frames[i].dropped && frames[i].deliveries == 0 && !frames[i].lost) begin
        frames[i].lost = 1;
        lost_frames++;
        undelivered--;
      end
    end
    wait_cycles(hold);
    #0.4;
    core_rst_n = 1'b1;
    reset_release_cycle = cycle;
    pb_pause_until = cycle + 10;
    stray_counting = 1;
  endtask

  // ---------------------------------------------------------------
  // Drain and final checks
  // ---------------------------------------------------------------
  task automatic drain(int limit);
    longint t;
    int     quiet;
    for (int q = 0; q < QUEUES; q++) qm_supply[q] = 0;
    phy_mode = PHY_RR;
    phy_skip = 8'h00;
    t = cycle;
    while ((qm_live > 0 || undelivered > 0 || inject_queue.size() > 0 || qm_hold) && cycle < t + limit) begin
      @(posedge core_clk);
    end
    if (qm_live > 0) fail($sformatf("drain: %0d descriptors never popped", qm_live));
    if (undelivered > 0) fail($sformatf("drain: %0d popped frames never delivered", undelivered));
    // The rings empty once every channel sits at a codeword boundary and
    // no word has come for a full round of reads
    t = cycle;
    quiet = 0;
    while (quiet < 64 && cycle < t + 6000) begin
      longint words;
      bit     boundary;
      words = phy_words;
      @(posedge core_clk);
      boundary = 1;
      for (int c = 0; c < CHANNELS; c++) if (parser.mid_codeword(c)) boundary = 0;
      quiet = (phy_words == words && boundary) ? quiet + 1 : 0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (parser.mid_codeword(c)) fail($sformatf("drain: channel %0d left in the middle of a codeword", c));
    end
    if (pbq_addr.size() > 0) fail("drain: payload requests still outstanding");
  endtask

  task automatic final_checks();
    logic [31:0] data;
    logic [31:0] lfsr_expected;
    csr_expect(A_DROPS, 32'(sb_drops), "DROPS");
    if (!marks_uncertain) csr_expect(A_MARKS, 32'(sb_marks), "MARKS");
    else $display("note: MARKS not compared, a marked frame's rewrite lay beyond its length");
    csr_expect(A_STRAY, 32'(sb_stray), "STRAY_RETURNS");
    csr_expect(A_LINK_ERRORS, 32'(sb_link_errors), "LINK_ERRORS");
    csr_expect(A_RING_WORDS, 32'(phy_words), "RING_WORDS");
    lfsr_expected = lfsr_advance(lfsr_base, sb_decisions);
    csr_expect(A_LFSR, lfsr_expected, $sformatf("LFSR after %0d decisions", sb_decisions));
    csr_read(A_LOOP_MAX, data);
    if (data > 32'hF) fail($sformatf("LOOP_MAX 0x%08h has bits above 3:0", data));
    if (loop_single && data != LOOP_UNCONTENDED) begin
      fail($sformatf("LOOP_MAX %0d with no other channel competing, expected %0d", data, LOOP_UNCONTENDED));
    end
    check_config("configuration at the end");
    foreach (frames[i]) begin
      cwp_frame f;
      f = frames[i];
      if (f.forbidden) continue;
      if (f.transfers == 0) fail($sformatf("frame %0d of queue %0d never transferred", f.id, f.queue));
      else if (!f.popped) fail($sformatf("frame %0d of queue %0d never popped", f.id, f.queue));
    end
    $display("run %s: %0d frames, %0d delivered, %0d dropped, %0d lost at reset, %0d marked, %0d ring words, %0d fill bytes, %0d back-to-back reads",
             test_name, frames.size(), delivered_frames, sb_drops, lost_frames, sb_marks, phy_words,
             parser.fill_bytes, phy_b2b_count);
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // ---------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------
  `include "tb/cwp_tb_tests.svh"

  initial begin
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    rng = 32'h2545_F491 ^ 32'(seed * 7919);
    if (rng == 0) rng = 1;
    init_env();
    run_test();
    finish_run();
  end

  // Watchdog
  initial begin
    #(watchdog_ns());
    fail("watchdog expired");
    finish_run();
  end

endmodule
