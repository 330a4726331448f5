// Busy bitmap and free-row search of one entry bank.
//
// We keep one busy bit per row and hold one free row, the candidate, ready
// for the slice to push. The search runs every cycle in two stages: the
// first picks the lowest 16-row group with a free row other than the
// candidate, and the second picks the lowest free row in that group from the
// live bitmap, again leaving out the candidate. A push sets the candidate's
// bit and loads the second stage's result as the next candidate. When the
// bank was not pushed in the previous cycle and holds another free row, that
// row is the next candidate one edge after the push.
module pxt_free_bank
  import pxt_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 push,
  input  logic                 clear,
  input  logic [ROWS/16-1:0]   clear_group,
  input  logic [ROWS-1:0]      clear_select,
  input  logic [ROWS/16-1:0]   lookup_group,
  input  logic [15:0]          lookup_offset,
  output logic                 candidate_valid,
  output logic [ROW_WIDTH-1:0] candidate_row,
  output logic                 lookup_busy
);

  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = ROWS / GROUP_SIZE;
  localparam int GROUP_WIDTH = ROW_WIDTH - 4;

  // Candidate decode
  logic [GROUPS-1:0]     candidate_group;
  logic [GROUP_SIZE-1:0] candidate_offset;
  logic [ROWS-1:0]       candidate_select;

  for (genvar group = 0; group < GROUPS; group++) begin : candidate_group_decode
    assign candidate_group[group] = candidate_valid && (candidate_row[ROW_WIDTH-1:4] == GROUP_WIDTH'(group));
  end

  for (genvar offset = 0; offset < GROUP_SIZE; offset++) begin : candidate_offset_decode
    assign candidate_offset[offset] = candidate_row[3:0] == 4'(offset);
  end

  for (genvar row = 0; row < ROWS; row++) begin : candidate_row_decode
    assign candidate_select[row] = candidate_group[row/GROUP_SIZE] & candidate_offset[row%GROUP_SIZE];
  end

  logic [ROWS-1:0] busy;

  // Busy words, one clock gate each
  // The push reaches the bits through one AND per word, which keeps the
  // late push decision off a 256-load net.
  for (genvar group = 0; group < GROUPS; group++) begin : word
    logic                  word_clock;
    logic                  word_push;
    logic [GROUP_SIZE-1:0] word_busy;
    logic [GROUP_SIZE-1:0] word_set;
    logic [GROUP_SIZE-1:0] word_clear;

    assign word_push = push && candidate_group[group];

    pxt_clock_gate gate (
      .clk(clk),
      .enable(!reset_n || word_push || (clear && clear_group[group])),
      .scan_en(scan_en),
      .gated_clk(word_clock)
    );

    assign word_set = {GROUP_SIZE{word_push}} & candidate_offset;
    assign word_clear = {GROUP_SIZE{clear}} & clear_select[group*GROUP_SIZE +: GROUP_SIZE];

    always_ff @(posedge word_clock) begin
      if (!reset_n) begin
        word_busy <= '0;
      end else begin
        word_busy <= (word_busy | word_set) & ~word_clear;
      end
    end

    assign busy[group*GROUP_SIZE +: GROUP_SIZE] = word_busy;
  end

  // Busy bit of a looked-up row, picked here so the slice gathers one bit
  // from each bank instead of a word from the whole bitmap
  logic [GROUP_SIZE-1:0] lookup_word;

  always_comb begin
    lookup_word = '0;
    for (int group = 0; group < GROUPS; group++) begin
      lookup_word |= {GROUP_SIZE{lookup_group[group]}} & busy[group*GROUP_SIZE +: GROUP_SIZE];
    end
  end

  assign lookup_busy = |(lookup_word & lookup_offset);

  // Search stage 1: lowest group with a free row besides the candidate
  logic [ROWS-1:0]        spare_rows;
  logic [GROUPS-1:0]      spare_groups;
  logic [GROUPS-1:0]      first_group;
  logic                   search_valid;
  logic [GROUPS-1:0]      search_select;

  assign spare_rows = ~busy & ~candidate_select;

  for (genvar group = 0; group < GROUPS; group++) begin : spare_group
    assign spare_groups[group] = |spare_rows[group*GROUP_SIZE +: GROUP_SIZE];
  end

  pxt_free_first #(
    .WIDTH(GROUPS)
  ) group_pick (
    .request(spare_groups),
    .select(first_group)
  );

  // The group is registered one-hot, so it drives the word select in stage 2
  // without a decoder and its encoding stays out of this stage.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      search_valid <= 1'b0;
      search_select <= '0;
    end else begin
      search_valid <= |spare_groups;
      search_select <= first_group;
    end
  end

  // Search stage 2: lowest free row of that group, read from the live bitmap
  logic [GROUP_WIDTH-1:0] search_group;
  logic [GROUP_SIZE-1:0]  group_busy;
  logic                  candidate_in_group;
  logic [GROUP_SIZE-1:0] group_spare;
  logic [GROUP_SIZE-1:0] first_row;
  logic [3:0]            first_row_offset;
  logic                  found;

  always_comb begin
    group_busy = '0;
    for (int group = 0; group < GROUPS; group++) begin
      group_busy |= {GROUP_SIZE{search_select[group]}} & busy[group*GROUP_SIZE +: GROUP_SIZE];
    end
  end

  always_comb begin
    search_group = '0;
    for (int group = 0; group < GROUPS; group++) begin
      search_group |= search_select[group] ? GROUP_WIDTH'(group) : '0;
    end
  end

  assign candidate_in_group = |(search_select & candidate_group);
  assign group_spare = ~group_busy & ~({GROUP_SIZE{candidate_in_group}} & candidate_offset);
  assign found = search_valid && (|group_spare);

  pxt_free_first #(
    .WIDTH(GROUP_SIZE)
  ) row_pick (
    .request(group_spare),
    .select(first_row)
  );

  always_comb begin
    first_row_offset = '0;
    for (int offset = 0; offset < GROUP_SIZE; offset++) begin
      first_row_offset |= first_row[offset] ? 4'(offset) : '0;
    end
  end

  // Candidate, reloaded when pushed or empty
  logic candidate_load;
  logic candidate_clock;

  assign candidate_load = push || !candidate_valid;

  pxt_clock_gate candidate_gate (
    .clk(clk),
    .enable(!reset_n || candidate_load),
    .scan_en(scan_en),
    .gated_clk(candidate_clock)
  );

  always_ff @(posedge candidate_clock) begin
    if (!reset_n) begin
      candidate_valid <= 1'b0;
      candidate_row <= '0;
    end else begin
      candidate_valid <= found;
      candidate_row <= {search_group, first_row_offset};
    end
  end

endmodule
