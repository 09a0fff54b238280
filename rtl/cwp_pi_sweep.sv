// ---------------------------------------------------------------
// cwp_pi_sweep.sv  Background PI update of the queue state
// ---------------------------------------------------------------
module cwp_pi_sweep (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        enable,
  input  logic        clear_done,
  input  logic [15:0] ts_now,
  input  logic [15:0] sweep_gap,
  input  logic [15:0] pi_target,
  input  logic [7:0]  pi_alpha,
  input  logic [7:0]  pi_beta,
  input  logic [7:0]  coupling,

  output logic [9:0]  lookup_queue,
  input  logic [1:0]  lookup_count,
  input  logic        lookup_head,

  output logic        dcache_read,
  output logic [9:0]  dcache_queue,
  output logic        dcache_slot,
  input  logic        dcache_grant,
  input  logic [15:0] dcache_enq_time,

  output logic        qstate_read,
  output logic        qstate_write,
  output logic [8:0]  qstate_asf,
  output logic [63:0] qstate_classic,
  output logic [63:0] qstate_coupled,
  input  logic        qstate_grant,
  input  logic [15:0] qstate_base,
  input  logic [15:0] qstate_delay
);

  localparam int COMPUTE_CYCLES = 8;

  typedef enum logic [2:0] {
    SWEEP_IDLE       = 3'd0,
    SWEEP_STATE_READ = 3'd1,
    SWEEP_HEAD_READ  = 3'd2,
    SWEEP_HEAD_WAIT  = 3'd3,
    SWEEP_HEAD_DATA  = 3'd4,
    SWEEP_COMPUTE    = 3'd5,
    SWEEP_WRITE      = 3'd6,
    SWEEP_LOOKUP     = 3'd7
  } sweep_state_t;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ---------------------------------------------------------------
  // Gap timer
  // ---------------------------------------------------------------
  // The timer rests at zero, so the first update starts as soon as the
  // sweep runs. An expiry during an update is kept in due, and the next
  // update starts when the current one ends. Further expiries in that time
  // are merged.
  logic        running;
  logic [15:0] gap_remaining;
  logic        gap_expired;
  logic        due;
  logic        start;

  assign running     = enable & clear_done & (sweep_gap != 16'd0);
  assign gap_expired = running & (gap_remaining[15:1] == 15'd0);

  always_ff @(posedge clk) begin
    if (reset_q || !running) begin
      gap_remaining <= 16'd0;
    end else if (gap_expired) begin
      gap_remaining <= sweep_gap;
    end else begin
      gap_remaining <= gap_remaining - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q || !running) begin
      due <= 1'b0;
    end else if (gap_expired) begin
      due <= 1'b1;
    end else if (start) begin
      due <= 1'b0;
    end
  end

  // ---------------------------------------------------------------
  // Update sequence
  // ---------------------------------------------------------------
  sweep_state_t state;
  logic [8:0]   asf;
  logic [2:0]   compute_count;
  logic         head_present;
  logic         head_slot;
  logic [15:0]  delay;

  assign start        = (state == SWEEP_IDLE) & due;
  assign head_present = (lookup_count != 2'd0);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      state <= SWEEP_IDLE;
      asf   <= '0;
    end else begin
      case (state)
        SWEEP_IDLE: begin
          if (due) begin
            state <= SWEEP_STATE_READ;
          end
        end
        SWEEP_STATE_READ: begin
          if (qstate_grant) begin
            state <= SWEEP_LOOKUP;
          end
        end
        SWEEP_LOOKUP: begin
          state <= SWEEP_HEAD_READ;
        end
        SWEEP_HEAD_READ: begin
          if (!head_present) begin
            state <= SWEEP_COMPUTE;
          end else if (dcache_grant && (lookup_head == head_slot)) begin
            state <= SWEEP_HEAD_WAIT;
          end
        end
        SWEEP_HEAD_WAIT: begin
          state <= SWEEP_HEAD_DATA;
        end
        SWEEP_HEAD_DATA: begin
          state <= SWEEP_COMPUTE;
        end
        SWEEP_COMPUTE: begin
          if (compute_count == 3'(COMPUTE_CYCLES - 1)) begin
            state <= SWEEP_WRITE;
          end
        end
        SWEEP_WRITE: begin
          if (qstate_grant) begin
            state <= SWEEP_IDLE;
            asf   <= asf + 9'd1;
          end
        end
        default: begin
          state <= SWEEP_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == SWEEP_COMPUTE) begin
      compute_count <= compute_count + 3'd1;
    end else begin
      compute_count <= '0;
    end
  end

  // Delay of the classic head, zero for an empty queue
  always_ff @(posedge clk) begin
    if (state == SWEEP_HEAD_READ && !head_present) begin
      delay <= 16'd0;
    end else if (state == SWEEP_HEAD_DATA) begin
      delay <= ts_now - dcache_enq_time;
    end
  end

  // ---------------------------------------------------------------
  // Memory requests
  // ---------------------------------------------------------------
  // The scheduler's lookup is two cycles deep, and the head slot is
  // registered once more before it addresses the bank. The asf is steady for
  // at least three cycles before the head read, and a grant counts only if
  // the looked-up head still matches, so the count and head are those of at
  // most three cycles before the read. The read is requested even for an
  // empty queue, which keeps the count lookup out of the bank arbitration.
  always_ff @(posedge clk) begin
    head_slot <= lookup_head;
  end

  assign lookup_queue = {asf, 1'b0};
  assign dcache_queue = {asf, 1'b0};
  assign dcache_slot  = head_slot;
  assign dcache_read  = (state == SWEEP_HEAD_READ);
  assign qstate_read  = (state == SWEEP_STATE_READ);
  assign qstate_write = (state == SWEEP_WRITE);
  assign qstate_asf   = asf;

  // ---------------------------------------------------------------
  // PI arithmetic
  // ---------------------------------------------------------------
  // The stages load only while computing, one stage a cycle. The delay and
  // the old word hold still meanwhile, so the last stage is settled when the
  // write is made. A gain written during an update may reach only the later
  // stages of that update.
  logic gated_clk;

  cwp_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (state == SWEEP_COMPUTE),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Errors, offset by 65536 so that they are positive
  logic [16:0] error_target;
  logic [16:0] error_change;

  always_ff @(posedge gated_clk) begin
    error_target <= {1'b1, delay} - {1'b0, pi_target};
    error_change <= {1'b1, delay} - {1'b0, qstate_delay};
  end

  // Gain products by nibble, with the offset taken out of their sum
  logic [20:0] target_high;
  logic [20:0] target_low;
  logic [20:0] change_high;
  logic [20:0] change_low;
  logic [8:0]  gain_sum;

  always_ff @(posedge gated_clk) begin
    target_high <= error_target * pi_alpha[7:4];
    target_low  <= error_target * pi_alpha[3:0];
    change_high <= error_change * pi_beta[7:4];
    change_low  <= error_change * pi_beta[3:0];
    gain_sum    <= {1'b0, pi_alpha} + {1'b0, pi_beta};
  end

  // Gain terms, then the step
  logic [24:0]        target_sum;
  logic [25:0]        change_sum;
  logic [25:0]        step_sum;
  logic signed [21:0] step;

  always_ff @(posedge gated_clk) begin
    target_sum <= {target_high, 4'd0} + {4'd0, target_low};
    change_sum <= {1'b0, change_high, 4'd0} + {5'd0, change_low} - {1'b0, gain_sum, 16'd0};
  end

  assign step_sum = {1'b0, target_sum} + change_sum;

  always_ff @(posedge gated_clk) begin
    step <= $signed(22'(step_sum >> 4));
  end

  // New base probability, clamped to 0..65535
  logic signed [22:0] base_sum;
  logic [15:0]        base;

  always_ff @(posedge gated_clk) begin
    base_sum <= $signed({7'd0, qstate_base}) + step;
  end

  always_ff @(posedge gated_clk) begin
    if (base_sum[22]) begin
      base <= 16'd0;
    end else if (base_sum[21:16] != 6'd0) begin
      base <= 16'hFFFF;
    end else begin
      base <= base_sum[15:0];
    end
  end

  // Square and coupling products by nibble
  logic [19:0] square_part [4];
  logic [19:0] coupled_low;
  logic [19:0] coupled_high;

  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < 4; n++) begin
      square_part[n] <= base * base[4*n +: 4];
    end
    coupled_low  <= base * coupling[3:0];
    coupled_high <= base * coupling[7:4];
  end

  // Probabilities
  logic [31:0] square;
  logic [23:0] coupled;
  logic [19:0] coupled_shifted;
  logic [15:0] p_classic;
  logic [15:0] p_coupled;

  assign square          = {12'd0, square_part[0]} + {8'd0, square_part[1], 4'd0} + {4'd0, square_part[2], 8'd0} + {square_part[3], 12'd0};
  assign coupled         = {4'd0, coupled_low} + {coupled_high, 4'd0};
  assign coupled_shifted = 20'(coupled >> 4);

  always_ff @(posedge gated_clk) begin
    p_classic <= 16'(square >> 16);
    if (coupled_shifted[19:16] != 4'd0) begin
      p_coupled <= 16'hFFFF;
    end else begin
      p_coupled <= coupled_shifted[15:0];
    end
  end

  // ---------------------------------------------------------------
  // Queue-state words
  // ---------------------------------------------------------------
  assign qstate_classic = {16'd0, delay, base, p_classic};
  assign qstate_coupled = {48'd0, p_coupled};

endmodule
