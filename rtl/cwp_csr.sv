// ---------------------------------------------------------------
// cwp_csr.sv  Register port and configuration registers
// ---------------------------------------------------------------
module cwp_csr
  import cwp_pkg::*;
#(
  parameter int PROFILES = 4
) (
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [9:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic        csr_error,
  output logic [31:0] csr_rdata,

  input  logic        clear_done,
  output logic        enable,
  output logic [15:0] step_thresh,
  output logic [15:0] pi_target,
  output logic [7:0]  pi_alpha,
  output logic [7:0]  pi_beta,
  output logic [7:0]  coupling,
  output logic [7:0]  ll_weight,
  output logic [15:0] sweep_gap,
  output logic        lfsr_write,
  output logic [31:0] lfsr_seed,
  input  logic [31:0] lfsr_state,

  input  logic        mark_event,
  input  logic        drop_event,
  input  logic        stray_event,
  input  logic        link_error_event,
  input  logic [3:0]  ring_word_count,
  input  logic        loop_sample_valid,
  input  logic [3:0]  loop_sample,

  output logic        bind_write,
  output logic [8:0]  bind_asf,
  output logic [2:0]  bind_profile,
  input  logic        bind_done,
  input  logic        bind_refused,
  input  logic [2:0]  bind_read_profile,
  output logic        qstate_read,
  output logic [9:0]  qstate_queue,
  input  logic        qstate_valid,
  input  logic [63:0] qstate_data
);

  // Crossing between the two sides
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        result_error;
  logic [31:0] result_rdata;

  cwp_csr_cfg u_cfg (
    .clk             (cfg_clk),
    .reset           (cfg_reset),
    .scan_en         (scan_en),
    .csr_req         (csr_req),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_error       (csr_error),
    .csr_rdata       (csr_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .result_error    (result_error),
    .result_rdata    (result_rdata),
    .clear_done      (clear_done)
  );

  cwp_csr_core #(
    .PROFILES (PROFILES)
  ) u_core (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .result_error      (result_error),
    .result_rdata      (result_rdata),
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

endmodule
