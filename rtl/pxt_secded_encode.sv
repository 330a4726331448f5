// SEC-DED (64,57) encoder: {overall parity, check[5:0], entry}
module pxt_secded_encode
  import pxt_secded_pkg::*;
(
  input  logic [DATA_WIDTH-1:0] entry,
  output logic [CODE_WIDTH-1:0] word
);

  logic [CHECK_WIDTH-1:0] check;
  logic                   parity;

  for (genvar index = 0; index < CHECK_WIDTH; index++) begin : check_bit
    localparam logic [DATA_WIDTH-1:0] COVER = check_cover(index);
    assign check[index] = ^(entry & COVER);
  end

  localparam logic [DATA_WIDTH-1:0] PARITY_COVER = parity_cover();

  assign parity = ^(entry & PARITY_COVER);

  assign word = {parity, check, entry};

endmodule
