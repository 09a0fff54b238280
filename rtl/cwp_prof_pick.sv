// ---------------------------------------------------------------
// cwp_prof_pick.sv  Profile pick at each codeword start
// ---------------------------------------------------------------
module cwp_prof_pick
  import cwp_pkg::*;
#(
  parameter int PROFILES  = 4,
  localparam int FLOWS    = ASFS / CHANNELS,
  localparam int CONTEXTS = CHANNELS * PROFILES
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic [7:0]           ll_weight,

  input  logic [ASFS-1:0]      eligible_ll,
  input  logic [ASFS-1:0]      eligible_classic,
  input  logic [ASFS-1:0][2:0] binding,

  input  logic                 prof_req,
  input  logic [2:0]           prof_req_chan,
  input  logic [CONTEXTS-1:0]  ctx_unfinished,
  input  logic [CONTEXTS-1:0]  ctx_unfinished_ll,

  output logic                 prof_grant,
  output logic [2:0]           prof_grant_chan,
  output logic [2:0]           prof_grant_prof
);

  // ---------------------------------------------------------------
  // Pending requests
  // ---------------------------------------------------------------
  logic                request_valid;
  logic [2:0]          request_chan;
  logic [CHANNELS-1:0] pending;
  logic [CHANNELS-1:0] request_set;
  logic [CHANNELS-1:0] grant_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= prof_req;
    end
  end

  always_ff @(posedge clk) begin
    request_chan <= prof_req_chan;
  end

  // A channel waits here while no profile of it has backlog
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~grant_clear) | request_set;
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      request_set[c] = request_valid & (request_chan == 3'(c));
    end
  end

  // ---------------------------------------------------------------
  // Channel choice, round-robin over pending channels not in flight
  // ---------------------------------------------------------------
  logic                evaluate_valid;
  logic [2:0]          evaluate_chan;
  logic                collect_valid;
  logic [2:0]          collect_chan;
  logic                decide_valid;
  logic [2:0]          decide_chan;
  logic [CHANNELS-1:0] busy;
  logic [CHANNELS-1:0] waiting;
  logic [CHANNELS-1:0] waiting_after;
  logic [2:0]          chan_pointer;
  logic                waiting_found;
  logic                waiting_after_found;
  logic [2:0]          waiting_index;
  logic [2:0]          waiting_after_index;
  logic [2:0]          chosen_chan;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      busy[c] = (evaluate_valid & (evaluate_chan == 3'(c)))
              | (collect_valid & (collect_chan == 3'(c)))
              | (decide_valid & (decide_chan == 3'(c)));
    end
  end

  assign waiting = pending & ~busy;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      waiting_after[c] = waiting[c] & (3'(c) > chan_pointer);
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  cwp_find_first #(.WIDTH(CHANNELS), .INDEX_BITS(3)) u_waiting_first (
    .request       (waiting),
    .payload       ('0),
    .found         (waiting_found),
    .index         (waiting_index),
    .payload_first ()
  );

  cwp_find_first #(.WIDTH(CHANNELS), .INDEX_BITS(3)) u_waiting_after_first (
    .request       (waiting_after),
    .payload       ('0),
    .found         (waiting_after_found),
    .index         (waiting_after_index),
    .payload_first ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign chosen_chan = waiting_after_found ? waiting_after_index : waiting_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      evaluate_valid <= 1'b0;
      chan_pointer   <= '0;
    end else begin
      evaluate_valid <= waiting_found;
      if (waiting_found) begin
        chan_pointer <= chosen_chan;
      end
    end
  end

  // The channel select fans out across the whole ASF array, so it is
  // registered one-hot
  logic [CHANNELS-1:0] chan_select;

  always_ff @(posedge clk) begin
    evaluate_chan <= chosen_chan;
    for (int c = 0; c < CHANNELS; c++) begin
      chan_select[c] <= (chosen_chan == 3'(c));
    end
  end

  // ---------------------------------------------------------------
  // Backlog of each profile of the chosen channel, by groups of flows
  // ---------------------------------------------------------------
  localparam int GROUP  = 8;
  localparam int GROUPS = FLOWS / GROUP;

  logic [GROUPS*PROFILES-1:0]      ll_group;
  logic [GROUPS*PROFILES-1:0]      classic_group;
  logic [PROFILES-1:0]             unfinished;
  logic [PROFILES-1:0]             unfinished_ll;

  always_comb begin
    ll_group      = '0;
    classic_group = '0;
    for (int f = 0; f < FLOWS; f++) begin
      logic [2:0] flow_binding;
      logic       flow_ll;
      logic       flow_classic;

      flow_binding = '0;
      flow_ll      = 1'b0;
      flow_classic = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        flow_binding = flow_binding | ({3{chan_select[c]}} & binding[c * FLOWS + f]);
        flow_ll      = flow_ll | (chan_select[c] & eligible_ll[c * FLOWS + f]);
        flow_classic = flow_classic | (chan_select[c] & eligible_classic[c * FLOWS + f]);
      end
      for (int p = 0; p < PROFILES; p++) begin
        ll_group[(f / GROUP) * PROFILES + p]      = ll_group[(f / GROUP) * PROFILES + p] | (flow_ll & (flow_binding == 3'(p)));
        classic_group[(f / GROUP) * PROFILES + p] = classic_group[(f / GROUP) * PROFILES + p] | (flow_classic & (flow_binding == 3'(p)));
      end
    end
  end

  always_comb begin
    unfinished    = '0;
    unfinished_ll = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int p = 0; p < PROFILES; p++) begin
        unfinished[p]    = unfinished[p] | (chan_select[c] & ctx_unfinished[c * PROFILES + p]);
        unfinished_ll[p] = unfinished_ll[p] | (chan_select[c] & ctx_unfinished_ll[c * PROFILES + p]);
      end
    end
  end

  // Last picked profile and credit of each channel
  logic [CHANNELS-1:0][2:0] prof_pointer_table;
  logic [CHANNELS-1:0][7:0] prof_credit_table;
  logic [2:0]               prof_pointer;
  logic [7:0]               prof_credit;

  always_comb begin
    prof_pointer = '0;
    prof_credit  = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      prof_pointer = prof_pointer | ({3{chan_select[c]}} & prof_pointer_table[c]);
      prof_credit  = prof_credit | ({8{chan_select[c]}} & prof_credit_table[c]);
    end
  end

  // ---------------------------------------------------------------
  // Collect register
  // ---------------------------------------------------------------
  logic [GROUPS-1:0][PROFILES-1:0] collect_ll_group;
  logic [GROUPS-1:0][PROFILES-1:0] collect_classic_group;
  logic [PROFILES-1:0]             collect_unfinished;
  logic [PROFILES-1:0]             collect_unfinished_ll;
  logic [2:0]                      collect_pointer;
  logic [7:0]                      collect_credit;
  logic [PROFILES-1:0]             ll_backlog;
  logic [PROFILES-1:0]             classic_backlog;

  always_ff @(posedge clk) begin
    if (reset) begin
      collect_valid <= 1'b0;
    end else begin
      collect_valid <= evaluate_valid;
    end
  end

  always_ff @(posedge clk) begin
    collect_chan          <= evaluate_chan;
    collect_ll_group      <= ll_group;
    collect_classic_group <= classic_group;
    collect_unfinished    <= unfinished;
    collect_unfinished_ll <= unfinished_ll;
    collect_pointer       <= prof_pointer;
    collect_credit        <= prof_credit;
  end

  // A split frame counts as backlog of its class
  always_comb begin
    ll_backlog      = collect_unfinished & collect_unfinished_ll;
    classic_backlog = collect_unfinished & ~collect_unfinished_ll;
    for (int g = 0; g < GROUPS; g++) begin
      ll_backlog      = ll_backlog | collect_ll_group[g];
      classic_backlog = classic_backlog | collect_classic_group[g];
    end
  end

  // ---------------------------------------------------------------
  // Decide register
  // ---------------------------------------------------------------
  logic [PROFILES-1:0] decide_ll_set;
  logic [PROFILES-1:0] decide_any_set;
  logic [2:0]          decide_pointer;
  logic [7:0]          decide_credit;

  always_ff @(posedge clk) begin
    if (reset) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= collect_valid;
    end
  end

  always_ff @(posedge clk) begin
    decide_chan    <= collect_chan;
    decide_ll_set  <= ll_backlog;
    decide_any_set <= ll_backlog | classic_backlog;
    decide_pointer <= collect_pointer;
    decide_credit  <= collect_credit;
  end

  // ---------------------------------------------------------------
  // Profile pick
  // ---------------------------------------------------------------
  logic                from_ll;
  logic [PROFILES-1:0] candidates;
  logic [PROFILES-1:0] candidates_after;
  logic                candidates_after_found;
  logic [2:0]          candidates_index;
  logic [2:0]          candidates_after_index;
  logic [2:0]          picked_prof;
  logic                grant;
  logic [7:0]          credit_next;

  assign from_ll    = (|decide_ll_set) & ((decide_ll_set == decide_any_set) | (|decide_credit));
  assign candidates = from_ll ? decide_ll_set : (decide_any_set & ~decide_ll_set);

  always_comb begin
    for (int p = 0; p < PROFILES; p++) begin
      candidates_after[p] = candidates[p] & (3'(p) > decide_pointer);
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  cwp_find_first #(.WIDTH(PROFILES), .INDEX_BITS(3)) u_candidates_first (
    .request       (candidates),
    .payload       ('0),
    .found         (),
    .index         (candidates_index),
    .payload_first ()
  );

  cwp_find_first #(.WIDTH(PROFILES), .INDEX_BITS(3)) u_candidates_after_first (
    .request       (candidates_after),
    .payload       ('0),
    .found         (candidates_after_found),
    .index         (candidates_after_index),
    .payload_first ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign picked_prof = candidates_after_found ? candidates_after_index : candidates_index;
  assign grant       = decide_valid & (|decide_any_set);

  always_comb begin
    credit_next = decide_credit;
    if (!from_ll) begin
      credit_next = ll_weight;
    end else if (decide_ll_set != decide_any_set) begin
      credit_next = decide_credit - 8'd1;
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      grant_clear[c] = grant & (decide_chan == 3'(c));
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic       channel_clk;
    logic [2:0] pointer_stored;
    logic [7:0] credit_stored;

    cwp_clock_gate u_gate (
      .clk       (clk),
      .enable    (reset | grant_clear[c]),
      .scan_en   (scan_en),
      .gated_clk (channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      if (reset) begin
        pointer_stored <= '0;
        credit_stored  <= '0;
      end else begin
        pointer_stored <= picked_prof;
        credit_stored  <= credit_next;
      end
    end

    assign prof_pointer_table[c] = pointer_stored;
    assign prof_credit_table[c]  = credit_stored;
  end

  // ---------------------------------------------------------------
  // Grant register
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      prof_grant <= 1'b0;
    end else begin
      prof_grant <= grant;
    end
  end

  always_ff @(posedge clk) begin
    prof_grant_chan <= decide_chan;
    prof_grant_prof <= picked_prof;
  end

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------
  request_not_pending : assert property (
    @(posedge clk) disable iff (reset)
    !(request_valid) || (~|(pending & request_set))
  );

endmodule
