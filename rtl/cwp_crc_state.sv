// ---------------------------------------------------------------
// cwp_crc_state.sv  CRC-32 register advanced over eight zero bytes
// ---------------------------------------------------------------
module cwp_crc_state (
  input  logic [31:0] state,
  output logic [31:0] advanced
);

  localparam logic [31:0] POLY = 32'hEDB8_8320;

  function automatic logic [31:0] column(input int bit_index);
    logic [31:0] value;
    value = 32'd1 << bit_index;
    for (int i = 0; i < 64; i++) begin
      if (value[0]) begin
        value = (value >> 1) ^ POLY;
      end else begin
        value = value >> 1;
      end
    end
    return value;
  endfunction

  function automatic logic [31:0] row(input logic [4:0] out_bit);
    logic [31:0] contribution;
    logic [31:0] mask;
    mask = '0;
    for (int i = 0; i < 32; i++) begin
      contribution = column(i);
      mask[i] = contribution[out_bit];
    end
    return mask;
  endfunction

  for (genvar j = 0; j < 32; j++) begin : g_bit
    localparam logic [31:0] MASK = row(5'(j));
    assign advanced[j] = ^(state & MASK);
  end

endmodule
