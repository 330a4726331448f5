// IDs pushed to the pool whose entry write has not arrived yet.
//
// Every pushed ID is entered here from the slice's free_id register, one edge
// after its busy bit is set, and the entry write for that ID removes it
// again. A lookup that matches an entry finds stale SRAM contents behind a
// busy bit, so the slice reports it as not allocated. The room flag is a
// register that stays high only while three slots are free, which covers the
// ID in free_id and the push being decided.
module pxt_slice_pending
  import pxt_pkg::*;
#(
  parameter int DEPTH = 12
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic                      insert,
  input  logic [LOCAL_ID_WIDTH-1:0] insert_id,
  input  logic                      remove,
  input  logic [LOCAL_ID_WIDTH-1:0] remove_id,
  input  logic [LOCAL_ID_WIDTH-1:0] check_id,
  output logic                      check_match,
  output logic                      room
);

  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_checked;
  logic [DEPTH-1:0] free_slot;

  // Slot for the next insert
  pxt_free_first #(
    .WIDTH(DEPTH)
  ) slot_pick (
    .request(~entry_valid),
    .select(free_slot)
  );

  // Room for two more IDs in flight and one more push
  logic [DEPTH-1:0] second_slot;

  pxt_free_first #(
    .WIDTH(DEPTH)
  ) second_pick (
    .request(~entry_valid & ~free_slot),
    .select(second_slot)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      room <= 1'b1;
    end else begin
      room <= |(~entry_valid & ~free_slot & ~second_slot);
    end
  end

  // Entries
  for (genvar slot = 0; slot < DEPTH; slot++) begin : entry
    logic                      id_clock;
    logic                      valid;
    logic [LOCAL_ID_WIDTH-1:0] id;
    logic                      removed;

    assign removed = remove && (id == remove_id);

    pxt_clock_gate gate (
      .clk(clk),
      .enable(!reset_n || (insert && free_slot[slot])),
      .scan_en(scan_en),
      .gated_clk(id_clock)
    );

    always_ff @(posedge id_clock) begin
      if (!reset_n) begin
        id <= '0;
      end else begin
        id <= insert_id;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid <= 1'b0;
      end else begin
        valid <= (valid && !removed) || (insert && free_slot[slot]);
      end
    end

    assign entry_valid[slot] = valid;
    assign entry_checked[slot] = valid && (id == check_id);
  end

  assign check_match = |entry_checked;

endmodule
