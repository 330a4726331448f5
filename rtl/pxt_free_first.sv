// Lowest set bit of a request vector, one-hot
module pxt_free_first #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] select
);

  // Each bit checks all lower bits in its own OR tree, so the depth stays
  // logarithmic instead of following a priority chain.
  assign select[0] = request[0];

  for (genvar position = 1; position < WIDTH; position++) begin : bit_select
    assign select[position] = request[position] & ~|request[position-1:0];
  end

endmodule
