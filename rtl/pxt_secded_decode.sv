// SEC-DED (64,57) decoder with single-bit correction
module pxt_secded_decode
  import pxt_secded_pkg::*;
(
  input  logic [CODE_WIDTH-1:0]  word,
  output logic [DATA_WIDTH-1:0]  entry,
  output logic [CHECK_WIDTH-1:0] syndrome,
  output logic                   corrected,
  output logic                   uncorrectable
);

  logic [DATA_WIDTH-1:0] flip;
  logic                  parity_error;

  // Syndrome
  for (genvar index = 0; index < CHECK_WIDTH; index++) begin : syndrome_bit
    localparam logic [DATA_WIDTH-1:0] COVER = check_cover(index);
    assign syndrome[index] = word[DATA_WIDTH+index] ^ ^(word[DATA_WIDTH-1:0] & COVER);
  end

  assign parity_error = ^word;

  // Correction
  // The flip does not wait for the parity result. When the syndrome is
  // non-zero with good parity the word is a double error and the caller
  // discards the entry, so this keeps the parity tree off the data path.
  for (genvar index = 0; index < DATA_WIDTH; index++) begin : data_bit
    localparam logic [CHECK_WIDTH-1:0] POSITION = CHECK_WIDTH'(data_position(index));
    assign flip[index] = syndrome == POSITION;
  end

  assign entry = word[DATA_WIDTH-1:0] ^ flip;

  // Error class
  assign corrected = parity_error;
  assign uncorrectable = !parity_error && (syndrome != '0);

endmodule
