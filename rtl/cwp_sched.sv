// ---------------------------------------------------------------
// cwp_sched.sv  Queue counts, binding and the two picks
// ---------------------------------------------------------------
module cwp_sched
  import cwp_pkg::*;
#(
  parameter int PROFILES  = 4,
  localparam int CONTEXTS = CHANNELS * PROFILES
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic [7:0]          ll_weight,

  input  logic                bind_write,
  input  logic [8:0]          bind_asf,
  input  logic [2:0]          bind_profile,
  output logic                bind_done,
  output logic                bind_refused,
  output logic [2:0]          bind_read_profile,

  input  logic                insert_valid,
  input  logic [9:0]          insert_queue,
  input  logic [9:0]          ins_lookup_queue,
  output logic [1:0]          ins_lookup_count,
  output logic                ins_lookup_head,
  input  logic [9:0]          lookup_queue,
  output logic [1:0]          lookup_count,
  output logic                lookup_head,

  input  logic                frame_req,
  input  logic [2:0]          frame_req_chan,
  input  logic [2:0]          frame_req_prof,
  input  logic                prof_req,
  input  logic [2:0]          prof_req_chan,
  input  logic [CONTEXTS-1:0] ctx_unfinished,
  input  logic [CONTEXTS-1:0] ctx_unfinished_ll,
  output logic                prof_grant,
  output logic [2:0]          prof_grant_chan,
  output logic [2:0]          prof_grant_prof,

  input  logic                pop_valid,
  input  logic [8:0]          pop_asf,

  output logic                pick_valid,
  output logic [2:0]          pick_chan,
  output logic [9:0]          pick_queue,
  output logic                pick_none,
  output logic [3:0]          pick_cycles,
  output logic                dcache_read,
  output logic [9:0]          dcache_queue,
  output logic                dcache_slot,
  output logic                qstate_dec_read,
  output logic [9:0]          qstate_dec_queue
);


  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ---------------------------------------------------------------
  // Counts and head slots
  // ---------------------------------------------------------------
  // The count is kept as two thresholds, occupied (one or more) and
  // full (two), so that eligibility is a flop output.
  logic [QUEUES-1:0]      occupied;
  logic [QUEUES-1:0]      full;
  logic [QUEUES-1:0]      head;
  logic [ASFS-1:0]        eligible_ll;
  logic [ASFS-1:0]        eligible_classic;
  logic [ASFS-1:0]        head_ll;
  logic [ASFS-1:0]        head_classic;

  always_comb begin
    for (int a = 0; a < ASFS; a++) begin
      eligible_classic[a] = occupied[2 * a];
      eligible_ll[a]      = occupied[2 * a + 1];
      head_classic[a]     = head[2 * a];
      head_ll[a]          = head[2 * a + 1];
    end
  end

  // Insert decode, split in two halves of the queue number
  logic [31:0]       insert_upper;
  logic [31:0]       insert_lower;
  logic [QUEUES-1:0] insert_hit;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      insert_upper[i] = insert_valid & (insert_queue[9:5] == 5'(i));
      insert_lower[i] = (insert_queue[4:0] == 5'(i));
    end
    for (int q = 0; q < QUEUES; q++) begin
      insert_hit[q] = insert_upper[q / 32] & insert_lower[q % 32];
    end
  end

  // Pick decode from the pick register, so a pick's count and head
  // update lands in the cycle its reads leave
  logic              pick_read;
  logic [31:0]       pick_upper;
  logic [31:0]       pick_lower;
  logic [QUEUES-1:0] pick_hit;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      pick_upper[i] = pick_read & (pick_queue[9:5] == 5'(i));
      pick_lower[i] = (pick_queue[4:0] == 5'(i));
    end
    for (int q = 0; q < QUEUES; q++) begin
      pick_hit[q] = pick_upper[q / 32] & pick_lower[q % 32];
    end
  end

  logic [QUEUES-1:0] increment;
  logic [QUEUES-1:0] decrement;

  assign increment = insert_hit & ~pick_hit;
  assign decrement = pick_hit & ~insert_hit;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      occupied <= '0;
      full     <= '0;
      head     <= '0;
    end else begin
      occupied <= increment | full | (occupied & ~decrement);
      full     <= (increment & occupied) | (full & ~decrement);
      head     <= head ^ pick_hit;
    end
  end

  // Lookups straight from the flops
  logic [QUEUES-1:0][2:0] queue_state;
  logic                   ins_lookup_full;
  logic                   ins_lookup_occupied;
  logic                   sweep_lookup_full;
  logic                   sweep_lookup_occupied;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      queue_state[q] = {head[q], full[q], occupied[q]};
    end
  end

  // The ingress lookup is a pipeline across the queue array. The ingress
  // names its next head a cycle ahead, the group results are registered,
  // and the count and head of the head's queue, as they stood when it was
  // the head, come out in the following cycle.
  logic [31:0]      ins_lookup_low;
  logic [31:0]      ins_lookup_high;
  logic [31:0]      ins_lookup_group_select;
  logic [31:0][2:0] ins_lookup_group;
  logic [31:0][2:0] ins_lookup_group_q;
  logic [31:0]      sweep_lookup_low;
  logic [31:0]      sweep_lookup_high;
  logic [31:0]      sweep_lookup_group_select;
  logic [31:0][2:0] sweep_lookup_group;
  logic [31:0][2:0] sweep_lookup_group_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      ins_lookup_low[i]  <= (ins_lookup_queue[4:0] == 5'(i));
      ins_lookup_high[i] <= (ins_lookup_queue[9:5] == 5'(i));
    end
    ins_lookup_group_select <= ins_lookup_high;
    ins_lookup_group_q      <= ins_lookup_group;
  end

  // The sweep lookup is pipelined the same way, two cycles deep
  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      sweep_lookup_low[i]  <= (lookup_queue[4:0] == 5'(i));
      sweep_lookup_high[i] <= (lookup_queue[9:5] == 5'(i));
    end
    sweep_lookup_group_select <= sweep_lookup_high;
    sweep_lookup_group_q      <= sweep_lookup_group;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  cwp_table_read #(
    .ENTRIES (QUEUES),
    .WIDTH   (3),
    .GROUP   (32)
  ) u_ins_lookup (
    .table_data  (queue_state),
    .low_select  (ins_lookup_low),
    .high_select (ins_lookup_high),
    .group_data  (ins_lookup_group),
    .data        ()
  );

  cwp_table_read #(
    .ENTRIES (32),
    .WIDTH   (3),
    .GROUP   (32)
  ) u_ins_lookup_final (
    .table_data  (ins_lookup_group_q),
    .low_select  (ins_lookup_group_select),
    .high_select (1'b1),
    .group_data  (),
    .data        ({ins_lookup_head, ins_lookup_full, ins_lookup_occupied})
  );

  cwp_table_read #(
    .ENTRIES (QUEUES),
    .WIDTH   (3),
    .GROUP   (32)
  ) u_sweep_lookup (
    .table_data  (queue_state),
    .low_select  (sweep_lookup_low),
    .high_select (sweep_lookup_high),
    .group_data  (sweep_lookup_group),
    .data        ()
  );

  cwp_table_read #(
    .ENTRIES (32),
    .WIDTH   (3),
    .GROUP   (32)
  ) u_sweep_lookup_final (
    .table_data  (sweep_lookup_group_q),
    .low_select  (sweep_lookup_group_select),
    .high_select (1'b1),
    .group_data  (),
    .data        ({lookup_head, sweep_lookup_full, sweep_lookup_occupied})
  );

  assign ins_lookup_count = {ins_lookup_full, ins_lookup_occupied & ~ins_lookup_full};
  assign lookup_count     = {sweep_lookup_full, sweep_lookup_occupied & ~sweep_lookup_full};

  // ---------------------------------------------------------------
  // Binding
  // ---------------------------------------------------------------
  logic [ASFS-1:0][2:0] binding;
  logic                 bind_request;
  logic [8:0]           bind_request_asf;
  logic [2:0]           bind_request_profile;
  logic                 bind_busy;
  logic                 bind_refuse;
  logic [8:0]           bind_commit_asf;
  logic [2:0]           bind_commit_profile;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      bind_request <= 1'b0;
    end else begin
      bind_request <= bind_write;
    end
  end

  always_ff @(posedge clk) begin
    bind_request_asf     <= bind_asf;
    bind_request_profile <= bind_profile;
  end

  // Frames picked and not yet popped, per ASF. They hold the binding
  // as cached descriptors do: a queue's pops leave in pick order only
  // while all of its frames are in one profile's byte stream. The pop is
  // registered once more here, so a count falls a cycle late. The queue
  // manager holds at most two unpopped descriptors a queue, so a count
  // stays at four or below.
  localparam int FLIGHT_BITS = 3;

  logic                             pop_seen;
  logic [8:0]                       pop_seen_asf;
  logic [31:0]                      pop_upper;
  logic [15:0]                      pop_lower;
  logic [ASFS-1:0]                  flight_add;
  logic [ASFS-1:0]                  flight_remove;
  logic [ASFS-1:0][FLIGHT_BITS-1:0] in_flight;
  logic [ASFS-1:0]                  flying;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      pop_seen <= 1'b0;
    end else begin
      pop_seen <= pop_valid;
    end
  end

  always_ff @(posedge clk) begin
    pop_seen_asf <= pop_asf;
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      pop_upper[i] = pop_seen & (pop_seen_asf[8:4] == 5'(i));
    end
    for (int i = 0; i < 16; i++) begin
      pop_lower[i] = (pop_seen_asf[3:0] == 4'(i));
    end
    for (int a = 0; a < ASFS; a++) begin
      flight_add[a]    = pick_hit[2 * a] | pick_hit[2 * a + 1];
      flight_remove[a] = pop_upper[a / 16] & pop_lower[a % 16];
      flying[a]        = (in_flight[a] != '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < ASFS; a++) begin
      if (reset_q) begin
        in_flight[a] <= '0;
      end else if (flight_add[a] & ~flight_remove[a]) begin
        in_flight[a] <= in_flight[a] + 1'b1;
      end else if (flight_remove[a] & ~flight_add[a]) begin
        in_flight[a] <= in_flight[a] - 1'b1;
      end
    end
  end

  // Binding and occupancy of the requested ASF
  logic [ASFS-1:0][3:0] asf_state;
  logic                 asf_occupied;
  logic [2:0]           asf_binding;

  always_comb begin
    for (int a = 0; a < ASFS; a++) begin
      asf_state[a] = {eligible_ll[a] | eligible_classic[a] | flying[a], binding[a]};
    end
  end

  logic [31:0] bind_lookup_low;
  logic [15:0] bind_lookup_high;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      bind_lookup_low[i] = (bind_request_asf[4:0] == 5'(i));
    end
    for (int i = 0; i < 16; i++) begin
      bind_lookup_high[i] = (bind_request_asf[8:5] == 4'(i));
    end
  end

  logic [15:0][3:0] bind_group;
  logic [15:0][3:0] bind_group_q;
  logic [15:0]      bind_group_select;

  cwp_table_read #(
    .ENTRIES (ASFS),
    .WIDTH   (4),
    .GROUP   (32)
  ) u_bind_lookup (
    .table_data  (asf_state),
    .low_select  (bind_lookup_low),
    .high_select (bind_lookup_high),
    .group_data  (bind_group),
    .data        ()
  );

  // The group results are registered before the check. Inserts in the
  // lookup and check cycles are not yet in the counts they hold.
  logic       bind_check;
  logic [8:0] bind_check_asf;
  logic [2:0] bind_check_profile;
  logic       bind_check_insert;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      bind_check <= 1'b0;
    end else begin
      bind_check <= bind_request;
    end
  end

  always_ff @(posedge clk) begin
    bind_check_asf     <= bind_request_asf;
    bind_check_profile <= bind_request_profile;
    bind_check_insert  <= insert_valid & (insert_queue[9:1] == bind_request_asf);
    bind_group_q       <= bind_group;
    bind_group_select  <= bind_lookup_high;
  end

  cwp_table_read #(
    .ENTRIES (16),
    .WIDTH   (4),
    .GROUP   (16)
  ) u_bind_lookup_final (
    .table_data  (bind_group_q),
    .low_select  (bind_group_select),
    .high_select (1'b1),
    .group_data  (),
    .data        ({asf_occupied, asf_binding})
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign bind_busy   = asf_occupied | bind_check_insert
                     | (insert_valid & (insert_queue[9:1] == bind_check_asf));
  assign bind_refuse = bind_busy | (bind_check_profile >= 3'(PROFILES));

  // Every answer raises bind_done, and a refusal raises bind_refused with it
  always_ff @(posedge clk) begin
    if (reset_q) begin
      bind_done    <= 1'b0;
      bind_refused <= 1'b0;
    end else begin
      bind_done    <= bind_check;
      bind_refused <= bind_check & bind_refuse;
    end
  end

  always_ff @(posedge clk) begin
    bind_commit_asf     <= bind_check_asf;
    bind_commit_profile <= bind_check_profile;
    bind_read_profile   <= asf_binding;
  end

  // Write decode, split in two halves of the ASF number
  logic [31:0]     bind_upper;
  logic [15:0]     bind_lower;
  logic [ASFS-1:0] bind_hit;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      bind_upper[i] = bind_done & ~bind_refused & (bind_commit_asf[8:4] == 5'(i));
    end
    for (int i = 0; i < 16; i++) begin
      bind_lower[i] = (bind_commit_asf[3:0] == 4'(i));
    end
    for (int a = 0; a < ASFS; a++) begin
      bind_hit[a] = bind_upper[a / 16] & bind_lower[a % 16];
    end
  end

  // BIND entries load only on register writes, so each ASF has its own
  // clock gate and all entries share one data bus.
  logic [2:0] bind_value;

  assign bind_value = reset_q ? 3'd0 : bind_commit_profile;

  for (genvar a = 0; a < ASFS; a++) begin : g_binding
    logic       entry_clk;
    logic [2:0] entry;

    cwp_clock_gate u_gate (
      .clk       (clk),
      .enable    (reset_q | bind_hit[a]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= bind_value;
    end

    assign binding[a] = entry;
  end

  // ---------------------------------------------------------------
  // Picks
  // ---------------------------------------------------------------
  cwp_prof_pick #(
    .PROFILES (PROFILES)
  ) u_prof_pick (
    .clk               (clk),
    .reset             (reset_q),
    .scan_en           (scan_en),
    .ll_weight         (ll_weight),
    .eligible_ll       (eligible_ll),
    .eligible_classic  (eligible_classic),
    .binding           (binding),
    .prof_req          (prof_req),
    .prof_req_chan     (prof_req_chan),
    .ctx_unfinished    (ctx_unfinished),
    .ctx_unfinished_ll (ctx_unfinished_ll),
    .prof_grant        (prof_grant),
    .prof_grant_chan   (prof_grant_chan),
    .prof_grant_prof   (prof_grant_prof)
  );

  logic pick_slot;

  cwp_frame_pick #(
    .PROFILES (PROFILES)
  ) u_frame_pick (
    .clk              (clk),
    .reset            (reset_q),
    .scan_en          (scan_en),
    .ll_weight        (ll_weight),
    .eligible_ll      (eligible_ll),
    .eligible_classic (eligible_classic),
    .head_ll          (head_ll),
    .head_classic     (head_classic),
    .binding          (binding),
    .frame_req        (frame_req),
    .frame_req_chan   (frame_req_chan),
    .frame_req_prof   (frame_req_prof),
    .pick_valid       (pick_valid),
    .pick_chan        (pick_chan),
    .pick_queue       (pick_queue),
    .pick_none        (pick_none),
    .pick_slot        (pick_slot),
    .pick_read        (pick_read),
    .pick_cycles      (pick_cycles)
  );

  // Both decision reads leave from the pick register
  assign dcache_read      = pick_read;
  assign dcache_queue     = pick_queue;
  assign dcache_slot      = pick_slot;
  assign qstate_dec_read  = pick_read;
  assign qstate_dec_queue = pick_queue;

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------
  // A channel has at most one frame request in the pick pipeline
  logic [CHANNELS-1:0] frame_in_flight;
  logic [2:0]          request_chan_d1;
  logic [2:0]          request_chan_d2;
  logic                request_valid_d1;
  logic                request_valid_d2;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      request_valid_d1 <= 1'b0;
      request_valid_d2 <= 1'b0;
    end else begin
      request_valid_d1 <= frame_req;
      request_valid_d2 <= request_valid_d1;
    end
  end

  always_ff @(posedge clk) begin
    request_chan_d1 <= frame_req_chan;
    request_chan_d2 <= request_chan_d1;
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      frame_in_flight[c] = (request_valid_d1 & (request_chan_d1 == 3'(c)))
                         | (request_valid_d2 & (request_chan_d2 == 3'(c)));
    end
  end

  one_frame_request_per_channel : assert property (
    @(posedge clk) disable iff (reset_q)
    !(frame_req) || (~frame_in_flight[frame_req_chan])
  );

  never_pick_empty_queue : assert property (
    @(posedge clk) disable iff (reset_q)
    !(pick_read) || (((pick_hit & ~occupied) == '0) && (pick_hit != '0))
  );

  logic [ASFS-1:0] in_flight_below_max;

  always_comb begin
    for (int a = 0; a < ASFS; a++) begin
      in_flight_below_max[a] = (in_flight[a] != '1);
    end
  end

  in_flight_within_range : assert property (
    @(posedge clk) disable iff (reset_q)
    ((flight_remove & ~flight_add & ~flying) == '0)
      && ((flight_add & ~flight_remove & ~in_flight_below_max) == '0)
  );

  count_never_exceeds_two : assert property (
    @(posedge clk) disable iff (reset_q)
    !(insert_valid) || (((insert_hit & full & ~pick_hit) == '0))
  );

endmodule
