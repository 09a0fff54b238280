// ---------------------------------------------------------------
// xcheck_unreset.sv  Bad case: a control output left unreset
// ---------------------------------------------------------------
module cwp (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        dl_valid,
  output logic        dl_ready,
  input  logic [9:0]  dl_queue,
  input  logic [63:0] dl_desc,
  output logic        dl_pop_valid,
  output logic [9:0]  dl_pop_queue,
  output logic        dl_pop_drop,
  output logic        dl_resync,
  output logic        pb_req_valid,
  output logic [25:0] pb_req_addr,
  output logic [2:0]  pb_req_words,
  input  logic        pb_rvalid,
  input  logic [63:0] pb_rdata,
  input  logic        phy_rd_req,
  input  logic [2:0]  phy_rd_chan,
  output logic        phy_rd_valid,
  output logic        phy_rd_first,
  output logic [2:0]  phy_rd_profile,
  output logic [10:0] phy_rd_ffp,
  output logic [63:0] phy_rd_data,
  input  logic [15:0] ts_time,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [9:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic        csr_error,
  output logic [31:0] csr_rdata
);

  // dl_ready is registered without a reset, so it stays unknown
  always_ff @(posedge core_clk) begin
    dl_ready <= dl_ready | dl_valid;
  end

  assign scan_out       = '0;
  assign dl_pop_valid   = 1'b0;
  assign dl_pop_queue   = '0;
  assign dl_pop_drop    = 1'b0;
  assign dl_resync      = 1'b0;
  assign pb_req_valid   = 1'b0;
  assign pb_req_addr    = '0;
  assign pb_req_words   = '0;
  assign phy_rd_valid   = 1'b0;
  assign phy_rd_first   = 1'b0;
  assign phy_rd_profile = '0;
  assign phy_rd_ffp     = '0;
  assign phy_rd_data    = '0;
  assign csr_ack        = 1'b0;
  assign csr_error      = 1'b0;
  assign csr_rdata      = '0;

endmodule
