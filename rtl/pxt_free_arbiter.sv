// Round-robin choice of the bank whose candidate is pushed
module pxt_free_arbiter
  import pxt_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [BANKS-1:0] request,
  input  logic             advance,
  output logic [BANKS-1:0] grant
);

  // Banks above the last grant go first
  logic [BANKS-1:0] after_last;
  logic [BANKS-1:0] masked_request;
  logic [BANKS-1:0] masked_grant;
  logic [BANKS-1:0] plain_grant;

  assign masked_request = request & after_last;

  pxt_free_first #(
    .WIDTH(BANKS)
  ) masked_pick (
    .request(masked_request),
    .select(masked_grant)
  );

  pxt_free_first #(
    .WIDTH(BANKS)
  ) plain_pick (
    .request(request),
    .select(plain_grant)
  );

  assign grant = (|masked_request) ? masked_grant : plain_grant;

  // Pointer update
  logic             pointer_clock;
  logic [BANKS-1:0] after_grant;

  assign after_grant[0] = 1'b0;

  for (genvar bank = 1; bank < BANKS; bank++) begin : after_bank
    assign after_grant[bank] = |grant[bank-1:0];
  end

  pxt_clock_gate pointer_gate (
    .clk(clk),
    .enable(!reset_n || advance),
    .scan_en(scan_en),
    .gated_clk(pointer_clock)
  );

  always_ff @(posedge pointer_clock) begin
    if (!reset_n) begin
      after_last <= '0;
    end else begin
      after_last <= after_grant;
    end
  end

endmodule
