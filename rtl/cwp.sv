// ---------------------------------------------------------------
// cwp.sv  Downhaul-CWP scheduler and codeword packer top
// ---------------------------------------------------------------
module cwp
  import cwp_pkg::*;
#(
  parameter int PROFILES = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic        dl_valid,
  output logic        dl_ready,
  input  logic [9:0]  dl_queue,
  input  logic [63:0] dl_desc,
  output logic        dl_pop_valid,
  output logic [9:0]  dl_pop_queue,
  output logic        dl_pop_drop,
  output logic        dl_resync,

  output logic        pb_req_valid,
  output logic [25:0] pb_req_addr,
  output logic [2:0]  pb_req_words,
  input  logic        pb_rvalid,
  input  logic [63:0] pb_rdata,

  input  logic        phy_rd_req,
  input  logic [2:0]  phy_rd_chan,
  output logic        phy_rd_valid,
  output logic        phy_rd_first,
  output logic [2:0]  phy_rd_profile,
  output logic [10:0] phy_rd_ffp,
  output logic [63:0] phy_rd_data,

  input  logic [15:0] ts_time,

  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [9:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic        csr_error,
  output logic [31:0] csr_rdata
);

  localparam int SLOTS = CHANNELS * PROFILES;

  // Resets
  logic core_reset;
  logic cfg_reset;

  cwp_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  cwp_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .scan_mode (scan_mode),
    .reset     (cfg_reset)
  );

  // Scan outputs are stitched in the layout
  assign scan_out = '0;

  // Timestamp pin register
  logic [15:0] ts_now;

  always_ff @(posedge core_clk) begin
    ts_now <= ts_time;
  end

  // Configuration
  logic        enable;
  logic        clear_done;
  logic [15:0] step_thresh;
  logic [15:0] pi_target;
  logic [7:0]  pi_alpha;
  logic [7:0]  pi_beta;
  logic [7:0]  coupling;
  logic [7:0]  ll_weight;
  logic [15:0] sweep_gap;
  logic        lfsr_write;
  logic [31:0] lfsr_seed;
  logic [31:0] lfsr_state;

  // Event counts
  logic        mark_event;
  logic        drop_event;
  logic        stray_event;
  logic        link_error_event;
  logic [3:0]  ring_word_count;
  logic        loop_sample_valid;
  logic [3:0]  loop_sample;

  // Binding and queue-state access
  logic        bind_write;
  logic [8:0]  bind_asf;
  logic [2:0]  bind_profile;
  logic        bind_done;
  logic        bind_refused;
  logic [2:0]  bind_read_profile;
  logic        qstate_read;
  logic [9:0]  qstate_queue;
  logic        qstate_valid;
  logic [63:0] qstate_data;

  // Descriptor cache ports
  logic        dcache_dec_read;
  logic [9:0]  dcache_dec_queue;
  logic        dcache_dec_slot;
  logic [63:0] dcache_dec_data;
  logic        dcache_ins_write;
  logic [9:0]  dcache_ins_queue;
  logic        dcache_ins_slot;
  logic [63:0] dcache_ins_desc;
  logic        dcache_ins_grant;

  // Queue-state decision read
  logic        qstate_dec_read;
  logic [9:0]  qstate_dec_queue;
  logic [63:0] qstate_dec_data;

  // Count lookup for the sweep
  logic [9:0]  lookup_queue;
  logic [1:0]  lookup_count;
  logic        lookup_head;

  // Packer requests and scheduler answers
  logic             frame_req;
  logic [2:0]       frame_req_chan;
  logic [2:0]       frame_req_prof;
  logic             prof_req;
  logic [2:0]       prof_req_chan;
  logic [SLOTS-1:0] ctx_unfinished;
  logic [SLOTS-1:0] ctx_unfinished_ll;
  logic             prof_grant;
  logic [2:0]       prof_grant_chan;
  logic [2:0]       prof_grant_prof;
  logic             decision_valid;
  logic [2:0]       decision_chan;
  logic [9:0]       decision_queue;
  action_t          decision_action;
  logic [25:0]      decision_ptr;
  logic [10:0]      decision_len;
  logic [6:0]       decision_ecn_offset;

  // Decision side internals
  logic       insert_valid;
  logic [9:0] insert_queue;
  logic [9:0] ins_lookup_queue;
  logic [1:0] ins_lookup_count;
  logic       ins_lookup_head;

  // Pick to marking
  logic       pick_valid;
  logic [2:0] pick_chan;
  logic [9:0] pick_queue;
  logic       pick_none;
  logic [3:0] pick_cycles;

  // Sweep memory ports
  logic        sweep_dcache_read;
  logic [9:0]  sweep_dcache_queue;
  logic        sweep_dcache_slot;
  logic        sweep_dcache_grant;
  logic [15:0] sweep_dcache_enq_time;
  logic        sweep_qstate_read;
  logic        sweep_qstate_write;
  logic [8:0]  sweep_qstate_asf;
  logic [63:0] sweep_qstate_classic;
  logic [63:0] sweep_qstate_coupled;
  logic        sweep_qstate_grant;
  logic [15:0] sweep_qstate_base;
  logic [15:0] sweep_qstate_delay;

  // Packer to rings
  logic [1:0]          ring_write;
  logic [2:0]          ring_write_chan;
  logic [63:0]         ring_write_data0;
  logic [63:0]         ring_write_data1;
  logic                ring_write_fill;
  logic                ring_header_push;
  logic [2:0]          ring_header_chan;
  logic [2:0]          ring_header_profile;
  logic [10:0]         ring_header_ffp;
  logic [CHANNELS-1:0] ring_drain;
  logic                ring_read_valid;
  logic [2:0]          ring_read_chan;

  // Register port
  cwp_csr #(
    .PROFILES (PROFILES)
  ) u_csr (
    .cfg_clk           (cfg_clk),
    .cfg_reset         (cfg_reset),
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .csr_req           (csr_req),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_error         (csr_error),
    .csr_rdata         (csr_rdata),
    .clear_done        (clear_done),
    .enable            (enable),
    .step_thresh       (step_thresh),
    .pi_target         (pi_target),
    .pi_alpha          (pi_alpha),
    .pi_beta           (pi_beta),
    .coupling          (coupling),
    .ll_weight         (ll_weight),
    .sweep_gap         (sweep_gap),
    .lfsr_write        (lfsr_write),
    .lfsr_seed         (lfsr_seed),
    .lfsr_state        (lfsr_state),
    .mark_event        (mark_event),
    .drop_event        (drop_event),
    .stray_event       (stray_event),
    .link_error_event  (link_error_event),
    .ring_word_count   (ring_word_count),
    .loop_sample_valid (loop_sample_valid),
    .loop_sample       (loop_sample),
    .bind_write        (bind_write),
    .bind_asf          (bind_asf),
    .bind_profile      (bind_profile),
    .bind_done         (bind_done),
    .bind_refused      (bind_refused),
    .bind_read_profile (bind_read_profile),
    .qstate_read       (qstate_read),
    .qstate_queue      (qstate_queue),
    .qstate_valid      (qstate_valid),
    .qstate_data       (qstate_data)
  );

  // Decision side: ingress, counts, picks and marking
  cwp_dl_ingress u_dl_ingress (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .dl_valid         (dl_valid),
    .dl_ready         (dl_ready),
    .dl_queue         (dl_queue),
    .dl_desc          (dl_desc),
    .dl_resync        (dl_resync),
    .enable           (enable),
    .clear_done       (clear_done),
    .link_error_event (link_error_event),
    .lookup_queue     (ins_lookup_queue),
    .lookup_count     (ins_lookup_count),
    .lookup_head      (ins_lookup_head),
    .insert_valid     (insert_valid),
    .insert_queue     (insert_queue),
    .ins_write        (dcache_ins_write),
    .ins_queue        (dcache_ins_queue),
    .ins_slot         (dcache_ins_slot),
    .ins_desc         (dcache_ins_desc),
    .ins_grant        (dcache_ins_grant)
  );

  cwp_sched #(
    .PROFILES (PROFILES)
  ) u_sched (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .ll_weight           (ll_weight),
    .bind_write          (bind_write),
    .bind_asf            (bind_asf),
    .bind_profile        (bind_profile),
    .bind_done           (bind_done),
    .bind_refused        (bind_refused),
    .bind_read_profile   (bind_read_profile),
    .insert_valid        (insert_valid),
    .insert_queue        (insert_queue),
    .ins_lookup_queue    (ins_lookup_queue),
    .ins_lookup_count    (ins_lookup_count),
    .ins_lookup_head     (ins_lookup_head),
    .lookup_queue        (lookup_queue),
    .lookup_count        (lookup_count),
    .lookup_head         (lookup_head),
    .frame_req           (frame_req),
    .frame_req_chan      (frame_req_chan),
    .frame_req_prof      (frame_req_prof),
    .prof_req            (prof_req),
    .prof_req_chan       (prof_req_chan),
    .ctx_unfinished      (ctx_unfinished),
    .ctx_unfinished_ll   (ctx_unfinished_ll),
    .prof_grant          (prof_grant),
    .prof_grant_chan     (prof_grant_chan),
    .prof_grant_prof     (prof_grant_prof),
    .pop_valid           (dl_pop_valid),
    .pop_asf             (dl_pop_queue[9:1]),
    .pick_valid          (pick_valid),
    .pick_chan           (pick_chan),
    .pick_queue          (pick_queue),
    .pick_none           (pick_none),
    .pick_cycles         (pick_cycles),
    .dcache_read         (dcache_dec_read),
    .dcache_queue        (dcache_dec_queue),
    .dcache_slot         (dcache_dec_slot),
    .qstate_dec_read     (qstate_dec_read),
    .qstate_dec_queue    (qstate_dec_queue)
  );

  cwp_mark u_mark (
    .clk                 (core_clk),
    .reset               (core_reset),
    .ts_now              (ts_now),
    .step_thresh         (step_thresh),
    .lfsr_write          (lfsr_write),
    .lfsr_seed           (lfsr_seed),
    .lfsr_state          (lfsr_state),
    .pick_valid          (pick_valid),
    .pick_chan           (pick_chan),
    .pick_queue          (pick_queue),
    .pick_none           (pick_none),
    .pick_cycles         (pick_cycles),
    .dcache_data         (dcache_dec_data),
    .qstate_data         (qstate_dec_data),
    .decision_valid      (decision_valid),
    .decision_chan       (decision_chan),
    .decision_queue      (decision_queue),
    .decision_action     (decision_action),
    .decision_ptr        (decision_ptr),
    .decision_len        (decision_len),
    .decision_ecn_offset (decision_ecn_offset),
    .mark_event          (mark_event),
    .drop_event          (drop_event),
    .loop_sample_valid   (loop_sample_valid),
    .loop_sample         (loop_sample)
  );

  // Memories and the background sweep
  cwp_dcache u_dcache (
    .clk            (core_clk),
    .reset          (core_reset),
    .dec_read       (dcache_dec_read),
    .dec_queue      (dcache_dec_queue),
    .dec_slot       (dcache_dec_slot),
    .dec_data       (dcache_dec_data),
    .ins_write      (dcache_ins_write),
    .ins_queue      (dcache_ins_queue),
    .ins_slot       (dcache_ins_slot),
    .ins_desc       (dcache_ins_desc),
    .ins_grant      (dcache_ins_grant),
    .sweep_read     (sweep_dcache_read),
    .sweep_queue    (sweep_dcache_queue),
    .sweep_slot     (sweep_dcache_slot),
    .sweep_grant    (sweep_dcache_grant),
    .sweep_enq_time (sweep_dcache_enq_time)
  );

  cwp_qstate u_qstate (
    .clk            (core_clk),
    .reset          (core_reset),
    .dec_read       (qstate_dec_read),
    .dec_queue      (qstate_dec_queue),
    .dec_data       (qstate_dec_data),
    .sweep_read     (sweep_qstate_read),
    .sweep_write    (sweep_qstate_write),
    .sweep_asf      (sweep_qstate_asf),
    .sweep_classic  (sweep_qstate_classic),
    .sweep_coupled  (sweep_qstate_coupled),
    .sweep_grant    (sweep_qstate_grant),
    .sweep_base     (sweep_qstate_base),
    .sweep_delay    (sweep_qstate_delay),
    .clear_done     (clear_done),
    .debug_read     (qstate_read),
    .debug_queue    (qstate_queue),
    .debug_valid    (qstate_valid),
    .debug_data     (qstate_data)
  );

  cwp_pi_sweep u_pi_sweep (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .enable          (enable),
    .clear_done      (clear_done),
    .ts_now          (ts_now),
    .sweep_gap       (sweep_gap),
    .pi_target       (pi_target),
    .pi_alpha        (pi_alpha),
    .pi_beta         (pi_beta),
    .coupling        (coupling),
    .lookup_queue    (lookup_queue),
    .lookup_count    (lookup_count),
    .lookup_head     (lookup_head),
    .dcache_read     (sweep_dcache_read),
    .dcache_queue    (sweep_dcache_queue),
    .dcache_slot     (sweep_dcache_slot),
    .dcache_grant    (sweep_dcache_grant),
    .dcache_enq_time (sweep_dcache_enq_time),
    .qstate_read     (sweep_qstate_read),
    .qstate_write    (sweep_qstate_write),
    .qstate_asf      (sweep_qstate_asf),
    .qstate_classic  (sweep_qstate_classic),
    .qstate_coupled  (sweep_qstate_coupled),
    .qstate_grant    (sweep_qstate_grant),
    .qstate_base     (sweep_qstate_base),
    .qstate_delay    (sweep_qstate_delay)
  );

  // Packer and rings
  cwp_pack #(
    .PROFILES (PROFILES)
  ) u_pack (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .enable              (enable),
    .frame_req           (frame_req),
    .frame_req_chan      (frame_req_chan),
    .frame_req_prof      (frame_req_prof),
    .prof_req            (prof_req),
    .prof_req_chan       (prof_req_chan),
    .ctx_unfinished      (ctx_unfinished),
    .ctx_unfinished_ll   (ctx_unfinished_ll),
    .prof_grant          (prof_grant),
    .prof_grant_chan     (prof_grant_chan),
    .prof_grant_prof     (prof_grant_prof),
    .decision_valid      (decision_valid),
    .decision_chan       (decision_chan),
    .decision_queue      (decision_queue),
    .decision_action     (decision_action),
    .decision_ptr        (decision_ptr),
    .decision_len        (decision_len),
    .decision_ecn_offset (decision_ecn_offset),
    .dl_pop_valid        (dl_pop_valid),
    .dl_pop_queue        (dl_pop_queue),
    .dl_pop_drop         (dl_pop_drop),
    .pb_req_valid        (pb_req_valid),
    .pb_req_addr         (pb_req_addr),
    .pb_req_words        (pb_req_words),
    .pb_rvalid           (pb_rvalid),
    .pb_rdata            (pb_rdata),
    .stray_event         (stray_event),
    .ring_write          (ring_write),
    .ring_write_chan     (ring_write_chan),
    .ring_write_data0    (ring_write_data0),
    .ring_write_data1    (ring_write_data1),
    .ring_write_fill     (ring_write_fill),
    .ring_header_push    (ring_header_push),
    .ring_header_chan    (ring_header_chan),
    .ring_header_profile (ring_header_profile),
    .ring_header_ffp     (ring_header_ffp),
    .ring_drain          (ring_drain),
    .ring_read_valid     (ring_read_valid),
    .ring_read_chan      (ring_read_chan)
  );

  cwp_ring u_ring (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .phy_rd_req          (phy_rd_req),
    .phy_rd_chan         (phy_rd_chan),
    .phy_rd_valid        (phy_rd_valid),
    .phy_rd_first        (phy_rd_first),
    .phy_rd_profile      (phy_rd_profile),
    .phy_rd_ffp          (phy_rd_ffp),
    .phy_rd_data         (phy_rd_data),
    .ring_write          (ring_write),
    .ring_write_chan     (ring_write_chan),
    .ring_write_data0    (ring_write_data0),
    .ring_write_data1    (ring_write_data1),
    .ring_write_fill     (ring_write_fill),
    .ring_header_push    (ring_header_push),
    .ring_header_chan    (ring_header_chan),
    .ring_header_profile (ring_header_profile),
    .ring_header_ffp     (ring_header_ffp),
    .ring_drain          (ring_drain),
    .ring_read_valid     (ring_read_valid),
    .ring_read_chan      (ring_read_chan),
    .ring_word_count     (ring_word_count)
  );

endmodule
