// ---------------------------------------------------------------
// cwp_model.sv  Reference model of the scheduler and packer
// ---------------------------------------------------------------
package cwp_model;

  // ---------------------------------------------------------------
  // Sizes and codes
  // ---------------------------------------------------------------
  localparam int CHANNELS    = 8;
  localparam int PROFILES    = 2;
  localparam int ASFS        = 512;
  localparam int QUEUES      = 1024;
  localparam int CW_BYTES    = 1776;
  localparam int CW_WORDS    = 222;
  localparam int RING_WORDS  = 256;
  localparam int PHY_LATENCY = 5;
  localparam int FFP_NONE    = 11'h7FF;
  localparam int MAX_LEN     = 2047;

  localparam logic [31:0] LFSR_RESET = 32'h6A09_E667;
  localparam logic [31:0] BLOCK_ID   = 32'h4357_00A1;

  // Register addresses
  localparam logic [9:0] A_ID          = 10'h000;
  localparam logic [9:0] A_CTRL        = 10'h001;
  localparam logic [9:0] A_STATUS      = 10'h002;
  localparam logic [9:0] A_LFSR        = 10'h003;
  localparam logic [9:0] A_STEP_THRESH = 10'h004;
  localparam logic [9:0] A_PI_TARGET   = 10'h005;
  localparam logic [9:0] A_PI_GAIN     = 10'h006;
  localparam logic [9:0] A_COUPLING    = 10'h007;
  localparam logic [9:0] A_LL_WEIGHT   = 10'h008;
  localparam logic [9:0] A_SWEEP_GAP   = 10'h009;
  localparam logic [9:0] A_RESERVED    = 10'h00A;
  localparam logic [9:0] A_MARKS       = 10'h010;
  localparam logic [9:0] A_DROPS       = 10'h011;
  localparam logic [9:0] A_STRAY       = 10'h012;
  localparam logic [9:0] A_LINK_ERRORS = 10'h013;
  localparam logic [9:0] A_RING_WORDS  = 10'h014;
  localparam logic [9:0] A_LOOP_MAX    = 10'h015;
  localparam logic [9:0] A_QSTATE_SEL  = 10'h018;
  localparam logic [9:0] A_QSTATE_LO   = 10'h019;
  localparam logic [9:0] A_QSTATE_HI   = 10'h01A;
  localparam logic [9:0] A_BIND        = 10'h200;

  // ---------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------
  function automatic bit reg_mapped(logic [9:0] a);
    if (a >= A_BIND) return 1;
    if (a <= A_RESERVED) return 1;
    if (a >= A_MARKS && a <= A_LOOP_MAX) return 1;
    if (a >= A_QSTATE_SEL && a <= A_QSTATE_HI) return 1;
    return 0;
  endfunction

  function automatic logic [31:0] reg_reset(logic [9:0] a);
    case (a)
      A_ID:          return BLOCK_ID;
      A_LFSR:        return LFSR_RESET;
      A_STEP_THRESH: return 32'h0000_0280;
      A_PI_TARGET:   return 32'h0000_1900;
      A_PI_GAIN:     return 32'h0000_0801;
      A_COUPLING:    return 32'h0000_0020;
      A_LL_WEIGHT:   return 32'h0000_0008;
      A_SWEEP_GAP:   return 32'h0000_0400;
      default:       return 32'h0;
    endcase
  endfunction

  // Bits that a write changes, zero for read-only registers
  function automatic logic [31:0] reg_write_mask(logic [9:0] a);
    if (a >= A_BIND) return 32'h7;
    case (a)
      A_CTRL:        return 32'h1;
      A_LFSR:        return 32'hFFFF_FFFF;
      A_STEP_THRESH: return 32'hFFFF;
      A_PI_TARGET:   return 32'hFFFF;
      A_PI_GAIN:     return 32'hFFFF;
      A_COUPLING:    return 32'hFF;
      A_LL_WEIGHT:   return 32'hFF;
      A_SWEEP_GAP:   return 32'hFFFF;
      A_QSTATE_SEL:  return 32'h3FF;
      default:       return 32'h0;
    endcase
  endfunction

  // ---------------------------------------------------------------
  // CRC-32 of IEEE 802.3
  // ---------------------------------------------------------------
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] value);
    logic [31:0] c;
    c = crc ^ {24'h0, value};
    for (int i = 0; i < 8; i++) begin
      c = c[0] ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
    end
    return c;
  endfunction

  function automatic logic [31:0] crc32(input byte unsigned data[], input int len);
    logic [31:0] c;
    c = 32'hFFFF_FFFF;
    for (int i = 0; i < len; i++) begin
      c = crc32_byte(c, data[i]);
    end
    return ~c;
  endfunction

  // ---------------------------------------------------------------
  // Ones' complement arithmetic and the IPv4 header
  // ---------------------------------------------------------------
  function automatic logic [15:0] ones_add(logic [15:0] a, logic [15:0] b);
    logic [16:0] s;
    s = {1'b0, a} + {1'b0, b};
    return s[15:0] + {15'h0, s[16]};
  endfunction

  // Sum of the ten header words from byte start, 0xFFFF when valid
  function automatic logic [15:0] ipv4_sum(input byte unsigned data[], input int start);
    logic [15:0] s;
    s = 16'h0;
    for (int i = 0; i < 10; i++) begin
      s = ones_add(s, {data[start + 2*i], data[start + 2*i + 1]});
    end
    return s;
  endfunction

  // Marked copy of a frame: TOS bits 1:0 set, checksum updated incrementally
  function automatic void ecn_mark(input byte unsigned plain[], input int len, input int ecn_offset,
                                   output byte unsigned marked[]);
    int          o;
    logic [1:0]  old_ecn;
    logic [15:0] hc;
    logic [15:0] d;
    marked = new[len];
    for (int i = 0; i < len; i++) begin
      marked[i] = plain[i];
    end
    o = ecn_offset | 1;
    if (o >= len) return;
    old_ecn = plain[o][1:0];
    marked[o] = plain[o] | 8'h03;
    if (o + 10 >= len) return;
    d = 16'(3 - int'(old_ecn));
    hc = {plain[o+9], plain[o+10]};
    hc = ~ones_add(~hc, d);
    marked[o+9]  = hc[15:8];
    marked[o+10] = hc[7:0];
  endfunction

  // The checksum update needs both checksum bytes inside the frame
  function automatic bit ecn_split_checksum(int len, int ecn_offset);
    int o;
    o = ecn_offset | 1;
    return (o + 9 < len) && (o + 10 >= len);
  endfunction

  // ---------------------------------------------------------------
  // Random source and decision
  // ---------------------------------------------------------------
  function automatic logic [31:0] lfsr_shift(logic [31:0] s);
    return {s[30:0], s[31] ^ s[21] ^ s[1] ^ s[0]};
  endfunction

  function automatic logic [31:0] lfsr_decision_step(logic [31:0] s);
    logic [31:0] t;
    t = s;
    for (int i = 0; i < 16; i++) begin
      t = lfsr_shift(t);
    end
    return t;
  endfunction

  function automatic logic [31:0] lfsr_advance(logic [31:0] s, int decisions);
    logic [31:0] t;
    t = s;
    for (int i = 0; i < decisions; i++) begin
      t = lfsr_decision_step(t);
    end
    return t;
  endfunction

  function automatic bit prob_fires(logic [15:0] p, logic [15:0] r);
    return (p == 16'hFFFF) || (r < p);
  endfunction

  function automatic logic [15:0] sojourn(logic [15:0] ts, logic [15:0] enq);
    return ts - enq;
  endfunction

  // p is p_coupled for a low-latency frame and p_classic otherwise
  function automatic bit decision_fires(bit ll, logic [15:0] p, logic [15:0] r,
                                        logic [15:0] ts, logic [15:0] enq, logic [15:0] step_thresh);
    if (ll && sojourn(ts, enq) >= step_thresh) return 1;
    return prob_fires(p, r);
  endfunction

  // ---------------------------------------------------------------
  // PI update
  // ---------------------------------------------------------------
  typedef struct packed {
    logic [15:0] p_base;
    logic [15:0] p_classic;
    logic [15:0] prev_delay;
    logic [15:0] p_coupled;
  } pi_state_t;

  typedef struct packed {
    logic [15:0] target;
    logic [7:0]  alpha;
    logic [7:0]  beta;
    logic [7:0]  coupling;
  } pi_config_t;

  function automatic pi_state_t pi_update(pi_state_t s, pi_config_t cfg, bit backlog,
                                          logic [15:0] ts, logic [15:0] head_enq);
    pi_state_t   n;
    longint      delay;
    longint      e_target;
    longint      e_change;
    longint      step;
    longint      base;
    longint      coupled;
    logic [15:0] delay16;
    delay16  = backlog ? 16'(ts - head_enq) : 16'h0;
    delay    = longint'(delay16);
    e_target = delay - longint'(cfg.target);
    e_change = delay - longint'(s.prev_delay);
    step     = (longint'(cfg.alpha) * e_target + longint'(cfg.beta) * e_change) >>> 4;
    base     = longint'(s.p_base) + step;
    if (base < 0) base = 0;
    if (base > 65535) base = 65535;
    coupled  = (longint'(cfg.coupling) * base) >> 4;
    if (coupled > 65535) coupled = 65535;
    n.p_base     = 16'(base);
    n.p_classic  = 16'((base * base) >> 16);
    n.prev_delay = delay16;
    n.p_coupled  = 16'(coupled);
    return n;
  endfunction

  function automatic logic [63:0] classic_word(pi_state_t s);
    return {16'h0, s.prev_delay, s.p_base, s.p_classic};
  endfunction

  function automatic logic [63:0] ll_word(pi_state_t s);
    return {48'h0, s.p_coupled};
  endfunction

  // ---------------------------------------------------------------
  // Round-robin picks
  // ---------------------------------------------------------------
  // First member of the set after last in cyclic order, or -1
  function automatic int rr_next(logic [63:0] set, int last, int n);
    for (int i = 1; i <= n; i++) begin
      int k;
      k = (last + i) % n;
      if (set[k]) return k;
    end
    return -1;
  endfunction

  class profile_picker;
    int credit;
    int last;

    function new();
      credit = 0;
      last   = 0;
    endfunction

    // Sets of profiles with low-latency backlog and with any backlog
    function int pick(logic [7:0] l_set, logic [7:0] a_set, int weight);
      int p;
      if (a_set == 0) return -1;
      if (l_set != 0 && (l_set == a_set || credit > 0)) begin
        p = rr_next(64'(l_set), last, PROFILES);
        if (l_set != a_set) credit--;
      end else begin
        p = rr_next(64'(a_set & ~l_set), last, PROFILES);
        credit = weight;
      end
      last = p;
      return p;
    endfunction
  endclass

  class flow_picker;
    int credit;
    int last_ll;
    int last_classic;

    function new();
      credit       = 0;
      last_ll      = 0;
      last_classic = 0;
    endfunction

    // The ll bit in bit 6 and the flow index in bits 5:0, or -1
    function int pick(logic [63:0] lq, logic [63:0] cq, int weight);
      int f;
      if (lq != 0 && (cq == 0 || credit > 0)) begin
        f = rr_next(lq, last_ll, 64);
        last_ll = f;
        if (cq != 0) credit--;
        return 64 + f;
      end
      if (cq != 0) begin
        f = rr_next(cq, last_classic, 64);
        last_classic = f;
        credit = weight;
        return f;
      end
      return -1;
    endfunction
  endclass

  // ---------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------
  // Byte 0 is 0x02 and bytes 1 to 4 carry the identifier for frames of
  // five bytes or more. Shorter frames carry a tag from 0x40 to 0x7F in
  // byte 0. Neither value can be taken for fill (0xFF).
  localparam byte unsigned LONG_LEAD = 8'h02;

  class cwp_frame;
    int          id;
    logic [9:0]  queue;
    int          chan;
    int          profile;
    logic [25:0] ptr;
    int          len;
    logic [15:0] enq_time;
    logic [6:0]  ecn_offset;
    bit          ecn_capable;
    logic [2:0]  reserved;
    int          tag;
    byte unsigned plain[];
    byte unsigned marked[];
    bit          mark_visible;

    // Scoreboard state
    int          transfers;
    bit          popped;
    bit          dropped;
    longint      pop_cycle;
    int          deliveries;
    bit          seen_marked;
    bit          lost;
    bit          forbidden;
    int          expect_fire;
    int          slot;

    function new(int id);
      this.id          = id;
      this.transfers   = 0;
      this.popped      = 0;
      this.dropped     = 0;
      this.deliveries  = 0;
      this.seen_marked = 0;
      this.lost        = 0;
      this.forbidden   = 0;
      this.expect_fire = -1;
      this.tag         = -1;
      this.profile     = -1;
    endfunction

    function logic [63:0] desc();
      return {reserved, ecn_capable, ecn_offset, enq_time, 11'(len), ptr};
    endfunction

    // Ethernet and IPv4 header with a valid checksum, identifier, data
    function void build(int len, int ecn_offset, bit capable, logic [1:0] ecn, int tag, logic [31:0] seed);
      logic [31:0] x;
      int          o;
      int          h;
      byte unsigned header[20];
      logic [15:0] sum;
      this.len         = len;
      this.ecn_offset  = 7'(ecn_offset);
      this.ecn_capable = capable;
      this.tag         = tag;
      plain = new[len];
      x = seed ^ (32'(id) * 32'h9E37_79B9) ^ 32'h1234_5679;
      if (x == 0) x = 1;
      for (int i = 0; i < len; i++) begin
        x ^= x << 13;
        x ^= x >> 17;
        x ^= x << 5;
        plain[i] = x[7:0];
      end
      o = ecn_offset | 1;
      h = o - 1;
      header[0]  = 8'h45;
      header[1]  = {x[13:8], ecn};
      header[2]  = 8'(len >> 8);
      header[3]  = 8'(len);
      header[4]  = 8'(id >> 8);
      header[5]  = 8'(id);
      header[6]  = 8'h40;
      header[7]  = 8'h00;
      header[8]  = 8'h40;
      header[9]  = 8'h11;
      header[10] = 8'h00;
      header[11] = 8'h00;
      for (int i = 12; i < 20; i++) begin
        header[i] = x[7:0] ^ 8'(i * 37);
      end
      sum = 16'h0;
      for (int i = 0; i < 10; i++) begin
        sum = ones_add(sum, {header[2*i], header[2*i+1]});
      end
      header[10] = ~sum[15:8];
      header[11] = ~sum[7:0];
      for (int i = 0; i < 20; i++) begin
        if (h + i < len && h + i >= 5) plain[h + i] = header[i];
      end
      if (h - 2 >= 5 && h - 1 < len) begin
        plain[h - 2] = 8'h08;
        plain[h - 1] = 8'h00;
      end
      if (tag >= 0) begin
        plain[0] = 8'h40 | 8'(tag & 8'h3F);
      end else begin
        plain[0] = LONG_LEAD;
        plain[1] = 8'(id >> 24);
        plain[2] = 8'(id >> 16);
        plain[3] = 8'(id >> 8);
        plain[4] = 8'(id);
      end
      ecn_mark(plain, len, ecn_offset, marked);
      mark_visible = 0;
      for (int i = 0; i < len; i++) begin
        if (marked[i] != plain[i]) mark_visible = 1;
      end
    endfunction

    function bit header_whole();
      int o;
      o = int'(ecn_offset) | 1;
      return o + 19 <= len - 1 && o >= 1;
    endfunction
  endclass

  // ---------------------------------------------------------------
  // Ring word stream parser
  // ---------------------------------------------------------------
  // Rebuilds each channel and profile's byte stream from the words that
  // the PHY reads, checks codeword framing, first-frame pointers, fill,
  // frame bytes and CRC, and reports every complete frame.
  typedef enum int {S_BOUNDARY, S_FRAME, S_FILL, S_LOST} stream_state_e;

  class ring_parser;
    cwp_frame registry[int];
    int       short_tags[int];

    int       cw_word[CHANNELS];
    int       cw_profile[CHANNELS];
    int       cw_ffp[CHANNELS];
    int       cw_first[CHANNELS];
    int       codewords[CHANNELS];

    stream_state_e st_state[CHANNELS*8];
    int            st_id[CHANNELS*8];
    int            st_total[CHANNELS*8];
    byte unsigned  st_bytes[CHANNELS*8][$];

    string    errors[$];
    int       done_id[$];
    bit       done_marked[$];
    int       starts[CHANNELS*8][$];
    int       profiles_seen[CHANNELS][$];
    int       fill_bytes;
    int       frame_count;

    function new();
      fill_bytes  = 0;
      frame_count = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        codewords[c] = 0;
        reset_channel(c);
      end
    endfunction

    function void register(cwp_frame f);
      registry[f.id] = f;
      if (f.tag >= 0) short_tags[f.chan * 256 + (f.tag & 8'h3F)] = f.id;
    endfunction

    // Drops the partial codeword and every partial frame of the channel
    function void reset_channel(int c);
      cw_word[c]    = 0;
      cw_profile[c] = 0;
      cw_ffp[c]     = 0;
      cw_first[c]   = -1;
      for (int p = 0; p < 8; p++) begin
        st_state[c*8+p] = S_BOUNDARY;
        st_id[c*8+p]    = -1;
        st_total[c*8+p] = 0;
        st_bytes[c*8+p].delete();
      end
    endfunction

    function bit mid_codeword(int c);
      return cw_word[c] != 0;
    endfunction

    function void error(string s);
      errors.push_back(s);
    endfunction

    function void feed(int c, bit first, int profile, int ffp, logic [63:0] data);
      int k;
      if (cw_word[c] == 0) begin
        if (!first) error($sformatf("chan %0d: codeword word 0 without phy_rd_first", c));
        if (profile >= PROFILES) error($sformatf("chan %0d: profile %0d out of range", c, profile));
        cw_profile[c] = profile % 8;
        cw_ffp[c]     = ffp;
        cw_first[c]   = -1;
        profiles_seen[c].push_back(profile);
      end else begin
        if (first) error($sformatf("chan %0d: phy_rd_first on codeword word %0d", c, cw_word[c]));
        if (profile != 0 || ffp != 0) begin
          error($sformatf("chan %0d: profile %0d ffp 0x%0h on codeword word %0d, expected zero",
                          c, profile, ffp, cw_word[c]));
        end
      end
      k = c*8 + cw_profile[c];
      for (int j = 0; j < 8; j++) begin
        take_byte(c, k, cw_word[c]*8 + j, data[8*j +: 8]);
      end
      cw_word[c]++;
      if (cw_word[c] == CW_WORDS) begin
        int expected;
        expected = (cw_first[c] < 0) ? FFP_NONE : cw_first[c];
        if (cw_ffp[c] != expected) begin
          error($sformatf("chan %0d profile %0d codeword %0d: ffp 0x%0h, expected 0x%0h",
                          c, cw_profile[c], codewords[c], cw_ffp[c], expected));
        end
        if (st_state[k] == S_FILL || st_state[k] == S_LOST) st_state[k] = S_BOUNDARY;
        cw_word[c] = 0;
        codewords[c]++;
      end
    endfunction

    function void take_byte(int c, int k, int offset, byte unsigned b);
      case (st_state[k])
        S_BOUNDARY: begin
          if (b == 8'hFF) begin
            st_state[k] = S_FILL;
            fill_bytes++;
          end else begin
            st_state[k] = S_FRAME;
            st_id[k]    = -1;
            st_total[k] = 0;
            st_bytes[k].delete();
            st_bytes[k].push_back(b);
            if (cw_first[c] < 0) cw_first[c] = offset;
            identify(c, k);
          end
        end
        S_FILL: begin
          fill_bytes++;
          if (b != 8'hFF) begin
            error($sformatf("chan %0d profile %0d: byte 0x%02h at codeword offset %0d after fill",
                            c, k % 8, b, offset));
            st_state[k] = S_LOST;
          end
        end
        S_FRAME: begin
          st_bytes[k].push_back(b);
          if (st_id[k] < 0) identify(c, k);
          else if (st_bytes[k].size() == st_total[k]) complete(c, k);
        end
        default: ;
      endcase
    endfunction

    function void identify(int c, int k);
      int       id;
      cwp_frame f;
      byte unsigned b0;
      b0 = st_bytes[k][0];
      id = -1;
      if (b0 == LONG_LEAD) begin
        if (st_bytes[k].size() < 5) return;
        id = {st_bytes[k][1], st_bytes[k][2], st_bytes[k][3], st_bytes[k][4]};
      end else if (b0 >= 8'h40 && b0 <= 8'h7F) begin
        if (short_tags.exists(c * 256 + (b0 & 8'h3F))) id = short_tags[c * 256 + (b0 & 8'h3F)];
      end
      if (id < 0 || !registry.exists(id)) begin
        error($sformatf("chan %0d profile %0d: frame start 0x%02h with no known frame (id %0d)",
                        c, k % 8, b0, id));
        st_state[k] = S_LOST;
        return;
      end
      f = registry[id];
      if (f.chan != c || (f.profile >= 0 && f.profile != k % 8)) begin
        error($sformatf("frame %0d of queue %0d (chan %0d profile %0d) found in chan %0d profile %0d",
                        id, f.queue, f.chan, f.profile, c, k % 8));
      end
      st_id[k]    = id;
      st_total[k] = f.len + 4;
      starts[k].push_back(id);
      if (st_bytes[k].size() == st_total[k]) complete(c, k);
    endfunction

    function void complete(int c, int k);
      cwp_frame     f;
      byte unsigned got[];
      bit           is_plain;
      bit           is_marked;
      logic [31:0]  crc;
      logic [31:0]  crc_got;
      int           diff;
      f = registry[st_id[k]];
      got = new[f.len];
      for (int i = 0; i < f.len; i++) got[i] = st_bytes[k][i];
      is_plain  = 1;
      is_marked = f.mark_visible;
      diff      = -1;
      for (int i = 0; i < f.len; i++) begin
        if (got[i] != f.plain[i]) begin
          is_plain = 0;
          if (diff < 0) diff = i;
        end
        if (got[i] != f.marked[i]) is_marked = 0;
      end
      if (!is_plain && !is_marked) begin
        error($sformatf("frame %0d queue %0d len %0d: byte %0d is 0x%02h, expected 0x%02h (first of the differences)",
                        f.id, f.queue, f.len, diff, got[diff], f.plain[diff]));
      end
      crc = crc32(got, f.len);
      crc_got = {st_bytes[k][f.len+3], st_bytes[k][f.len+2], st_bytes[k][f.len+1], st_bytes[k][f.len]};
      if (crc_got != crc) begin
        error($sformatf("frame %0d queue %0d len %0d: CRC 0x%08h, expected 0x%08h", f.id, f.queue, f.len, crc_got, crc));
      end
      if (is_marked && !is_plain && f.header_whole()) begin
        if (ipv4_sum(got, (int'(f.ecn_offset) | 1) - 1) != 16'hFFFF) begin
          error($sformatf("frame %0d: IPv4 header checksum of the marked frame does not validate", f.id));
        end
      end
      frame_count++;
      done_id.push_back(f.id);
      done_marked.push_back(is_marked && !is_plain);
      st_state[k] = S_BOUNDARY;
      st_id[k]    = -1;
      st_bytes[k].delete();
    endfunction
  endclass

endpackage
