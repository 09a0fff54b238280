// ---------------------------------------------------------------
// cwp_crc64.sv  CRC-32 of one 64-bit word from a zero state
// ---------------------------------------------------------------
module cwp_crc64 (
  input  logic [63:0] data,
  output logic [31:0] crc
);

  localparam logic [31:0] POLY = 32'hEDB8_8320;

  // Contribution of one data bit to the reflected CRC register
  function automatic logic [31:0] column(input int bit_index);
    logic [31:0] state;
    state = '0;
    for (int i = 0; i < 64; i++) begin
      if (state[0] ^ (i == bit_index)) begin
        state = (state >> 1) ^ POLY;
      end else begin
        state = state >> 1;
      end
    end
    return state;
  endfunction

  function automatic logic [63:0] row(input logic [4:0] out_bit);
    logic [31:0] contribution;
    logic [63:0] mask;
    mask = '0;
    for (int i = 0; i < 64; i++) begin
      contribution = column(i);
      mask[i] = contribution[out_bit];
    end
    return mask;
  endfunction

  for (genvar j = 0; j < 32; j++) begin : g_bit
    localparam logic [63:0] MASK = row(5'(j));
    assign crc[j] = ^(data & MASK);
  end

endmodule
