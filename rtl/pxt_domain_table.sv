// One copy of the domain proxy-ID table
//
// The path's input register drives the lookup address and the SRAM answers in
// the next cycle. A register access borrows one SRAM slot: the table raises
// bubble_request for one cycle, the path answers with bubble_grant in the next
// cycle while its input ready is low, and the table uses the SRAM in the cycle
// after the grant, when the path's input register is empty.
module pxt_domain_table
  import pxt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // path lookup
  input  logic                    lookup_valid,
  input  logic [DOMAIN_WIDTH-1:0] lookup_domain,
  output logic [31:0]             lookup_data,

  // bubble handshake with the path
  output logic                    bubble_request,
  input  logic                    bubble_grant,

  // write of both copies
  input  logic                    write_valid,
  input  logic [DOMAIN_WIDTH-1:0] write_domain,
  input  logic [31:0]             write_data,
  output logic                    write_done,

  // register read of this copy, data on lookup_data
  input  logic                    read_valid,
  input  logic [DOMAIN_WIDTH-1:0] read_domain,
  output logic                    read_done
);

  logic                    busy;
  logic                    slot;
  logic                    access_valid;
  logic [DOMAIN_WIDTH-1:0] access_domain;
  logic                    sram_enable;
  logic [DOMAIN_WIDTH-1:0] sram_address;

  assign access_valid = write_valid || read_valid;
  assign access_domain = write_valid ? write_domain : read_domain;

  // bubble sequence
  // busy covers the whole access, from the request to the write slot or to
  // the cycle in which read data is handed over, so a held request is not
  // asked for twice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bubble_request <= 1'b0;
      busy <= 1'b0;
      slot <= 1'b0;
      read_done <= 1'b0;
    end else begin
      bubble_request <= access_valid && !busy;
      slot <= bubble_grant && busy;
      read_done <= slot && !write_valid;
      if (access_valid && !busy) begin
        busy <= 1'b1;
      end else if (write_done || read_done) begin
        busy <= 1'b0;
      end
    end
  end

  assign write_done = slot && write_valid;

  // SRAM port
  assign sram_enable = lookup_valid || slot;
  assign sram_address = slot ? access_domain : lookup_domain;

  pxt_sram_256x32 u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(write_done),
    .address(sram_address),
    .write_data(write_data),
    .read_data(lookup_data)
  );

endmodule
