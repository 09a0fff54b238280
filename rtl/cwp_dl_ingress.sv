// ---------------------------------------------------------------
// cwp_dl_ingress.sv  Descriptor link, FIFO and cache slot write
// ---------------------------------------------------------------
module cwp_dl_ingress
  import cwp_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        dl_valid,
  output logic        dl_ready,
  input  logic [9:0]  dl_queue,
  input  logic [63:0] dl_desc,
  output logic        dl_resync,

  input  logic        enable,
  input  logic        clear_done,
  output logic        link_error_event,

  output logic [9:0]  lookup_queue,
  input  logic [1:0]  lookup_count,
  input  logic        lookup_head,
  output logic        insert_valid,
  output logic [9:0]  insert_queue,

  output logic        ins_write,
  output logic [9:0]  ins_queue,
  output logic        ins_slot,
  output logic [63:0] ins_desc,
  input  logic        ins_grant
);

  localparam int DEPTH      = 8;
  localparam int DESC_BITS  = 61;
  localparam int ENTRY_BITS = 10 + DESC_BITS;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ---------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------
  logic                 pin_valid;
  logic                 pin_ready;
  logic [9:0]           pin_queue;
  logic [DESC_BITS-1:0] pin_desc;
  logic                 transfer;

  always_ff @(posedge clk) begin
    pin_valid <= dl_valid;
    pin_queue <= dl_queue;
    pin_desc  <= dl_desc[DESC_BITS-1:0];
  end

  // The reserved descriptor bits are ignored at the pin
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] reserved_bits;
  /* verilator lint_on UNUSEDSIGNAL */

  assign reserved_bits = dl_desc[63:61];

  // A pin register holds a transfer when ready was high in its cycle
  assign transfer = pin_valid & pin_ready;

  // ---------------------------------------------------------------
  // Link opening
  // ---------------------------------------------------------------
  // Phase 0 is closed, phase 1 is the resync cycle, and phase 4 opens
  // the link so that dl_ready rises on the fourth cycle after resync.
  logic [2:0] open_phase;
  logic       link_open;

  assign link_open = (open_phase == 3'd4);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      open_phase <= 3'd0;
      dl_resync  <= 1'b0;
    end else begin
      dl_resync <= (open_phase == 3'd0) & enable & clear_done;
      if (open_phase == 3'd0) begin
        if (enable & clear_done) begin
          open_phase <= 3'd1;
        end
      end else if (!link_open) begin
        open_phase <= open_phase + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Descriptor FIFO
  // ---------------------------------------------------------------
  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic [3:0]            fifo_count;
  logic                  fifo_empty;
  logic                  push;
  logic                  pop;
  logic [ENTRY_BITS-1:0] entry_data [DEPTH];
  logic [ENTRY_BITS-1:0] head_data;

  assign push       = transfer;
  assign fifo_empty = (fifo_count == 4'd0);
  assign head_data  = entry_data[read_pointer];

  // Entries load once per eight pushes, so each has its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    cwp_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == 3'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {pin_queue, pin_desc};
    end

    assign entry_data[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fifo_count <= fifo_count + 4'(push) - 4'(pop);
    end
  end

  // Ready follows the free space. The entries already committed are the
  // FIFO's, the pin register's and one for the current cycle when ready
  // is high, and one more slot must stay free for the next cycle.
  logic [4:0] committed;

  assign committed = 5'(fifo_count) + 5'(transfer) + 5'(dl_ready);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      dl_ready  <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      dl_ready  <= link_open & (committed < 5'(DEPTH));
      pin_ready <= dl_ready;
    end
  end

  // ---------------------------------------------------------------
  // Head, lookup and write registers
  // ---------------------------------------------------------------
  // The count lookup spans the whole queue array and returns the counts
  // as they stood in the head's last cycle, one cycle later, while the
  // descriptor is in the lookup register. Descriptors ahead of the head
  // in the lookup, write and insert registers are not yet in those
  // counts, and the head adds them as it moves on. A discard leaves the
  // lookup register when a write would, which keeps the discard decision
  // off the FIFO's control path.
  logic                 head_valid;
  logic [9:0]           head_queue;
  logic [DESC_BITS-1:0] head_desc;
  logic                 head_take;
  logic                 head_leave;
  logic [1:0]           head_forward;
  logic                 head_clk;

  logic                 look_valid;
  logic [9:0]           look_queue;
  logic [DESC_BITS-1:0] look_desc;
  logic                 look_fresh;
  logic [1:0]           look_count_held;
  logic                 look_head_held;
  logic [1:0]           look_count;
  logic                 look_head;
  logic [1:0]           look_forward;
  logic [2:0]           look_total;
  logic                 look_slot;
  logic                 look_discard;
  logic                 look_leave;
  logic                 look_free;
  logic                 look_clk;

  logic                 write_valid;
  logic [9:0]           write_queue;
  logic                 write_slot;
  logic [DESC_BITS-1:0] write_desc;
  logic                 write_free;
  logic                 write_load;
  logic                 write_clk;

  logic                 insert_done;
  logic [9:0]           insert_done_queue;

  // Stage movement
  assign write_free = ~write_valid | ins_grant;
  assign look_leave = look_valid & write_free;
  assign look_free  = ~look_valid | look_leave;
  assign head_leave = head_valid & look_free;
  assign head_take  = ~head_valid | head_leave;
  assign pop        = head_take & ~fifo_empty;
  assign write_load = look_leave & ~look_discard;

  // Head register
  cwp_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_queue <= head_data[ENTRY_BITS-1:DESC_BITS];
    head_desc  <= head_data[DESC_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      head_valid <= 1'b0;
    end else if (head_take) begin
      head_valid <= ~fifo_empty;
    end
  end

  logic look_match;
  logic write_match;
  logic insert_match;

  // The lookup is addressed with the next head, one cycle ahead
  assign lookup_queue = pop ? head_data[ENTRY_BITS-1:DESC_BITS] : head_queue;
  assign look_match   = look_valid & ~look_discard & (look_queue == head_queue);
  assign write_match  = write_valid & (write_queue == head_queue);
  assign insert_match = insert_done & (insert_done_queue == head_queue);
  assign head_forward = 2'(look_match) + 2'(write_match) + 2'(insert_match);

  // Lookup register
  cwp_clock_gate u_look_gate (
    .clk       (clk),
    .enable    (head_leave),
    .scan_en   (scan_en),
    .gated_clk (look_clk)
  );

  always_ff @(posedge look_clk) begin
    look_queue   <= head_queue;
    look_desc    <= head_desc;
    look_forward <= head_forward;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      look_valid <= 1'b0;
      look_fresh <= 1'b0;
    end else begin
      if (look_free) begin
        look_valid <= head_leave;
      end
      look_fresh <= head_leave;
    end
  end

  // The lookup answers in the first cycle only, so it is held for a stall
  always_ff @(posedge clk) begin
    if (look_fresh) begin
      look_count_held <= lookup_count;
      look_head_held  <= lookup_head;
    end
  end

  assign look_count = look_fresh ? lookup_count : look_count_held;
  assign look_head  = look_fresh ? lookup_head : look_head_held;

  // Slot and discard
  logic [10:0] look_len;

  assign look_len     = look_desc[36:26];
  assign look_total   = 3'(look_count) + 3'(look_forward);
  assign look_slot    = look_head ^ look_total[0];
  assign look_discard = (look_total >= 3'd2) | (look_len == 11'd0);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      link_error_event <= 1'b0;
    end else begin
      link_error_event <= look_leave & look_discard;
    end
  end

  // Write register, held until the bank grants it
  cwp_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_load),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_queue <= look_queue;
    write_slot  <= look_slot;
    write_desc  <= look_desc;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_valid <= 1'b0;
    end else if (write_free) begin
      write_valid <= look_valid & ~look_discard;
    end
  end

  assign ins_write = write_valid;
  assign ins_queue = write_queue;
  assign ins_slot  = write_slot;
  assign ins_desc  = {3'b000, write_desc};

  // The count increment follows the cache write by one cycle
  always_ff @(posedge clk) begin
    if (reset_q) begin
      insert_done <= 1'b0;
    end else begin
      insert_done <= write_valid & ins_grant;
    end
  end

  always_ff @(posedge clk) begin
    insert_done_queue <= write_queue;
  end

  assign insert_valid = insert_done;
  assign insert_queue = insert_done_queue;

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------
  fifo_never_overflows : assert property (
    @(posedge clk) disable iff (reset_q)
    !(push) || ((fifo_count < 4'(DEPTH)))
  );

  transfer_only_when_open : assert property (
    @(posedge clk) disable iff (reset_q)
    !(dl_ready) || (link_open)
  );

endmodule
