// ---------------------------------------------------------------
// cwp_dcache.sv  Descriptor cache in eight single-port banks
// ---------------------------------------------------------------
module cwp_dcache (
  input  logic        clk,
  input  logic        reset,

  input  logic        dec_read,
  input  logic [9:0]  dec_queue,
  input  logic        dec_slot,
  output logic [63:0] dec_data,

  input  logic        ins_write,
  input  logic [9:0]  ins_queue,
  input  logic        ins_slot,
  input  logic [63:0] ins_desc,
  output logic        ins_grant,

  input  logic        sweep_read,
  input  logic [9:0]  sweep_queue,
  input  logic        sweep_slot,
  output logic        sweep_grant,
  output logic [15:0] sweep_enq_time
);

  localparam int BANKS = 8;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ---------------------------------------------------------------
  // Bank arbitration
  // ---------------------------------------------------------------
  logic [BANKS-1:0] dec_hit;
  logic [BANKS-1:0] ins_hit;
  logic [BANKS-1:0] sweep_hit;
  logic [BANKS-1:0] ins_take;
  logic [BANKS-1:0] sweep_take;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      dec_hit[b]    = dec_read & (dec_queue[2:0] == 3'(b));
      ins_hit[b]    = ins_write & (ins_queue[2:0] == 3'(b));
      sweep_hit[b]  = sweep_read & (sweep_queue[2:0] == 3'(b));
      ins_take[b]   = ins_hit[b] & ~dec_hit[b];
      sweep_take[b] = sweep_hit[b] & ~dec_hit[b] & ~ins_hit[b];
    end
  end

  assign ins_grant   = |ins_take;
  assign sweep_grant = |sweep_take;

  // ---------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------
  logic [7:0]  dec_address;
  logic [7:0]  ins_address;
  logic [7:0]  sweep_address;
  logic [63:0] read_data [BANKS];

  assign dec_address   = {dec_queue[9:3], dec_slot};
  assign ins_address   = {ins_queue[9:3], ins_slot};
  assign sweep_address = {sweep_queue[9:3], sweep_slot};

  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    logic       bank_enable;
    logic [7:0] bank_address;

    assign bank_enable = dec_hit[i] | ins_hit[i] | sweep_hit[i];

    always_comb begin
      if (dec_hit[i]) begin
        bank_address = dec_address;
      end else if (ins_hit[i]) begin
        bank_address = ins_address;
      end else begin
        bank_address = sweep_address;
      end
    end

    cwp_sram u_sram (
      .clk        (clk),
      .enable     (bank_enable),
      .write      (ins_take[i]),
      .address    (bank_address),
      .write_data (ins_desc),
      .read_data  (read_data[i])
    );
  end

  // ---------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------
  // The selects are one-hot or zero, so an idle read register holds zero.
  logic [BANKS-1:0] dec_select;
  logic [BANKS-1:0] sweep_select;
  logic [63:0]      dec_word;
  logic [15:0]      sweep_word;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      dec_select   <= '0;
      sweep_select <= '0;
    end else begin
      dec_select   <= dec_hit;
      sweep_select <= sweep_take;
    end
  end

  // The sweep needs only enq_time (bits 52:37)
  always_comb begin
    dec_word   = '0;
    sweep_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      dec_word   = dec_word | (read_data[b] & {64{dec_select[b]}});
      sweep_word = sweep_word | (read_data[b][52:37] & {16{sweep_select[b]}});
    end
  end

  always_ff @(posedge clk) begin
    dec_data       <= dec_word;
    sweep_enq_time <= sweep_word;
  end

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------
  ins_never_over_decision : assert property (
    @(posedge clk) disable iff (reset_q)
    !(ins_grant) || (~(dec_read & (dec_queue[2:0] == ins_queue[2:0])))
  );

  one_user_per_bank : assert property (
    @(posedge clk) disable iff (reset_q)
    ((dec_hit & ins_take) == '0) && (((dec_hit | ins_take) & sweep_take) == '0)
  );

endmodule
