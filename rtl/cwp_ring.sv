// ---------------------------------------------------------------
// cwp_ring.sv  Eight channel rings and the PHY read port
// ---------------------------------------------------------------
module cwp_ring
  import cwp_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                phy_rd_req,
  input  logic [2:0]          phy_rd_chan,
  output logic                phy_rd_valid,
  output logic                phy_rd_first,
  output logic [2:0]          phy_rd_profile,
  output logic [10:0]         phy_rd_ffp,
  output logic [63:0]         phy_rd_data,

  input  logic [1:0]          ring_write,
  input  logic [2:0]          ring_write_chan,
  input  logic [63:0]         ring_write_data0,
  input  logic [63:0]         ring_write_data1,
  input  logic                ring_write_fill,
  input  logic                ring_header_push,
  input  logic [2:0]          ring_header_chan,
  input  logic [2:0]          ring_header_profile,
  input  logic [10:0]         ring_header_ffp,
  output logic [CHANNELS-1:0] ring_drain,
  output logic                ring_read_valid,
  output logic [2:0]          ring_read_chan,
  output logic [3:0]          ring_word_count
);

  localparam int PAIRS = CHANNELS / 2;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ---------------------------------------------------------------
  // Request pin register and decode
  // ---------------------------------------------------------------
  logic       request_q;
  logic [2:0] request_chan_q;
  logic       previous_q;
  logic [2:0] previous_chan_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      request_q  <= 1'b0;
      previous_q <= 1'b0;
    end else begin
      request_q  <= phy_rd_req;
      previous_q <= request_q;
    end
  end

  always_ff @(posedge clk) begin
    request_chan_q  <= phy_rd_chan;
    previous_chan_q <= request_chan_q;
  end

  logic [CHANNELS-1:0] readable;
  logic [CHANNELS-1:0] read_first;
  logic [2:0]          read_profile [CHANNELS];
  logic [10:0]         read_ffp     [CHANNELS];
  logic [CHANNELS-1:0] read_take;
  logic                accept;

  // A request for the channel read in the previous cycle is refused. Each
  // ring decides from its own readable flag, so that the ring's pointer
  // increment does not wait for a multiplexer across all eight rings.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      read_take[c] = request_q & (request_chan_q == 3'(c)) & readable[c] &
                     ~(previous_q & (previous_chan_q == 3'(c)));
    end
  end

  assign accept = |read_take;

  // ---------------------------------------------------------------
  // Rings
  // ---------------------------------------------------------------
  logic [63:0]         read_data [CHANNELS];
  logic [CHANNELS-1:0] wrote;

  for (genvar i = 0; i < CHANNELS; i++) begin : g_ring
    logic        sram_enable;
    logic        sram_write;
    logic [7:0]  sram_address;
    logic [63:0] sram_write_data;

    cwp_ring_bank u_bank (
      .clk             (clk),
      .reset           (reset_q),
      .scan_en         (scan_en),
      .write           ((ring_write_chan == 3'(i)) ? ring_write : 2'b00),
      .write_data0     (ring_write_data0),
      .write_data1     (ring_write_data1),
      .write_fill      (ring_write_fill),
      .header_push     (ring_header_push & (ring_header_chan == 3'(i))),
      .header_profile  (ring_header_profile),
      .header_ffp      (ring_header_ffp),
      .read_take       (read_take[i]),
      .readable        (readable[i]),
      .read_first      (read_first[i]),
      .read_profile    (read_profile[i]),
      .read_ffp        (read_ffp[i]),
      .sram_enable     (sram_enable),
      .sram_write      (sram_write),
      .sram_address    (sram_address),
      .sram_write_data (sram_write_data),
      .drain           (ring_drain[i]),
      .wrote           (wrote[i])
    );

    cwp_sram u_sram (
      .clk        (clk),
      .enable     (sram_enable),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (sram_write_data),
      .read_data  (read_data[i])
    );
  end

  // ---------------------------------------------------------------
  // Read pipeline: decode, SRAM, pair register, output register
  // ---------------------------------------------------------------
  logic        decode_valid;
  logic [2:0]  decode_chan;
  logic        decode_first;
  logic [2:0]  decode_profile;
  logic [10:0] decode_ffp;
  logic        access_valid;
  logic [2:0]  access_chan;
  logic        access_first;
  logic [2:0]  access_profile;
  logic [10:0] access_ffp;
  logic        pair_valid;
  logic [1:0]  pair_select;
  logic        pair_first;
  logic [2:0]  pair_profile;
  logic [10:0] pair_ffp;
  logic [63:0] pair_data [PAIRS];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      decode_valid <= 1'b0;
      access_valid <= 1'b0;
      pair_valid   <= 1'b0;
    end else begin
      decode_valid <= accept;
      access_valid <= decode_valid;
      pair_valid   <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    decode_chan    <= request_chan_q;
    decode_first   <= read_first[request_chan_q];
    decode_profile <= read_first[request_chan_q] ? read_profile[request_chan_q] : 3'd0;
    decode_ffp     <= read_first[request_chan_q] ? read_ffp[request_chan_q] : 11'd0;
    access_chan    <= decode_chan;
    access_first   <= decode_first;
    access_profile <= decode_profile;
    access_ffp     <= decode_ffp;
    pair_select    <= access_chan[2:1];
    pair_first     <= access_first;
    pair_profile   <= access_profile;
    pair_ffp       <= access_ffp;
  end

  // One register beside each pair of rings
  for (genvar j = 0; j < PAIRS; j++) begin : g_pair
    always_ff @(posedge clk) begin
      pair_data[j] <= access_chan[0] ? read_data[2 * j + 1] : read_data[2 * j];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      phy_rd_valid   <= 1'b0;
      phy_rd_first   <= 1'b0;
      phy_rd_profile <= '0;
      phy_rd_ffp     <= '0;
      phy_rd_data    <= '0;
    end else begin
      phy_rd_valid   <= pair_valid;
      phy_rd_first   <= pair_valid & pair_first;
      phy_rd_profile <= pair_valid ? pair_profile : 3'd0;
      phy_rd_ffp     <= pair_valid ? pair_ffp : 11'd0;
      phy_rd_data    <= pair_valid ? pair_data[pair_select] : 64'd0;
    end
  end

  // ---------------------------------------------------------------
  // Space released to the packer, words written for RING_WORDS
  // ---------------------------------------------------------------
  logic [3:0] wrote_count;

  always_comb begin
    wrote_count = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      wrote_count = wrote_count + 4'(wrote[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      ring_read_valid <= 1'b0;
      ring_word_count <= '0;
    end else begin
      ring_read_valid <= accept;
      ring_word_count <= wrote_count;
    end
  end

  always_ff @(posedge clk) begin
    ring_read_chan <= request_chan_q;
  end

endmodule
