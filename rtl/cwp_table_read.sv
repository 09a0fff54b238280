// ---------------------------------------------------------------
// cwp_table_read.sv  Two-level one-hot read of a flop table
// ---------------------------------------------------------------
module cwp_table_read #(
  parameter int ENTRIES = 1024,
  parameter int WIDTH   = 3,
  parameter int GROUP   = 32,
  localparam int GROUPS = ENTRIES / GROUP
) (
  input  logic [ENTRIES-1:0][WIDTH-1:0] table_data,
  input  logic [GROUP-1:0]              low_select,
  input  logic [GROUPS-1:0]             high_select,
  output logic [GROUPS-1:0][WIDTH-1:0]  group_data,
  output logic [WIDTH-1:0]              data
);

  // Entry within each group, then the group

  always_comb begin
    for (int j = 0; j < GROUPS; j++) begin
      group_data[j] = '0;
      for (int k = 0; k < GROUP; k++) begin
        group_data[j] = group_data[j] | (table_data[j * GROUP + k] & {WIDTH{low_select[k]}});
      end
    end
    data = '0;
    for (int j = 0; j < GROUPS; j++) begin
      data = data | (group_data[j] & {WIDTH{high_select[j]}});
    end
  end

endmodule
