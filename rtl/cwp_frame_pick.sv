// ---------------------------------------------------------------
// cwp_frame_pick.sv  Flow and queue pick for one frame request
// ---------------------------------------------------------------
module cwp_frame_pick
  import cwp_pkg::*;
#(
  parameter int PROFILES = 4,
  localparam int FLOWS   = ASFS / CHANNELS
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic [7:0]           ll_weight,

  input  logic [ASFS-1:0]      eligible_ll,
  input  logic [ASFS-1:0]      eligible_classic,
  input  logic [ASFS-1:0]      head_ll,
  input  logic [ASFS-1:0]      head_classic,
  input  logic [ASFS-1:0][2:0] binding,

  input  logic                 frame_req,
  input  logic [2:0]           frame_req_chan,
  input  logic [2:0]           frame_req_prof,

  output logic                 pick_valid,
  output logic [2:0]           pick_chan,
  output logic [9:0]           pick_queue,
  output logic                 pick_none,
  output logic                 pick_slot,
  output logic                 pick_read,
  output logic [3:0]           pick_cycles
);

  localparam int CONTEXTS = CHANNELS * PROFILES;

  // ---------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------
  logic       request_valid;
  logic [2:0] request_chan;
  logic [2:0] request_prof;
  logic [3:0] request_age;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= frame_req;
    end
  end

  // The channel select fans out across the whole ASF array, so it is
  // registered one-hot
  logic [CHANNELS-1:0] chan_select;

  always_ff @(posedge clk) begin
    request_chan <= frame_req_chan;
    request_prof <= frame_req_prof;
    request_age  <= 4'd1;
    for (int c = 0; c < CHANNELS; c++) begin
      chan_select[c] <= (frame_req_chan == 3'(c));
    end
  end

  // ---------------------------------------------------------------
  // Candidate vectors of the requested channel and profile
  // ---------------------------------------------------------------
  logic [CONTEXTS-1:0] context_select;
  logic [FLOWS-1:0]    ll_candidates;
  logic [FLOWS-1:0]    classic_candidates;
  logic [FLOWS-1:0]    ll_heads;
  logic [FLOWS-1:0]    classic_heads;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int p = 0; p < PROFILES; p++) begin
        context_select[c * PROFILES + p] = chan_select[c] & (request_prof == 3'(p));
      end
    end
  end

  always_comb begin
    for (int f = 0; f < FLOWS; f++) begin
      logic [2:0] flow_binding;
      logic       flow_ll;
      logic       flow_classic;
      logic       flow_match;

      flow_binding     = '0;
      flow_ll          = 1'b0;
      flow_classic     = 1'b0;
      ll_heads[f]      = 1'b0;
      classic_heads[f] = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        flow_binding     = flow_binding | ({3{chan_select[c]}} & binding[c * FLOWS + f]);
        flow_ll          = flow_ll | (chan_select[c] & eligible_ll[c * FLOWS + f]);
        flow_classic     = flow_classic | (chan_select[c] & eligible_classic[c * FLOWS + f]);
        ll_heads[f]      = ll_heads[f] | (chan_select[c] & head_ll[c * FLOWS + f]);
        classic_heads[f] = classic_heads[f] | (chan_select[c] & head_classic[c * FLOWS + f]);
      end
      flow_match            = (flow_binding == request_prof);
      ll_candidates[f]      = flow_ll & flow_match;
      classic_candidates[f] = flow_classic & flow_match;
    end
  end

  // ---------------------------------------------------------------
  // Pointers and credits of each channel and profile
  // ---------------------------------------------------------------
  logic [CONTEXTS-1:0][5:0] ll_pointer_table;
  logic [CONTEXTS-1:0][5:0] classic_pointer_table;
  logic [CONTEXTS-1:0][7:0] credit_table;
  logic [5:0]               ll_pointer;
  logic [5:0]               classic_pointer;
  logic [7:0]               credit;

  always_comb begin
    ll_pointer      = '0;
    classic_pointer = '0;
    credit          = '0;
    for (int s = 0; s < CONTEXTS; s++) begin
      ll_pointer      = ll_pointer | ({6{context_select[s]}} & ll_pointer_table[s]);
      classic_pointer = classic_pointer | ({6{context_select[s]}} & classic_pointer_table[s]);
      credit          = credit | ({8{context_select[s]}} & credit_table[s]);
    end
  end

  // Flows after the last picked one, in cyclic order
  logic [FLOWS-1:0] ll_after;
  logic [FLOWS-1:0] classic_after;

  always_comb begin
    for (int f = 0; f < FLOWS; f++) begin
      ll_after[f]      = ll_candidates[f] & (6'(f) > ll_pointer);
      classic_after[f] = classic_candidates[f] & (6'(f) > classic_pointer);
    end
  end

  // ---------------------------------------------------------------
  // Select register
  // ---------------------------------------------------------------
  logic                select_valid;
  logic [2:0]          select_chan;
  logic [2:0]          select_prof;
  logic [FLOWS-1:0]    select_ll;
  logic [FLOWS-1:0]    select_ll_after;
  logic [FLOWS-1:0]    select_classic;
  logic [FLOWS-1:0]    select_classic_after;
  logic [FLOWS-1:0]    select_ll_heads;
  logic [FLOWS-1:0]    select_classic_heads;
  logic [5:0]          select_ll_pointer;
  logic [5:0]          select_classic_pointer;
  logic [7:0]          select_credit;
  logic                select_credit_nonzero;
  logic [3:0]          select_age;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_chan              <= request_chan;
    select_prof              <= request_prof;
    select_ll                <= ll_candidates;
    select_ll_after          <= ll_after;
    select_classic           <= classic_candidates;
    select_classic_after     <= classic_after;
    select_ll_heads          <= ll_heads;
    select_classic_heads     <= classic_heads;
    select_ll_pointer        <= ll_pointer;
    select_classic_pointer   <= classic_pointer;
    select_credit            <= credit;
    select_credit_nonzero    <= |credit;
    select_age               <= request_age + 4'd1;
  end

  // ---------------------------------------------------------------
  // Round-robin pick
  // ---------------------------------------------------------------
  logic       ll_found;
  logic       ll_after_found;
  logic       classic_found;
  logic       classic_after_found;
  logic [5:0] ll_first_index;
  logic [5:0] ll_after_index;
  logic [5:0] classic_first_index;
  logic [5:0] classic_after_index;
  logic       ll_first_slot;
  logic       ll_after_slot;
  logic       classic_first_slot;
  logic       classic_after_slot;

  cwp_find_first #(.WIDTH(FLOWS), .INDEX_BITS(6)) u_ll_first (
    .request       (select_ll),
    .payload       (select_ll_heads),
    .found         (ll_found),
    .index         (ll_first_index),
    .payload_first (ll_first_slot)
  );

  cwp_find_first #(.WIDTH(FLOWS), .INDEX_BITS(6)) u_ll_after_first (
    .request       (select_ll_after),
    .payload       (select_ll_heads),
    .found         (ll_after_found),
    .index         (ll_after_index),
    .payload_first (ll_after_slot)
  );

  cwp_find_first #(.WIDTH(FLOWS), .INDEX_BITS(6)) u_classic_first (
    .request       (select_classic),
    .payload       (select_classic_heads),
    .found         (classic_found),
    .index         (classic_first_index),
    .payload_first (classic_first_slot)
  );

  cwp_find_first #(.WIDTH(FLOWS), .INDEX_BITS(6)) u_classic_after_first (
    .request       (select_classic_after),
    .payload       (select_classic_heads),
    .found         (classic_after_found),
    .index         (classic_after_index),
    .payload_first (classic_after_slot)
  );

  logic       take_ll;
  logic       take_classic;
  logic [5:0] ll_index;
  logic [5:0] classic_index;
  logic       ll_slot;
  logic       classic_slot;
  logic [5:0] picked_index;
  logic       picked_slot;
  logic [7:0] credit_next;
  logic [5:0] ll_pointer_next;
  logic [5:0] classic_pointer_next;

  assign take_ll      = ll_found & (~classic_found | select_credit_nonzero);
  assign take_classic = ~take_ll & classic_found;

  assign ll_index      = ll_after_found ? ll_after_index : ll_first_index;
  assign ll_slot       = ll_after_found ? ll_after_slot : ll_first_slot;
  assign classic_index = classic_after_found ? classic_after_index : classic_first_index;
  assign classic_slot  = classic_after_found ? classic_after_slot : classic_first_slot;

  assign picked_index = take_ll ? ll_index : classic_index;
  assign picked_slot  = take_ll ? ll_slot : classic_slot;

  // Flow credit
  always_comb begin
    credit_next = select_credit;
    if (take_classic) begin
      credit_next = ll_weight;
    end else if (take_ll & classic_found) begin
      credit_next = select_credit - 8'd1;
    end
  end

  assign ll_pointer_next      = take_ll ? ll_index : select_ll_pointer;
  assign classic_pointer_next = take_classic ? classic_index : select_classic_pointer;

  // The pointers and credit are written back from the pick register,
  // and each context loads only on its own picks.
  logic [2:0]          pick_prof;
  logic [5:0]          pick_ll_pointer;
  logic [5:0]          pick_classic_pointer;
  logic [7:0]          pick_credit;
  logic [CONTEXTS-1:0] write_context;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int p = 0; p < PROFILES; p++) begin
        write_context[c * PROFILES + p] = pick_valid & (pick_chan == 3'(c)) & (pick_prof == 3'(p));
      end
    end
  end

  for (genvar s = 0; s < CONTEXTS; s++) begin : g_context
    logic       context_clk;
    logic [5:0] ll_pointer_stored;
    logic [5:0] classic_pointer_stored;
    logic [7:0] credit_stored;

    cwp_clock_gate u_gate (
      .clk       (clk),
      .enable    (reset | write_context[s]),
      .scan_en   (scan_en),
      .gated_clk (context_clk)
    );

    always_ff @(posedge context_clk) begin
      if (reset) begin
        ll_pointer_stored      <= '0;
        classic_pointer_stored <= '0;
        credit_stored          <= '0;
      end else begin
        ll_pointer_stored      <= pick_ll_pointer;
        classic_pointer_stored <= pick_classic_pointer;
        credit_stored          <= pick_credit;
      end
    end

    assign ll_pointer_table[s]      = ll_pointer_stored;
    assign classic_pointer_table[s] = classic_pointer_stored;
    assign credit_table[s]          = credit_stored;
  end

  // ---------------------------------------------------------------
  // Pick register, which also addresses the decision reads
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      pick_read  <= 1'b0;
    end else begin
      pick_valid <= select_valid;
      pick_read  <= select_valid & (take_ll | take_classic);
    end
  end

  always_ff @(posedge clk) begin
    pick_chan   <= select_chan;
    pick_queue  <= {select_chan, picked_index, take_ll};
    pick_none   <= ~(take_ll | take_classic);
    pick_slot   <= picked_slot;
    pick_cycles <= select_age + 4'd1;
  end

  always_ff @(posedge clk) begin
    pick_prof            <= select_prof;
    pick_ll_pointer      <= ll_pointer_next;
    pick_classic_pointer <= classic_pointer_next;
    pick_credit          <= credit_next;
  end

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------
  request_profile_in_range : assert property (
    @(posedge clk) disable iff (reset)
    !(request_valid) || ((request_prof < 3'(PROFILES)))
  );

  picked_flow_is_candidate : assert property (
    @(posedge clk) disable iff (reset)
    !((take_ll | take_classic)) || ((take_ll ? select_ll[picked_index] : select_classic[picked_index]))
  );

endmodule
