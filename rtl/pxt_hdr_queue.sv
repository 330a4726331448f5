// Collapsing queue whose entry 0 drives the output straight from its flops.
// Entries fill from the bottom and move down by one on every pop, so the head
// never passes through a read multiplexer. Occupancy is kept as a thermometer
// code in entry_valid. The writer must never push into a full queue.
module pxt_hdr_queue #(
  parameter int WIDTH = pxt_pkg::HDR_WIDTH,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,

  output logic             head_valid,
  input  logic             head_ready,
  output logic [WIDTH-1:0] head_data,

  output logic [DEPTH-1:0] entry_valid
);

  logic                        pop;
  logic [DEPTH-1:0]            valid_q;
  logic [DEPTH-1:0]            valid_d;
  logic [DEPTH-1:0]            valid_above;
  logic [DEPTH-1:0]            valid_below;
  logic [DEPTH-1:0]            shift;
  logic [DEPTH-1:0]            fill;
  logic [DEPTH-1:0][WIDTH-1:0] data_q;
  logic [DEPTH-1:0][WIDTH-1:0] data_d;

  assign pop = valid_q[0] & head_ready;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry

    // neighbours in the thermometer code
    if (entry == DEPTH - 1) begin : g_top
      assign valid_above[entry] = 1'b0;
    end else begin : g_inner
      assign valid_above[entry] = valid_q[entry + 1];
    end

    if (entry == 0) begin : g_bottom
      assign valid_below[entry] = 1'b1;
    end else begin : g_upper
      assign valid_below[entry] = valid_q[entry - 1];
    end

    // occupancy
    always_comb begin
      if (pop) begin
        valid_d[entry] = push_valid ? valid_q[entry] : valid_above[entry];
      end else begin
        valid_d[entry] = push_valid ? valid_below[entry] : valid_q[entry];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[entry] <= 1'b0;
      end else begin
        valid_q[entry] <= valid_d[entry];
      end
    end

    // data moves down on a pop, the pushed word lands in the first free entry
    assign shift[entry] = pop & valid_above[entry];
    assign fill[entry] = push_valid & (pop ? (valid_q[entry] & ~valid_above[entry])
                                           : (~valid_q[entry] & valid_below[entry]));

    if (entry == DEPTH - 1) begin : g_top_data
      assign data_d[entry] = push_data;
    end else begin : g_inner_data
      assign data_d[entry] = shift[entry] ? data_q[entry + 1] : push_data;
    end

    pxt_gated_register #(
      .WIDTH(WIDTH)
    ) u_data (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .enable(shift[entry] | fill[entry]),
      .d(data_d[entry]),
      .q(data_q[entry])
    );

  end

  assign head_valid = valid_q[0];
  assign head_data = data_q[0];
  assign entry_valid = valid_q;

endmodule
