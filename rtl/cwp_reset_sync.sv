// ---------------------------------------------------------------
// cwp_reset_sync.sv  Reset synchronizer with scan bypass
// ---------------------------------------------------------------
module cwp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  // The raw reset only ever reaches the D pins, since scan flops have no
  // asynchronous reset. Reset is held for the two cycles the chain needs.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign reset = ~stage2 & ~scan_mode;

endmodule
