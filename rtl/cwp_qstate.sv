// ---------------------------------------------------------------
// cwp_qstate.sv  Queue-state memory and its clear pass
// ---------------------------------------------------------------
module cwp_qstate (
  input  logic        clk,
  input  logic        reset,

  input  logic        dec_read,
  input  logic [9:0]  dec_queue,
  output logic [63:0] dec_data,

  input  logic        sweep_read,
  input  logic        sweep_write,
  input  logic [8:0]  sweep_asf,
  input  logic [63:0] sweep_classic,
  input  logic [63:0] sweep_coupled,
  output logic        sweep_grant,
  output logic [15:0] sweep_base,
  output logic [15:0] sweep_delay,

  output logic        clear_done,

  input  logic        debug_read,
  input  logic [9:0]  debug_queue,
  output logic        debug_valid,
  output logic [63:0] debug_data
);

  localparam int BANKS = 4;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ---------------------------------------------------------------
  // Clear pass
  // ---------------------------------------------------------------
  logic       clearing;
  logic [7:0] clear_address;

  assign clearing = ~clear_done & ~reset_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      clear_address <= '0;
      clear_done    <= 1'b0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      clear_done    <= (clear_address == 8'hFF);
    end
  end

  // ---------------------------------------------------------------
  // Debug request
  // ---------------------------------------------------------------
  logic       debug_pending;
  logic [9:0] debug_queue_q;
  logic       debug_take;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      debug_pending <= 1'b0;
    end else if (debug_read) begin
      debug_pending <= 1'b1;
    end else if (debug_take) begin
      debug_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (debug_read) begin
      debug_queue_q <= debug_queue;
    end
  end

  // ---------------------------------------------------------------
  // Bank arbitration
  // ---------------------------------------------------------------
  // A sweep write takes both banks of the ASF's pair in one cycle, so a
  // decision read on either bank holds it off.
  logic [BANKS-1:0] dec_hit;
  logic [BANKS-1:0] sweep_need;
  logic [BANKS-1:0] sweep_use;
  logic [BANKS-1:0] sweep_read_take;
  logic [BANKS-1:0] sweep_write_take;
  logic [BANKS-1:0] debug_hit;
  logic [BANKS-1:0] debug_use;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0] bank_enable;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      dec_hit[b]    = dec_read & (dec_queue[1:0] == 2'(b));
      sweep_need[b] = (sweep_asf[0] == b[1]) & (sweep_write | (sweep_read & ~b[0]));
      debug_hit[b]  = debug_pending & ~clearing & (debug_queue_q[1:0] == 2'(b));
    end

    sweep_grant = ~clearing & (sweep_need != '0) & ((sweep_need & dec_hit) == '0);
    sweep_use   = sweep_need & {BANKS{sweep_grant}};
    debug_use   = debug_hit & ~dec_hit & ~sweep_use;
    debug_take  = |debug_use;

    sweep_read_take  = sweep_use & {BANKS{sweep_read}};
    sweep_write_take = sweep_use & {BANKS{sweep_write}};
    bank_write       = sweep_write_take | {BANKS{clearing}};
    bank_enable      = bank_write | dec_hit | sweep_read_take | debug_use;
  end

  // ---------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------
  logic [7:0]  dec_address;
  logic [7:0]  sweep_address;
  logic [7:0]  debug_address;
  logic [63:0] read_data [BANKS];

  assign dec_address   = dec_queue[9:2];
  assign sweep_address = sweep_asf[8:1];
  assign debug_address = debug_queue_q[9:2];

  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    logic [7:0]  bank_address;
    logic [63:0] bank_write_data;

    always_comb begin
      if (clearing) begin
        bank_address = clear_address;
      end else if (dec_hit[i]) begin
        bank_address = dec_address;
      end else if (sweep_use[i]) begin
        bank_address = sweep_address;
      end else begin
        bank_address = debug_address;
      end
    end

    // Even banks hold classic words, odd banks low-latency words
    if (i % 2 == 0) begin : g_classic
      assign bank_write_data = sweep_classic & {64{~clearing}};
    end else begin : g_coupled
      assign bank_write_data = sweep_coupled & {64{~clearing}};
    end

    cwp_sram u_sram (
      .clk        (clk),
      .enable     (bank_enable[i]),
      .write      (bank_write[i]),
      .address    (bank_address),
      .write_data (bank_write_data),
      .read_data  (read_data[i])
    );
  end

  // ---------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------
  // The selects are one-hot or zero, so an idle read returns zero.
  logic [BANKS-1:0] dec_select;
  logic [BANKS-1:0] sweep_select;
  logic [BANKS-1:0] debug_select;
  logic [63:0]      dec_word;
  logic [31:0]      sweep_word;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      dec_select   <= '0;
      sweep_select <= '0;
      debug_select <= '0;
    end else begin
      dec_select   <= dec_hit;
      sweep_select <= sweep_read_take;
      debug_select <= debug_use;
    end
  end

  always_comb begin
    dec_word   = '0;
    sweep_word = '0;
    debug_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      dec_word   = dec_word | (read_data[b] & {64{dec_select[b]}});
      sweep_word = sweep_word | (read_data[b][47:16] & {32{sweep_select[b]}});
      debug_data = debug_data | (read_data[b] & {64{debug_select[b]}});
    end
  end

  assign debug_valid = |debug_select;

  always_ff @(posedge clk) begin
    dec_data <= dec_word;
  end

  // The sweep computes from these for several cycles, so they hold
  always_ff @(posedge clk) begin
    if (sweep_select != '0) begin
      sweep_base  <= sweep_word[15:0];
      sweep_delay <= sweep_word[31:16];
    end
  end

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------
  only_sweep_and_clear_write : assert property (
    @(posedge clk) disable iff (reset_q)
    !((bank_write != '0)) || ((clearing || (sweep_write && sweep_grant && (bank_write == (4'b0011 << {sweep_asf[0], 1'b0})))))
  );

  decision_read_served : assert property (
    @(posedge clk) disable iff (reset_q)
    !(dec_read) || ((clear_done && bank_enable[dec_queue[1:0]] && !bank_write[dec_queue[1:0]]))
  );

  sweep_read_or_write : assert property (
    @(posedge clk) disable iff (reset_q)
    !(sweep_read && sweep_write)
  );

endmodule
