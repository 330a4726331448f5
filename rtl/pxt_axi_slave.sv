// AXI4-Lite slave on clk_axi
//
// The slave takes one transaction at a time, a write when both address and data
// are offered and otherwise a read, and holds it in its request registers. The
// register block on clk executes it and raises done, and the slave returns the
// response at its next edge. A request caught by the core reset ends with
// SLVERR and read data zero. Every AXI output is a flop.
module pxt_axi_slave (
  input  logic        clk_axi,
  input  logic        rst_n,
  input  logic        core_axi_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  // The two low address bits are ignored.
  input  logic [11:0] s_axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // request to the register block
  output logic        request_valid,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        request_done,
  input  logic [31:0] request_read_data
);

  logic write_ready;
  logic read_ready;
  logic write_response;
  logic read_response;
  logic error;
  logic idle;
  logic write_offered;
  logic write_take;
  logic read_take;
  logic request_end;
  logic request_enable;
  logic request_clk;
  logic read_data_enable;
  logic read_data_clk;

  // outputs
  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;
  assign s_axi_bvalid = write_response;
  assign s_axi_rvalid = read_response;
  assign s_axi_bresp = {error, 1'b0};
  assign s_axi_rresp = {error, 1'b0};

  // transfers
  assign idle = !write_ready && !read_ready && !request_valid && !write_response && !read_response;
  assign write_offered = s_axi_awvalid && s_axi_wvalid;
  assign write_take = s_axi_awready && write_offered;
  assign read_take = s_axi_arready && s_axi_arvalid;
  assign request_end = request_valid && (request_done || !core_axi_rst_n);

  // handshake state
  // The readies look at core_rst_n, which core_axi_rst_n copies at this same
  // edge, so they fall together with the register block's reset. A transfer
  // at that edge is still taken and then ends with SLVERR.
  // A write taken at the edge at which the AXI reset reaches these flops
  // is kept for one more clk_axi period, so that the clk side applies it
  // like any other write that has transferred. Its response is abandoned.
  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      request_valid <= write_take;
      write_response <= 1'b0;
      read_response <= 1'b0;
      error <= 1'b0;
    end else begin
      write_ready <= idle && core_rst_n && write_offered;
      read_ready <= idle && core_rst_n && !write_offered && s_axi_arvalid;
      if (write_take || read_take) begin
        request_valid <= 1'b1;
      end else if (request_end) begin
        request_valid <= 1'b0;
      end
      if (request_end && request_write) begin
        write_response <= 1'b1;
      end else if (s_axi_bready) begin
        write_response <= 1'b0;
      end
      if (request_end && !request_write) begin
        read_response <= 1'b1;
      end else if (s_axi_rready) begin
        read_response <= 1'b0;
      end
      if (request_end) begin
        error <= !request_done;
      end
    end
  end

  // request registers
  assign request_enable = !rst_n || write_take || read_take;

  pxt_clock_gate u_request_gate (
    .clk(clk_axi),
    .enable(request_enable),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (write_take) begin
      request_write <= 1'b1;
      request_address <= s_axi_awaddr[11:2];
      request_data <= s_axi_wdata;
      request_strobe <= s_axi_wstrb;
    end else if (!rst_n) begin
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
      request_strobe <= '0;
    end else begin
      request_write <= 1'b0;
      request_address <= s_axi_araddr[11:2];
    end
  end

  // read data
  // The register block's data is launched on clk, so it is caught here to
  // give the AXI outputs a whole clk_axi launch.
  assign read_data_enable = !rst_n || (request_end && !request_write);

  pxt_clock_gate u_read_data_gate (
    .clk(clk_axi),
    .enable(read_data_enable),
    .scan_en(scan_en),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!rst_n) begin
      s_axi_rdata <= '0;
    end else if (request_done) begin
      s_axi_rdata <= request_read_data;
    end else begin
      s_axi_rdata <= '0;
    end
  end

endmodule
