// ---------------------------------------------------------------
// cwp_csr_core.sv  Configuration registers and counters on core_clk
// ---------------------------------------------------------------
module cwp_csr_core
  import cwp_pkg::*;
#(
  parameter int PROFILES = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic        result_error,
  output logic [31:0] result_rdata,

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

  // The binding table answers a read from its registered index, so the
  // profile is sampled a few cycles after the index settles.
  localparam logic [1:0] BIND_READ_CYCLES = 2'd3;

  typedef enum logic [2:0] {
    IDLE            = 3'd0,
    EXECUTE         = 3'd1,
    BIND_WRITE_WAIT = 3'd2,
    BIND_READ_WAIT  = 3'd3,
    QSTATE_WAIT     = 3'd4,
    ACKNOWLEDGE     = 3'd5
  } state_t;

  state_t state;
  state_t state_next;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ---------------------------------------------------------------
  // Request synchronizer and command capture
  // ---------------------------------------------------------------
  logic request_sync;

  cwp_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .reset    (reset_q),
    .async_in (request),
    .sync_out (request_sync)
  );

  // No access starts during the clear pass. The cfg side refuses it once
  // it has seen clear_done low and withdraws the request.
  logic start;
  logic command_clk;
  logic command_write;
  logic [9:0]  command_address;
  logic [31:0] command_wdata;

  assign start = (state == IDLE) & request_sync & clear_done;

  cwp_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write   <= request_write;
    command_address <= request_address;
    command_wdata   <= request_wdata;
  end

  // ---------------------------------------------------------------
  // Decode and read multiplexer
  // ---------------------------------------------------------------
  logic [31:0] marks;
  logic [31:0] drops;
  logic [31:0] stray_returns;
  logic [31:0] link_errors;
  logic [31:0] ring_words;
  logic [3:0]  loop_max;
  logic [9:0]  qstate_select;
  logic [63:0] qstate_word;

  logic [31:0] read_data;
  logic        read_mapped;
  logic        write_allowed;

  always_comb begin
    read_data     = '0;
    read_mapped   = 1'b1;
    write_allowed = 1'b0;
    case (command_address)
      ADDR_ID: begin
        read_data = BLOCK_ID;
      end
      ADDR_CTRL: begin
        read_data[0]  = enable;
        write_allowed = 1'b1;
      end
      ADDR_STATUS: begin
        read_data[0] = clear_done;
        read_data[1] = enable;
      end
      ADDR_LFSR: begin
        read_data     = lfsr_state;
        write_allowed = |command_wdata;
      end
      ADDR_STEP_THRESH: begin
        read_data[15:0] = step_thresh;
        write_allowed   = 1'b1;
      end
      ADDR_PI_TARGET: begin
        read_data[15:0] = pi_target;
        write_allowed   = 1'b1;
      end
      ADDR_PI_GAIN: begin
        read_data[7:0]  = pi_alpha;
        read_data[15:8] = pi_beta;
        write_allowed   = 1'b1;
      end
      ADDR_COUPLING: begin
        read_data[7:0] = coupling;
        write_allowed  = 1'b1;
      end
      ADDR_LL_WEIGHT: begin
        read_data[7:0] = ll_weight;
        write_allowed  = 1'b1;
      end
      ADDR_SWEEP_GAP: begin
        read_data[15:0] = sweep_gap;
        write_allowed   = 1'b1;
      end
      ADDR_RAMP_MIN: begin
        write_allowed = 1'b1;
      end
      ADDR_MARKS: begin
        read_data = marks;
      end
      ADDR_DROPS: begin
        read_data = drops;
      end
      ADDR_STRAY: begin
        read_data = stray_returns;
      end
      ADDR_LINK_ERRORS: begin
        read_data = link_errors;
      end
      ADDR_RING_WORDS: begin
        read_data = ring_words;
      end
      ADDR_LOOP_MAX: begin
        read_data[3:0] = loop_max;
      end
      ADDR_QSTATE_SEL: begin
        read_data[9:0] = qstate_select;
        write_allowed  = 1'b1;
      end
      ADDR_QSTATE_LO: begin
        read_data = qstate_word[31:0];
      end
      ADDR_QSTATE_HI: begin
        read_data = qstate_word[63:32];
      end
      default: begin
        read_mapped = command_address[9];
      end
    endcase
  end

  // ---------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------
  logic       execute;
  logic       bind_access;
  logic       bind_value_refused;
  logic       bind_write_start;
  logic       bind_read_start;
  logic       qstate_start;
  logic       write_strobe;
  logic       busy;
  logic       dropped;
  logic [1:0] wait_count;

  logic        finish;
  logic        finish_error;
  logic [31:0] finish_rdata;
  logic        acknowledge_load;

  assign execute            = (state == EXECUTE);
  assign bind_access        = command_address[9];
  assign bind_value_refused = (command_wdata >= 32'(PROFILES));
  assign bind_write_start   = execute & bind_access & command_write & ~bind_value_refused;
  assign bind_read_start    = execute & bind_access & ~command_write;
  assign qstate_start       = execute & command_write & (command_address == ADDR_QSTATE_SEL);
  assign write_strobe       = execute & command_write & write_allowed;

  always_comb begin
    finish       = 1'b0;
    finish_error = 1'b0;
    finish_rdata = '0;
    case (state)
      EXECUTE: begin
        finish = ~bind_write_start & ~bind_read_start & ~qstate_start;
        if (bind_access) begin
          finish_error = 1'b1;
        end else if (command_write) begin
          finish_error = ~write_allowed;
        end else begin
          finish_error = ~read_mapped;
          finish_rdata = read_data;
        end
      end
      BIND_WRITE_WAIT: begin
        finish       = bind_done;
        finish_error = bind_refused;
      end
      BIND_READ_WAIT: begin
        finish            = (wait_count == 2'd0);
        finish_rdata[2:0] = bind_read_profile;
      end
      QSTATE_WAIT: begin
        finish = qstate_valid;
      end
      default: begin
        finish = 1'b0;
      end
    endcase
  end

  // An access whose request fell while it ran (a cfg reset) completes
  // without an acknowledge, so that a later request is never answered
  // with its result.
  assign busy             = (state != IDLE) & (state != ACKNOWLEDGE);
  assign acknowledge_load = finish & request_sync & ~dropped;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = EXECUTE;
        end
      end
      EXECUTE: begin
        if (bind_write_start) begin
          state_next = BIND_WRITE_WAIT;
        end else if (bind_read_start) begin
          state_next = BIND_READ_WAIT;
        end else if (qstate_start) begin
          state_next = QSTATE_WAIT;
        end
      end
      ACKNOWLEDGE: begin
        if (~request_sync) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = state;
      end
    endcase
    if (acknowledge_load) begin
      state_next = ACKNOWLEDGE;
    end else if (finish) begin
      state_next = IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      state       <= IDLE;
      acknowledge <= 1'b0;
      dropped     <= 1'b0;
      wait_count  <= 2'd0;
      bind_write  <= 1'b0;
      qstate_read <= 1'b0;
      lfsr_write  <= 1'b0;
    end else begin
      state       <= state_next;
      acknowledge <= (state_next == ACKNOWLEDGE);
      if (start) begin
        dropped <= 1'b0;
      end else if (busy & ~request_sync) begin
        dropped <= 1'b1;
      end
      if (bind_read_start) begin
        wait_count <= BIND_READ_CYCLES;
      end else if (wait_count != 2'd0) begin
        wait_count <= wait_count - 2'd1;
      end
      bind_write  <= bind_write_start;
      qstate_read <= qstate_start;
      lfsr_write  <= write_strobe & (command_address == ADDR_LFSR);
    end
  end

  // Result held for the cfg side
  logic result_clk;

  cwp_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (acknowledge_load),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_error <= finish_error;
    result_rdata <= finish_rdata;
  end

  // ---------------------------------------------------------------
  // Control register
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset_q) begin
      enable <= 1'b0;
    end else if (write_strobe & (command_address == ADDR_CTRL) & command_wdata[0]) begin
      enable <= 1'b1;
    end
  end

  // ---------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------
  logic step_thresh_load;
  logic pi_target_load;
  logic pi_gain_load;
  logic coupling_load;
  logic ll_weight_load;
  logic sweep_gap_load;
  logic step_thresh_clk;
  logic pi_target_clk;
  logic pi_gain_clk;
  logic coupling_clk;
  logic ll_weight_clk;
  logic sweep_gap_clk;

  assign step_thresh_load = reset_q | (write_strobe & (command_address == ADDR_STEP_THRESH));
  assign pi_target_load   = reset_q | (write_strobe & (command_address == ADDR_PI_TARGET));
  assign pi_gain_load     = reset_q | (write_strobe & (command_address == ADDR_PI_GAIN));
  assign coupling_load    = reset_q | (write_strobe & (command_address == ADDR_COUPLING));
  assign ll_weight_load   = reset_q | (write_strobe & (command_address == ADDR_LL_WEIGHT));
  assign sweep_gap_load   = reset_q | (write_strobe & (command_address == ADDR_SWEEP_GAP));

  cwp_clock_gate u_step_thresh_gate (
    .clk       (clk),
    .enable    (step_thresh_load),
    .scan_en   (scan_en),
    .gated_clk (step_thresh_clk)
  );

  always_ff @(posedge step_thresh_clk) begin
    if (reset_q) begin
      step_thresh <= STEP_THRESH_RESET;
    end else begin
      step_thresh <= command_wdata[15:0];
    end
  end

  cwp_clock_gate u_pi_target_gate (
    .clk       (clk),
    .enable    (pi_target_load),
    .scan_en   (scan_en),
    .gated_clk (pi_target_clk)
  );

  always_ff @(posedge pi_target_clk) begin
    if (reset_q) begin
      pi_target <= PI_TARGET_RESET;
    end else begin
      pi_target <= command_wdata[15:0];
    end
  end

  cwp_clock_gate u_pi_gain_gate (
    .clk       (clk),
    .enable    (pi_gain_load),
    .scan_en   (scan_en),
    .gated_clk (pi_gain_clk)
  );

  always_ff @(posedge pi_gain_clk) begin
    if (reset_q) begin
      pi_alpha <= ALPHA_RESET;
      pi_beta  <= BETA_RESET;
    end else begin
      pi_alpha <= command_wdata[7:0];
      pi_beta  <= command_wdata[15:8];
    end
  end

  cwp_clock_gate u_coupling_gate (
    .clk       (clk),
    .enable    (coupling_load),
    .scan_en   (scan_en),
    .gated_clk (coupling_clk)
  );

  always_ff @(posedge coupling_clk) begin
    if (reset_q) begin
      coupling <= COUPLING_RESET;
    end else begin
      coupling <= command_wdata[7:0];
    end
  end

  cwp_clock_gate u_ll_weight_gate (
    .clk       (clk),
    .enable    (ll_weight_load),
    .scan_en   (scan_en),
    .gated_clk (ll_weight_clk)
  );

  always_ff @(posedge ll_weight_clk) begin
    if (reset_q) begin
      ll_weight <= LL_WEIGHT_RESET;
    end else begin
      ll_weight <= command_wdata[7:0];
    end
  end

  cwp_clock_gate u_sweep_gap_gate (
    .clk       (clk),
    .enable    (sweep_gap_load),
    .scan_en   (scan_en),
    .gated_clk (sweep_gap_clk)
  );

  always_ff @(posedge sweep_gap_clk) begin
    if (reset_q) begin
      sweep_gap <= SWEEP_GAP_RESET;
    end else begin
      sweep_gap <= command_wdata[15:0];
    end
  end

  // ---------------------------------------------------------------
  // Random source seed and binding port
  // ---------------------------------------------------------------
  assign lfsr_seed    = command_wdata;
  assign bind_asf     = command_address[8:0];
  assign bind_profile = command_wdata[2:0];

  // ---------------------------------------------------------------
  // Queue-state debug read
  // ---------------------------------------------------------------
  logic qstate_select_clk;
  logic qstate_word_clk;

  cwp_clock_gate u_qstate_select_gate (
    .clk       (clk),
    .enable    (reset_q | qstate_start),
    .scan_en   (scan_en),
    .gated_clk (qstate_select_clk)
  );

  always_ff @(posedge qstate_select_clk) begin
    if (reset_q) begin
      qstate_select <= '0;
    end else begin
      qstate_select <= command_wdata[9:0];
    end
  end

  assign qstate_queue = qstate_select;

  cwp_clock_gate u_qstate_word_gate (
    .clk       (clk),
    .enable    (reset_q | ((state == QSTATE_WAIT) & qstate_valid)),
    .scan_en   (scan_en),
    .gated_clk (qstate_word_clk)
  );

  always_ff @(posedge qstate_word_clk) begin
    if (reset_q) begin
      qstate_word <= '0;
    end else begin
      qstate_word <= qstate_data;
    end
  end

  // ---------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------
  logic       mark_q;
  logic       drop_q;
  logic       stray_q;
  logic       link_error_q;
  logic [3:0] ring_word_count_q;
  logic       loop_sample_valid_q;
  logic [3:0] loop_sample_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      mark_q              <= 1'b0;
      drop_q              <= 1'b0;
      stray_q             <= 1'b0;
      link_error_q        <= 1'b0;
      ring_word_count_q   <= 4'd0;
      loop_sample_valid_q <= 1'b0;
      loop_sample_q       <= 4'd0;
    end else begin
      mark_q              <= mark_event;
      drop_q              <= drop_event;
      stray_q             <= stray_event;
      link_error_q        <= link_error_event;
      ring_word_count_q   <= ring_word_count;
      loop_sample_valid_q <= loop_sample_valid;
      loop_sample_q       <= loop_sample;
    end
  end

  cwp_csr_counter #(
    .STEP_BITS (1)
  ) u_marks (
    .clk   (clk),
    .reset (reset_q),
    .step  (mark_q),
    .count (marks)
  );

  cwp_csr_counter #(
    .STEP_BITS (1)
  ) u_drops (
    .clk   (clk),
    .reset (reset_q),
    .step  (drop_q),
    .count (drops)
  );

  cwp_csr_counter #(
    .STEP_BITS (1)
  ) u_stray_returns (
    .clk   (clk),
    .reset (reset_q),
    .step  (stray_q),
    .count (stray_returns)
  );

  cwp_csr_counter #(
    .STEP_BITS (1)
  ) u_link_errors (
    .clk   (clk),
    .reset (reset_q),
    .step  (link_error_q),
    .count (link_errors)
  );

  cwp_csr_counter #(
    .STEP_BITS (4)
  ) u_ring_words (
    .clk   (clk),
    .reset (reset_q),
    .step  (ring_word_count_q),
    .count (ring_words)
  );

  always_ff @(posedge clk) begin
    if (reset_q) begin
      loop_max <= '0;
    end else if (loop_sample_valid_q & (loop_sample_q > loop_max)) begin
      loop_max <= loop_sample_q;
    end
  end

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------
  bind_done_only_when_waiting : assert property (
    @(posedge clk) disable iff (reset_q)
    ~bind_done | (state == BIND_WRITE_WAIT)
  );

  qstate_valid_only_when_waiting : assert property (
    @(posedge clk) disable iff (reset_q)
    ~qstate_valid | (state == QSTATE_WAIT)
  );

  ring_words_within_burst : assert property (
    @(posedge clk) disable iff (reset_q)
    ring_word_count <= 4'd8
  );

endmodule
