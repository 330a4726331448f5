// Layout of the (64,57) SEC-DED code on the entry words
package pxt_secded_pkg;

  localparam int DATA_WIDTH = 57;
  localparam int CHECK_WIDTH = 6;
  localparam int CODE_WIDTH = 64;

  // Hamming position of data bit index (positions 3, 5, 6, 7, 9, ...)
  function automatic int data_position(int index);
    int position;
    int seen;
    position = 2;
    seen = -1;
    while (seen < index) begin
      position++;
      if ((position & (position - 1)) != 0) begin
        seen++;
      end
    end
    return position;
  endfunction

  // Data bits covered by check bit number check (parity at position 2**check)
  function automatic logic [DATA_WIDTH-1:0] check_cover(int check);
    logic [DATA_WIDTH-1:0] mask;
    for (int index = 0; index < DATA_WIDTH; index++) begin
      mask[index] = ((data_position(index) >> check) & 1) != 0;
    end
    return mask;
  endfunction

  // The overall parity bit covers the data and the check bits. Folding the
  // check bits in leaves exactly the data bits whose position has an even
  // number of ones, so the encoder needs no second XOR level.
  function automatic logic [DATA_WIDTH-1:0] parity_cover();
    logic [DATA_WIDTH-1:0] mask;
    int ones;
    for (int index = 0; index < DATA_WIDTH; index++) begin
      ones = 0;
      for (int check = 0; check < CHECK_WIDTH; check++) begin
        ones += (data_position(index) >> check) & 1;
      end
      mask[index] = (ones & 1) == 0;
    end
    return mask;
  endfunction

endpackage
