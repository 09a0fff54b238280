// ---------------------------------------------------------------
// cwp_ring_bank.sv  One channel ring: write buffer, pointers, headers
// ---------------------------------------------------------------
module cwp_ring_bank
  import cwp_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [1:0]  write,
  input  logic [63:0] write_data0,
  input  logic [63:0] write_data1,
  input  logic        write_fill,
  input  logic        header_push,
  input  logic [2:0]  header_profile,
  input  logic [10:0] header_ffp,

  input  logic        read_take,
  output logic        readable,
  output logic        read_first,
  output logic [2:0]  read_profile,
  output logic [10:0] read_ffp,

  output logic        sram_enable,
  output logic        sram_write,
  output logic [7:0]  sram_address,
  output logic [63:0] sram_write_data,
  output logic        drain,
  output logic        wrote
);

  localparam int         WB_WORDS  = 10;
  localparam int         WB_BITS   = $clog2(WB_WORDS);
  localparam logic [7:0] LAST_WORD = 8'(CW_WORDS - 1);

  // ---------------------------------------------------------------
  // Write buffer, two entries written per cycle at most
  // ---------------------------------------------------------------
  // Entries alternate between an even and an odd bank, so the two words
  // of one cycle always land in different banks and each bank has a
  // single data input.
  logic [63:0]         buffer_data [WB_WORDS];
  logic [WB_WORDS-1:0] buffer_fill;
  logic [WB_WORDS-1:0] buffer_load;
  logic [WB_WORDS-1:0] buffer_clk;
  logic [WB_BITS-1:0] buffer_write;
  logic [WB_BITS-1:0] buffer_write_next;
  logic [WB_BITS-1:0] buffer_read;
  logic [WB_BITS:0]   buffer_count;
  logic [63:0]         even_data;
  logic [63:0]         odd_data;
  logic                even_fill;
  logic                odd_fill;

  function automatic logic [WB_BITS-1:0] wrap_next(input logic [WB_BITS-1:0] index);
    return (index == WB_BITS'(WB_WORDS - 1)) ? '0 : index + 1'b1;
  endfunction

  assign buffer_write_next = wrap_next(buffer_write);
  assign even_data         = buffer_write[0] ? write_data1 : write_data0;
  assign odd_data          = buffer_write[0] ? write_data0 : write_data1;
  assign even_fill         = ~buffer_write[0] & write_fill;
  assign odd_fill          = buffer_write[0] & write_fill;

  always_comb begin
    for (int i = 0; i < WB_WORDS; i++) begin
      buffer_load[i] = (write[0] & (buffer_write == WB_BITS'(i))) |
                       (write[1] & (buffer_write_next == WB_BITS'(i)));
    end
  end

  for (genvar i = 0; i < WB_WORDS; i++) begin : g_buffer
    cwp_clock_gate u_gate (
      .clk       (clk),
      .enable    (buffer_load[i]),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk[i])
    );

    logic [63:0] data_q;
    logic        fill_q;

    if (i % 2 == 0) begin : g_even
      always_ff @(posedge buffer_clk[i]) begin
        data_q <= even_data;
        fill_q <= even_fill;
      end
    end else begin : g_odd
      always_ff @(posedge buffer_clk[i]) begin
        data_q <= odd_data;
        fill_q <= odd_fill;
      end
    end

    assign buffer_data[i] = data_q;
    assign buffer_fill[i] = fill_q;
  end

  // ---------------------------------------------------------------
  // SRAM port: a PHY read wins, then fill, then the write buffer
  // ---------------------------------------------------------------
  logic       port_read;
  logic [7:0] read_address;
  logic [8:0] write_pointer;
  logic [8:0] done_pointer;
  logic [7:0] codeword_count;
  logic [7:0] fill_left;
  logic       fill_write;
  logic       buffer_write_sram;
  logic       head_fill;

  assign fill_write        = ~port_read & (fill_left != '0);
  assign buffer_write_sram = ~port_read & (fill_left == '0) & (buffer_count != '0);
  assign head_fill         = buffer_fill[buffer_read];
  assign wrote             = fill_write | buffer_write_sram;
  assign drain             = buffer_write_sram;

  always_comb begin
    sram_enable     = port_read | wrote;
    sram_write      = wrote;
    sram_address    = port_read ? read_address : write_pointer[7:0];
    sram_write_data = fill_write ? {64{1'b1}} : buffer_data[buffer_read];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_write   <= '0;
      buffer_read    <= '0;
      buffer_count   <= '0;
      write_pointer  <= '0;
      done_pointer   <= '0;
      codeword_count <= '0;
      fill_left      <= '0;
    end else begin
      if (write[1]) begin
        buffer_write <= wrap_next(buffer_write_next);
      end else if (write[0]) begin
        buffer_write <= buffer_write_next;
      end
      if (buffer_write_sram) begin
        buffer_read <= wrap_next(buffer_read);
      end
      buffer_count <= buffer_count + (WB_BITS + 1)'(write[0]) + (WB_BITS + 1)'(write[1]) -
                      (WB_BITS + 1)'(buffer_write_sram);

      if (wrote) begin
        write_pointer <= write_pointer + 9'd1;
        if (codeword_count == LAST_WORD) begin
          codeword_count <= '0;
          done_pointer   <= write_pointer + 9'd1;
        end else begin
          codeword_count <= codeword_count + 8'd1;
        end
      end

      if (fill_write) begin
        fill_left <= fill_left - 8'd1;
      end else if (buffer_write_sram & head_fill) begin
        fill_left <= LAST_WORD - codeword_count;
      end
    end
  end

  // ---------------------------------------------------------------
  // Read side: pointer, word of the codeword, header queue
  // ---------------------------------------------------------------
  // Pointers carry a wrap bit: a ring can hold 256 readable words, the
  // tail of the codeword being read and a complete next one.
  logic [8:0]  read_pointer;
  logic [7:0]  read_word;
  logic [2:0]  header_profile_q [2];
  logic [10:0] header_ffp_q     [2];
  logic        header_write;
  logic        header_read;
  logic [1:0]  header_count;
  logic        header_pop;

  assign readable     = read_pointer != done_pointer;
  assign read_first   = read_word == '0;
  assign read_profile = header_profile_q[header_read];
  assign read_ffp     = header_ffp_q[header_read];
  assign header_pop   = read_take & read_first;

  always_ff @(posedge clk) begin
    if (header_push) begin
      header_profile_q[header_write] <= header_profile;
      header_ffp_q[header_write]     <= header_ffp;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_read    <= 1'b0;
      read_pointer <= '0;
      read_word    <= '0;
      header_write <= 1'b0;
      header_read  <= 1'b0;
      header_count <= '0;
    end else begin
      port_read <= read_take;
      if (read_take) begin
        read_pointer <= read_pointer + 9'd1;
        read_word    <= (read_word == LAST_WORD) ? 8'd0 : read_word + 8'd1;
      end
      if (header_push) begin
        header_write <= ~header_write;
      end
      if (header_pop) begin
        header_read <= ~header_read;
      end
      header_count <= header_count + 2'(header_push) - 2'(header_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      read_address <= read_pointer[7:0];
    end
  end

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------
  buffer_never_overflows : assert property (
    @(posedge clk) disable iff (reset)
    ((WB_BITS + 1)'(write[0]) + (WB_BITS + 1)'(write[1]) + buffer_count) <=
    (WB_BITS + 1)'(WB_WORDS) + (WB_BITS + 1)'(buffer_write_sram)
  );

  second_word_needs_first : assert property (
    @(posedge clk) disable iff (reset)
    !(write[1]) || (write[0])
  );

  header_queue_bounded : assert property (
    @(posedge clk) disable iff (reset)
    !(header_push) || ((header_count < 2'd2) | header_pop)
  );

  read_only_when_readable : assert property (
    @(posedge clk) disable iff (reset)
    !(read_take) || (readable & ((~read_first) | (header_count != '0)))
  );

endmodule
