// ---------------------------------------------------------------
// scan_cells.sv  Clock gate and lockup latch cells for netlists
// ---------------------------------------------------------------
// Liberty gives these cells as a state table or a latch group, which the
// netlist's cell library does not take from it.

module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx1_ASAP7_75t_SL (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// Transparent while CLK is low
module DLLx1_ASAP7_75t_L (
  output logic Q,
  input  logic CLK,
  input  logic D
);

  always_latch begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule

module DLLx1_ASAP7_75t_R (
  output logic Q,
  input  logic CLK,
  input  logic D
);

  always_latch begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule

module DLLx1_ASAP7_75t_SL (
  output logic Q,
  input  logic CLK,
  input  logic D
);

  always_latch begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule
