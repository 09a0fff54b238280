// ---------------------------------------------------------------
// cwp_csr_counter.sv  Wrapping 32-bit event counter
// ---------------------------------------------------------------
module cwp_csr_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0]          count
);

  // The carry into the upper half comes from a flag registered one cycle
  // ahead (bits 15:4 all ones), so no carry ripples through all 32 bits
  // in one cycle. A step is at most 15, so the low nibble carries once.
  logic [15:0] low;
  logic [15:0] high;
  logic        low_top_full;
  logic [4:0]  nibble_sum;
  logic [15:0] low_next;
  logic        carry;

  assign nibble_sum = {1'b0, low[3:0]} + 5'(step);
  assign low_next   = {low[15:4] + 12'(nibble_sum[4]), nibble_sum[3:0]};
  assign carry      = low_top_full & nibble_sum[4];

  always_ff @(posedge clk) begin
    if (reset) begin
      low          <= '0;
      high         <= '0;
      low_top_full <= 1'b0;
    end else begin
      low          <= low_next;
      high         <= high + 16'(carry);
      low_top_full <= &low_next[15:4];
    end
  end

  assign count = {high, low};

  // Assertions
  low_flag_matches : assert property (
    @(posedge clk) disable iff (reset)
    low_top_full == (&low[15:4])
  );

endmodule
