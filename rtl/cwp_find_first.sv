// ---------------------------------------------------------------
// cwp_find_first.sv  Lowest set request bit, by a merge tree
// ---------------------------------------------------------------
module cwp_find_first #(
  parameter int WIDTH      = 64,
  parameter int INDEX_BITS = 6
) (
  input  logic [WIDTH-1:0]      request,
  input  logic [WIDTH-1:0]      payload,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index,
  output logic                  payload_first
);

  localparam int SIZE = 2 ** INDEX_BITS;

  // Each merge keeps the lower half when it has a request, so the tree
  // carries the index and the payload bit of the winner with small fanout.
  logic [SIZE-1:0]                 node_found;
  logic [SIZE-1:0][INDEX_BITS-1:0] node_index;
  logic [SIZE-1:0]                 node_payload;

  always_comb begin
    node_found   = '0;
    node_index   = '0;
    node_payload = '0;
    for (int i = 0; i < WIDTH; i++) begin
      node_found[i]   = request[i];
      node_payload[i] = payload[i];
    end
    for (int level = 0; level < INDEX_BITS; level++) begin
      for (int i = 0; i < (SIZE >> (level + 1)); i++) begin
        logic                  lower_found;
        logic [INDEX_BITS-1:0] lower_index;
        logic [INDEX_BITS-1:0] upper_index;
        logic                  lower_payload;
        logic                  upper_payload;

        lower_found   = node_found[2 * i];
        lower_index   = node_index[2 * i];
        upper_index   = node_index[2 * i + 1];
        lower_payload = node_payload[2 * i];
        upper_payload = node_payload[2 * i + 1];
        upper_index[level] = 1'b1;
        node_found[i]   = lower_found | node_found[2 * i + 1];
        node_index[i]   = lower_found ? lower_index : upper_index;
        node_payload[i] = lower_found ? lower_payload : upper_payload;
      end
    end
  end

  assign found         = node_found[0];
  assign index         = node_index[0];
  assign payload_first = node_payload[0];

endmodule
