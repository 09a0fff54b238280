// ---------------------------------------------------------------
// cwp_csr_cfg.sv  Register port handshake on cfg_clk
// ---------------------------------------------------------------
module cwp_csr_cfg (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [9:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic        csr_error,
  output logic [31:0] csr_rdata,

  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic        result_error,
  input  logic [31:0] result_rdata,
  input  logic        clear_done
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    LAUNCH  = 2'd1,
    FORWARD = 2'd2,
    RESPOND = 2'd3
  } state_t;

  state_t state;
  state_t state_next;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ---------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------

  // The acknowledge synchronizer resets to one, so that the port waits
  // for the core side to show a true low before it forwards again.
  logic acknowledge_sync;
  logic clear_done_sync;

  cwp_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .reset    (reset_q),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // The core side is taken as open across a cfg reset alone. If it is not,
  // the synchronized level falls within two cycles and a forwarded request
  // is refused then, so the first access after a cfg reset is not refused.
  cwp_sync #(
    .RESET_VALUE (1'b1)
  ) u_clear_done_sync (
    .clk      (clk),
    .reset    (reset_q),
    .async_in (clear_done),
    .sync_out (clear_done_sync)
  );

  // ---------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------
  logic request_pin;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      request_pin <= 1'b0;
    end else begin
      request_pin <= csr_req;
    end
  end

  // The command pins load only while the port is idle and the link to the
  // core side is free, so they double as the held data of the crossing.
  logic command_open;
  logic command_clk;

  assign command_open = (state == IDLE) & ~acknowledge_sync & ~reset_q;

  cwp_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (command_open),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    request_write   <= csr_write;
    request_address <= csr_addr;
    request_wdata   <= csr_wdata;
  end

  // ---------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------
  logic refuse;
  logic forward_done;
  logic respond;

  assign refuse       = ~clear_done_sync & (((state == IDLE) & request_pin) | (state == FORWARD));
  assign forward_done = (state == FORWARD) & clear_done_sync & acknowledge_sync;
  assign respond      = refuse | forward_done;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (refuse) begin
          state_next = RESPOND;
        end else if (request_pin & ~acknowledge_sync) begin
          state_next = LAUNCH;
        end
      end
      LAUNCH: begin
        state_next = FORWARD;
      end
      FORWARD: begin
        if (respond) begin
          state_next = RESPOND;
        end
      end
      RESPOND: begin
        if (~request_pin) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      state   <= IDLE;
      request <= 1'b0;
      csr_ack <= 1'b0;
    end else begin
      state   <= state_next;
      request <= (state_next == FORWARD);
      csr_ack <= (state_next == RESPOND);
    end
  end

  // ---------------------------------------------------------------
  // Response registers
  // ---------------------------------------------------------------
  logic response_clk;

  cwp_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (respond | reset_q),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (reset_q) begin
      csr_error <= 1'b0;
      csr_rdata <= '0;
    end else begin
      csr_error <= ~forward_done | result_error;
      csr_rdata <= forward_done ? result_rdata : '0;
    end
  end

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------

  // No acknowledge from the core side may be left over when a request
  // is about to be forwarded.
  no_acknowledge_at_launch : assert property (
    @(posedge clk) disable iff (reset_q)
    (state != LAUNCH) | ~acknowledge_sync
  );

endmodule
