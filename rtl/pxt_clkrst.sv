// Clock and reset generation for the top
//
// The AXI clock is a gated branch of clk, opened by s_axi_aclken in the cycle
// before each of its rising edges. Both asynchronous resets are synchronized,
// rst_n on clk and axi_rst_n on clk_axi, and the core reset is then passed to
// each slice through its own two-flop pipeline. The register block takes a
// copy of the core reset retimed to clk_axi.
module pxt_clkrst
  import pxt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              axi_rst_n,
  input  logic              s_axi_aclken,
  input  logic              scan_en,
  output logic              clk_axi,
  output logic              core_rst_n,
  output logic              axi_slave_rst_n,
  output logic              core_axi_rst_n,
  output logic [SLICES-1:0] slice_rst_n
);

  // AXI clock branch
  pxt_clock_gate u_axi_gate (
    .clk(clk),
    .enable(s_axi_aclken),
    .scan_en(scan_en),
    .gated_clk(clk_axi)
  );

  // reset synchronizers
  pxt_sync u_core_sync (
    .clk(clk),
    .async_in(rst_n),
    .sync_out(core_rst_n)
  );

  pxt_sync u_axi_sync (
    .clk(clk_axi),
    .async_in(axi_rst_n),
    .sync_out(axi_slave_rst_n)
  );

  // core reset on clk_axi
  // The AXI slave lowers its ready flops at the clk_axi edge at which this
  // flop falls, so the register block must not enter reset any earlier. It
  // trails core_rst_n by one or two clk edges.
  always_ff @(posedge clk_axi) begin
    core_axi_rst_n <= core_rst_n;
  end

  // slice reset pipelines
  // Each slice gets its own pair of flops so that the second one can be
  // placed at the slice edge. The pairs are logically identical, so the
  // process carries keep, which stops flat synthesis from merging them. Keep
  // on the variables alone does not, because yosys still merges the flops
  // behind them.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice_reset
    logic stage_q;
    logic reset_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        stage_q <= 1'b0;
        reset_q <= 1'b0;
      end else begin
        stage_q <= 1'b1;
        reset_q <= stage_q;
      end
    end

    assign slice_rst_n[slice] = reset_q;
  end

endmodule
