// ---------------------------------------------------------------
// cwp_xcheck_tb.sv  Four-state check of control outputs after reset
// ---------------------------------------------------------------
`timescale 1ns/1ps

module cwp_xcheck_tb;

  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        dl_valid = 1'b0;
  logic        dl_ready;
  logic [9:0]  dl_queue = '0;
  logic [63:0] dl_desc = '0;
  logic        dl_pop_valid;
  logic [9:0]  dl_pop_queue;
  logic        dl_pop_drop;
  logic        dl_resync;
  logic        pb_req_valid;
  logic [25:0] pb_req_addr;
  logic [2:0]  pb_req_words;
  logic        pb_rvalid = 1'b0;
  logic [63:0] pb_rdata = '0;
  logic        phy_rd_req = 1'b0;
  logic [2:0]  phy_rd_chan = '0;
  logic        phy_rd_valid;
  logic        phy_rd_first;
  logic [2:0]  phy_rd_profile;
  logic [10:0] phy_rd_ffp;
  logic [63:0] phy_rd_data;
  logic [15:0] ts_time = '0;
  logic        csr_req = 1'b0;
  logic        csr_write = 1'b0;
  logic [9:0]  csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic        csr_ack;
  logic        csr_error;
  logic [31:0] csr_rdata;

  cwp dut (.*);

  always #0.5555 core_clk = ~core_clk;
  always #2.5 cfg_clk = ~cfg_clk;

  // Control outputs
  wire [10:0] control = {dl_ready, dl_pop_valid, dl_resync, pb_req_valid,
                         phy_rd_valid, phy_rd_first, csr_ack, csr_error,
                         dl_pop_drop, scan_out[0], scan_out[15]};

  integer errors = 0;
  integer cycle = 0;
  logic   checking = 1'b0;

  always @(negedge core_clk) begin
    cycle = cycle + 1;
    if (checking && ^control === 1'bx) begin
      errors = errors + 1;
      if (errors <= 10) $display("XCHECK unknown control output at cycle %0d: %b", cycle, control);
    end
  end

  initial begin
    repeat (8) @(posedge cfg_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // Resets act two synchronizer cycles plus one unit register after release
    repeat (6) @(posedge cfg_clk);
    checking = 1'b1;

    // Idle, then one PHY read of each channel
    repeat (300) @(posedge core_clk);
    for (int channel = 0; channel < 8; channel++) begin
      @(posedge core_clk);
      phy_rd_req <= 1'b1;
      phy_rd_chan <= channel[2:0];
      @(posedge core_clk);
      phy_rd_req <= 1'b0;
    end
    repeat (20) @(posedge core_clk);

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
