// ---------------------------------------------------------------
// cwp_scan_tb.sv  Shift of every scan chain in the netlist
// ---------------------------------------------------------------
`timescale 1ns/1ps

module cwp_scan_tb;

  localparam int Chains   = 16;
  localparam int MaxDepth = 4096;
  localparam int Checked  = 512;
  localparam int Spacing  = 997;
  localparam int Bits     = MaxDepth + Checked + Chains * Spacing;

  // ---------------------------------------------------------------
  // Shift mode
  // ---------------------------------------------------------------
  // Both clocks run in phase at 10 ns, so the lockup latch of chain 15
  // opens half a cycle after its cfg_clk flop launches.
  logic        core_clk = 1'b0;
  logic        cfg_clk  = 1'b0;
  logic [15:0] scan_in  = '0;
  logic [15:0] scan_out;

  always #5 core_clk = ~core_clk;
  always #5 cfg_clk  = ~cfg_clk;

  cwp dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (1'b1),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .dl_valid       (1'b0),
    .dl_ready       (),
    .dl_queue       ('0),
    .dl_desc        ('0),
    .dl_pop_valid   (),
    .dl_pop_queue   (),
    .dl_pop_drop    (),
    .dl_resync      (),
    .pb_req_valid   (),
    .pb_req_addr    (),
    .pb_req_words   (),
    .pb_rvalid      (1'b0),
    .pb_rdata       ('0),
    .phy_rd_req     (1'b0),
    .phy_rd_chan    ('0),
    .phy_rd_valid   (),
    .phy_rd_first   (),
    .phy_rd_profile (),
    .phy_rd_ffp     (),
    .phy_rd_data    (),
    .ts_time        ('0),
    .csr_req        (1'b0),
    .csr_write      (1'b0),
    .csr_addr       ('0),
    .csr_wdata      ('0),
    .csr_ack        (),
    .csr_error      (),
    .csr_rdata      ()
  );

  // ---------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------
  // Each chain shifts its own stretch of one PRBS-15 sequence, so that a
  // wrong length, a wrong polarity or two crossed chains all miscompare.
  bit prbs [Bits];

  function automatic bit pattern(int chain, int cycle);
    return prbs[cycle + Spacing * chain];
  endfunction

  function automatic string sense(int invert);
    return invert != 0 ? "inverted" : "true";
  endfunction

  int              length   [Chains];
  int              polarity [Chains];
  bit [Chains-1:0] seen     [MaxDepth + Checked];

  // ---------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------
  initial begin
    string     expect_path;
    int        file;
    int        chain;
    int        fields;
    int        longest;
    int        cycles;
    int        mismatches;
    int        lag;
    int        lag_polarity;
    int        failures;
    bit        matched;
    bit [14:0] lfsr;

    failures = 0;
    longest  = 0;

    if (!$value$plusargs("expect=%s", expect_path)) begin
      $display("SCAN FAIL: no +expect= file");
      $finish;
    end
    file = $fopen(expect_path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open %s", expect_path);
      $finish;
    end
    for (int index = 0; index < Chains; index++) begin
      fields = $fscanf(file, "%d %d %d\n", chain, length[index], polarity[index]);
      if (fields != 3 || chain != index || length[index] < 1 || length[index] > MaxDepth ||
          polarity[index] > 1 || polarity[index] < 0) begin
        $display("SCAN FAIL: line %0d of %s is not a chain entry", index + 1, expect_path);
        $finish;
      end
      if (length[index] > longest) begin
        longest = length[index];
      end
    end
    $fclose(file);

    lfsr = 15'h5a3c;
    for (int index = 0; index < Bits; index++) begin
      prbs[index] = lfsr[14];
      lfsr = {lfsr[13:0], lfsr[14] ^ lfsr[13]};
    end

    // scan_out sampled before edge n shows what scan_in carried at edge
    // n minus the chain's length
    cycles = longest + Checked;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      seen[cycle] = scan_out;
      for (int index = 0; index < Chains; index++) begin
        scan_in[index] = pattern(index, cycle);
      end
    end

    for (int index = 0; index < Chains; index++) begin
      mismatches = 0;
      for (int cycle = length[index]; cycle < length[index] + Checked; cycle++) begin
        if (seen[cycle][index] != (pattern(index, cycle - length[index]) ^ polarity[index][0])) begin
          mismatches++;
        end
      end

      // the delay at which scan_out repeats scan_in, whatever it is
      lag = -1;
      lag_polarity = 0;
      for (int delay = 1; delay <= cycles - Checked && lag < 0; delay++) begin
        for (int invert = 0; invert < 2 && lag < 0; invert++) begin
          matched = 1'b1;
          for (int cycle = delay; cycle < delay + Checked && matched; cycle++) begin
            matched = seen[cycle][index] == (pattern(index, cycle - delay) ^ invert[0]);
          end
          if (matched) begin
            lag = delay;
            lag_polarity = invert;
          end
        end
      end

      if (mismatches == 0 && lag == length[index] && lag_polarity == polarity[index]) begin
        $display("chain %2d  length %4d  %-8s  out after %4d cycles  PASS", index, length[index],
                 sense(polarity[index]), lag);
      end else if (lag < 0) begin
        failures++;
        $display("chain %2d  length %4d  %-8s  %0d of %0d bits wrong, no delay repeats scan_in  FAIL",
                 index, length[index], sense(polarity[index]), mismatches, Checked);
      end else begin
        failures++;
        $display("chain %2d  length %4d  %-8s  %0d of %0d bits wrong, out after %0d cycles %s  FAIL",
                 index, length[index], sense(polarity[index]), mismatches, Checked, lag,
                 sense(lag_polarity));
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, Chains);
    end
    $finish;
  end

  initial begin
    #((MaxDepth + Checked + 100) * 10);
    $display("SCAN FAIL: watchdog at %0t", $time);
    $finish;
  end

endmodule
