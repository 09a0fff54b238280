// ---------------------------------------------------------------
// cwp_mark.sv  Sojourn, step mark and probability decision
// ---------------------------------------------------------------
module cwp_mark
  import cwp_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic [15:0] ts_now,
  input  logic [15:0] step_thresh,
  input  logic        lfsr_write,
  input  logic [31:0] lfsr_seed,
  output logic [31:0] lfsr_state,

  input  logic        pick_valid,
  input  logic [2:0]  pick_chan,
  input  logic [9:0]  pick_queue,
  input  logic        pick_none,
  input  logic [3:0]  pick_cycles,
  // Only the probability and the descriptor's used fields are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] dcache_data,
  input  logic [63:0] qstate_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        decision_valid,
  output logic [2:0]  decision_chan,
  output logic [9:0]  decision_queue,
  output action_t     decision_action,
  output logic [25:0] decision_ptr,
  output logic [10:0] decision_len,
  output logic [6:0]  decision_ecn_offset,

  output logic        mark_event,
  output logic        drop_event,
  output logic        loop_sample_valid,
  output logic [3:0]  loop_sample
);

  localparam int LOOP_LIMIT = 8;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ---------------------------------------------------------------
  // Pick held for the two cycles of the memory reads
  // ---------------------------------------------------------------
  logic       wait_valid [2];
  logic [2:0] wait_chan  [2];
  logic [9:0] wait_queue [2];
  logic       wait_none  [2];
  logic [3:0] wait_age   [2];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      wait_valid[0] <= 1'b0;
      wait_valid[1] <= 1'b0;
    end else begin
      wait_valid[0] <= pick_valid;
      wait_valid[1] <= wait_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    wait_chan[0]  <= pick_chan;
    wait_queue[0] <= pick_queue;
    wait_none[0]  <= pick_none;
    wait_age[0]   <= pick_cycles + 4'd1;
    wait_chan[1]  <= wait_chan[0];
    wait_queue[1] <= wait_queue[0];
    wait_none[1]  <= wait_none[0];
    wait_age[1]   <= wait_age[0] + 4'd1;
  end

  // ---------------------------------------------------------------
  // Random source
  // ---------------------------------------------------------------
  // Sixteen shifts unrolled, so synthesis flattens them into one XOR
  // network of the starting state
  function automatic logic [31:0] advance(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    for (int step = 0; step < 16; step++) begin
      next = {next[30:0], next[31] ^ next[21] ^ next[1] ^ next[0]};
    end
    return next;
  endfunction

  logic [31:0] lfsr;
  logic [31:0] lfsr_advanced;
  logic        frame_decision;

  assign lfsr_advanced = advance(lfsr);

  assign frame_decision = wait_valid[1] & ~wait_none[1];

  // Only decisions on a picked frame draw a value. A zero seed would
  // lock the register, so it is ignored here as well as refused.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      lfsr <= LFSR_RESET;
    end else if (lfsr_write & (lfsr_seed != '0)) begin
      lfsr <= lfsr_seed;
    end else if (frame_decision) begin
      lfsr <= lfsr_advanced;
    end
  end

  assign lfsr_state = lfsr;

  // ---------------------------------------------------------------
  // Sojourn stage
  // ---------------------------------------------------------------
  /* verilator lint_off UNUSEDSIGNAL */
  descriptor_t head;
  /* verilator lint_on UNUSEDSIGNAL */

  assign head = descriptor_t'(dcache_data);

  logic        sojourn_valid;
  logic [2:0]  sojourn_chan;
  logic [9:0]  sojourn_queue;
  logic        sojourn_none;
  logic [3:0]  sojourn_age;
  logic [15:0] sojourn;
  logic [15:0] sojourn_random;
  logic [15:0] sojourn_probability;
  logic [25:0] sojourn_ptr;
  logic [10:0] sojourn_len;
  logic [5:0]  sojourn_ecn_offset;
  logic        sojourn_ecn_capable;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      sojourn_valid <= 1'b0;
    end else begin
      sojourn_valid <= wait_valid[1];
    end
  end

  // Bits 15:0 of either queue-state word hold the queue's probability
  always_ff @(posedge clk) begin
    sojourn_chan        <= wait_chan[1];
    sojourn_queue       <= wait_queue[1];
    sojourn_none        <= wait_none[1];
    sojourn_age         <= wait_age[1] + 4'd1;
    sojourn             <= ts_now - head.enq_time;
    sojourn_random      <= lfsr[15:0];
    sojourn_probability <= qstate_data[15:0];
    sojourn_ptr         <= head.ptr;
    sojourn_len         <= head.len;
    sojourn_ecn_offset  <= head.ecn_offset[6:1];
    sojourn_ecn_capable <= head.ecn_capable;
  end

  // ---------------------------------------------------------------
  // Compare stage
  // ---------------------------------------------------------------
  // Both 16-bit compares are built from four 4-bit groups, each giving its
  // greater and equal flags in parallel, then joined across the groups. The
  // group flags are kept as wires, so that synthesis maps each group and the
  // join apart and cannot fold them back into one ripple chain (a single
  // 16-bit compare became eleven majority gates in a row). The
  // specification's Revision B section asks 30% of slack of this stage.
  (* keep *) logic [3:0] step_greater;
  (* keep *) logic [3:0] step_equal;
  (* keep *) logic [3:0] random_greater;
  (* keep *) logic [3:0] random_equal;

  for (genvar group = 0; group < 4; group++) begin : g_group
    assign step_greater[group]   = sojourn[4*group +: 4] > step_thresh[4*group +: 4];
    assign step_equal[group]     = sojourn[4*group +: 4] == step_thresh[4*group +: 4];
    assign random_greater[group] = sojourn_random[4*group +: 4] > sojourn_probability[4*group +: 4];
    assign random_equal[group]   = sojourn_random[4*group +: 4] == sojourn_probability[4*group +: 4];
  end

  // a >= b from the group flags, most significant group first
  function automatic logic at_least(input logic [3:0] greater, input logic [3:0] equal);
    return greater[3]
         | (equal[3] & greater[2])
         | (equal[3] & equal[2] & greater[1])
         | (equal[3] & equal[2] & equal[1] & (greater[0] | equal[0]));
  endfunction

  logic    step_mark;
  logic    probability_fires;
  logic    fires;
  action_t action;

  assign step_mark         = sojourn_queue[0] & at_least(step_greater, step_equal);
  assign probability_fires = (sojourn_probability == 16'hFFFF) | !at_least(random_greater, random_equal);
  assign fires             = step_mark | probability_fires;

  always_comb begin
    if (sojourn_none) begin
      action = ACTION_NONE;
    end else if (!fires) begin
      action = ACTION_SEND;
    end else if (sojourn_ecn_capable) begin
      action = ACTION_MARK;
    end else begin
      action = ACTION_DROP;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      decision_valid    <= 1'b0;
      mark_event        <= 1'b0;
      drop_event        <= 1'b0;
      loop_sample_valid <= 1'b0;
    end else begin
      decision_valid    <= sojourn_valid;
      mark_event        <= sojourn_valid & (action == ACTION_MARK);
      drop_event        <= sojourn_valid & (action == ACTION_DROP);
      loop_sample_valid <= sojourn_valid;
    end
  end

  always_ff @(posedge clk) begin
    decision_chan       <= sojourn_chan;
    decision_queue      <= sojourn_queue;
    decision_action     <= action;
    decision_ptr        <= sojourn_ptr;
    decision_len        <= sojourn_len;
    decision_ecn_offset <= {sojourn_ecn_offset, 1'b1};
    loop_sample         <= sojourn_age + 4'd1;
  end

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------
  decision_within_loop_limit : assert property (
    @(posedge clk) disable iff (reset_q)
    !(loop_sample_valid) || ((loop_sample != 4'd0) && (loop_sample <= 4'(LOOP_LIMIT)))
  );

  // The history must not reach back across a reset, which clears the
  // pick and the decision pipeline together however short it is.
  decision_follows_pick : assert property (
    @(posedge clk) disable iff (reset_q)
    $past(reset_q, 1) || $past(reset_q, 2) || $past(reset_q, 3) || $past(reset_q, 4)
      || (decision_valid == $past(pick_valid, 4))
  );

endmodule
