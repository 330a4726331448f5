// One slice of the proxy table: BANKS entry SRAMs and their busy bitmap.
//
// The slice pushes free local IDs to the top's pool on credit, writes each
// allocated entry with its SEC-DED code, and answers a lookup two edges after
// its input register. In the cycle after the input register we read the busy
// word of the row's group while the SRAM samples the row. In the next cycle
// we select the bank, correct the word and decide the status and the release
// beside the busy and pending checks, and this is the slice's critical stage.
module pxt_slice
  import pxt_pkg::*;
  import pxt_secded_pkg::CHECK_WIDTH;
  import pxt_secded_pkg::data_position;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      scan_in,
  output logic                      scan_out,
  output logic                      free_valid,
  output logic [LOCAL_ID_WIDTH-1:0] free_id,
  input  logic                      free_credit,
  input  logic                      wr_valid,
  input  logic [LOCAL_ID_WIDTH-1:0] wr_id,
  input  logic [ENTRY_WIDTH-1:0]    wr_entry,
  input  logic [7:0]                wr_inject,
  input  logic                      lk_valid,
  input  logic [LOCAL_ID_WIDTH-1:0] lk_id,
  input  logic [DOMAIN_WIDTH-1:0]   lk_dom,
  input  logic                      lk_release,
  input  logic                      lk_force,
  output logic                      lk_resp_valid,
  output logic [ENTRY_WIDTH-1:0]    lk_resp_entry,
  output logic [1:0]                lk_resp_status,
  output logic                      lk_resp_retire,
  // verilator lint_off UNUSEDSIGNAL
  // Revision B inputs, not read in revision A
  input  logic [3:0]                epoch,
  input  logic                      rt_credit
  // verilator lint_on UNUSEDSIGNAL
);

  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = ROWS / GROUP_SIZE;
  localparam int PENDING_DEPTH = 12;
  localparam int CREDIT_WIDTH = 4;

  // Reset register
  // The reset pin is registered like every other input, so the slice enters
  // and leaves reset one edge after its pin.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Input registers
  logic                      credit_return;
  logic                      write_valid;
  logic [LOCAL_ID_WIDTH-1:0] write_id;
  logic [ENTRY_WIDTH-1:0]    write_entry;
  logic [7:0]                write_inject;
  logic                      lookup_valid;
  logic [LOCAL_ID_WIDTH-1:0] lookup_id;
  logic [DOMAIN_WIDTH-1:0]   lookup_domain;
  logic                      lookup_release;
  logic                      lookup_force;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return <= 1'b0;
      write_valid <= 1'b0;
      write_id <= '0;
      write_entry <= '0;
      write_inject <= '0;
      lookup_valid <= 1'b0;
      lookup_id <= '0;
      lookup_domain <= '0;
      lookup_release <= 1'b0;
      lookup_force <= 1'b0;
    end else begin
      credit_return <= free_credit;
      write_valid <= wr_valid;
      write_id <= wr_id;
      write_entry <= wr_entry;
      write_inject <= wr_inject;
      lookup_valid <= lk_valid;
      lookup_id <= lk_id;
      lookup_domain <= lk_dom;
      lookup_release <= lk_release;
      lookup_force <= lk_force;
    end
  end

  // Push arbitration and credits
  logic [CREDIT_WIDTH-1:0]   credits;
  logic [CREDIT_WIDTH-1:0]   credits_next;
  logic                      credit_available;
  logic                      pending_room;
  logic                      push_allowed;
  logic                      push;
  logic [BANKS-1:0]          push_grant;
  logic [BANKS-1:0]          push_bank;
  logic [LOCAL_ID_WIDTH-1:0] push_id;
  logic [BANKS-1:0]          candidate_valid;
  logic [ROW_WIDTH-1:0]      candidate_row [BANKS];

  // The arbiter chooses among the candidates alone, and the credit and room
  // checks come in after it, which keeps them off the path to push_id.
  assign push_allowed = credit_available && pending_room;
  assign push = push_allowed && (|candidate_valid);
  assign push_bank = push_grant & {BANKS{push_allowed}};

  pxt_free_arbiter arbiter (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .request(candidate_valid),
    .advance(push),
    .grant(push_grant)
  );

  always_comb begin
    push_id = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      push_id |= push_grant[bank] ? {BANK_WIDTH'(bank), candidate_row[bank]} : '0;
    end
  end

  assign credits_next = credits + CREDIT_WIDTH'(credit_return) - CREDIT_WIDTH'(push);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= CREDIT_WIDTH'(FREE_FIFO_DEPTH);
      credit_available <= 1'b1;
    end else begin
      credits <= credits_next;
      credit_available <= credits_next != '0;
    end
  end

  // Free ID output
  logic free_clock;

  pxt_clock_gate free_gate (
    .clk(clk),
    .enable(!reset_n || push),
    .scan_en(scan_en),
    .gated_clk(free_clock)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= push;
    end
  end

  always_ff @(posedge free_clock) begin
    if (!reset_n) begin
      free_id <= '0;
    end else begin
      free_id <= push_id;
    end
  end

  // Pushed IDs not yet written
  // An ID enters the table from free_id, one edge after its busy bit is set.
  // A lookup that can see that bit checks the table at least one edge later,
  // and the ID's entry write is later still because the top registers
  // free_id before its pool, so nothing is missed.
  logic                      read_pending;
  logic [LOCAL_ID_WIDTH-1:0] read_id;

  pxt_slice_pending #(
    .DEPTH(PENDING_DEPTH)
  ) pending (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .insert(free_valid),
    .insert_id(free_id),
    .remove(write_valid),
    .remove_id(write_id),
    .check_id(read_id),
    .check_match(read_pending),
    .room(pending_room)
  );

  // Row clear decode
  logic                      clear_valid;
  logic [LOCAL_ID_WIDTH-1:0] clear_id;
  logic [GROUPS-1:0]         clear_group;
  logic [GROUP_SIZE-1:0]     clear_offset;
  logic [ROWS-1:0]           clear_select;

  for (genvar group = 0; group < GROUPS; group++) begin : clear_group_decode
    assign clear_group[group] = clear_id[ROW_WIDTH-1:4] == 4'(group);
  end

  for (genvar offset = 0; offset < GROUP_SIZE; offset++) begin : clear_offset_decode
    assign clear_offset[offset] = clear_id[3:0] == 4'(offset);
  end

  for (genvar row = 0; row < ROWS; row++) begin : clear_row_decode
    assign clear_select[row] = clear_group[row/GROUP_SIZE] & clear_offset[row%GROUP_SIZE];
  end

  // Lookup row decode
  logic [GROUPS-1:0]     lookup_group;
  logic [GROUP_SIZE-1:0] lookup_offset;

  for (genvar group = 0; group < GROUPS; group++) begin : lookup_group_decode
    assign lookup_group[group] = lookup_id[ROW_WIDTH-1:4] == 4'(group);
  end

  for (genvar offset = 0; offset < GROUP_SIZE; offset++) begin : lookup_offset_decode
    assign lookup_offset[offset] = lookup_id[3:0] == 4'(offset);
  end

  // Banks
  logic [BANKS-1:0]      lookup_bank;
  logic [BANKS-1:0]      lookup_busy;
  logic [BANKS-1:0]      read_bank;
  logic [BANKS-1:0]      write_bank;
  logic [WORD_WIDTH-1:0] read_data [BANKS];
  logic [WORD_WIDTH-1:0] write_word;

  for (genvar bank = 0; bank < BANKS; bank++) begin : bank_slot
    logic clear_bank;

    assign lookup_bank[bank] = lookup_id[LOCAL_ID_WIDTH-1:ROW_WIDTH] == BANK_WIDTH'(bank);
    assign read_bank[bank] = lookup_valid && lookup_bank[bank];
    assign write_bank[bank] = write_valid && (write_id[LOCAL_ID_WIDTH-1:ROW_WIDTH] == BANK_WIDTH'(bank));
    assign clear_bank = clear_valid && (clear_id[LOCAL_ID_WIDTH-1:ROW_WIDTH] == BANK_WIDTH'(bank));

    pxt_free_bank free (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .push(push_bank[bank]),
      .clear(clear_bank),
      .clear_group(clear_group),
      .clear_select(clear_select),
      .lookup_group(lookup_group),
      .lookup_offset(lookup_offset),
      .candidate_valid(candidate_valid[bank]),
      .candidate_row(candidate_row[bank]),
      .lookup_busy(lookup_busy[bank])
    );

    // The top keeps writes and lookups apart by bank, so the write only
    // takes the address here to protect the stored entry if that rule breaks.
    pxt_sram_256x64 ram (
      .clk(clk),
      .enable(read_bank[bank] || write_bank[bank]),
      .write(write_bank[bank]),
      .address(write_bank[bank] ? write_id[ROW_WIDTH-1:0] : lookup_id[ROW_WIDTH-1:0]),
      .write_data(write_word),
      .read_data(read_data[bank])
    );
  end

  // Entry write with error injection
  logic [WORD_WIDTH-1:0] code_word;
  logic [WORD_WIDTH-1:0] inject_mask;
  logic [1:0]            inject_mode;
  logic [5:0]            inject_first;
  logic [5:0]            inject_second;

  pxt_secded_encode encode (
    .entry(write_entry),
    .word(code_word)
  );

  assign inject_mode = write_inject[7:6];
  assign inject_first = write_inject[5:0];
  assign inject_second = inject_first + 6'd1;

  for (genvar position = 0; position < WORD_WIDTH; position++) begin : inject_bit
    assign inject_mask[position] = ((inject_mode == INJECT_SINGLE || inject_mode == INJECT_DOUBLE) && inject_first == 6'(position))
                                || (inject_mode == INJECT_DOUBLE && inject_second == 6'(position));
  end

  assign write_word = code_word ^ inject_mask;

  // Lookup, pending clear
  // A clear decided for an earlier lookup reaches the bitmap one edge after
  // its register loads, so we compare with that register here and again in
  // the read stage. A repeated completion then sees the row as free at once
  // and never clears it a second time after it has been pushed again.
  logic lookup_clearing;

  assign lookup_clearing = clear_valid && (clear_id == lookup_id);

  // Read stage registers
  logic                    read_valid;
  logic                    read_release;
  logic                    read_force;
  logic                    read_clearing;
  logic [BANKS-1:0]        read_select;
  logic [BANKS-1:0]        read_bank_busy;
  logic [DOMAIN_WIDTH-1:0] read_domain;
  logic                    read_clock;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_release <= 1'b0;
      read_force <= 1'b0;
      read_clearing <= 1'b0;
      read_select <= '0;
    end else begin
      read_valid <= lookup_valid;
      read_release <= lookup_release;
      read_force <= lookup_force;
      read_clearing <= lookup_clearing;
      read_select <= read_bank;
    end
  end

  pxt_clock_gate read_gate (
    .clk(clk),
    .enable(!reset_n || lookup_valid),
    .scan_en(scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (!reset_n) begin
      read_id <= '0;
      read_domain <= '0;
      read_bank_busy <= '0;
    end else begin
      read_id <= lookup_id;
      read_domain <= lookup_domain;
      read_bank_busy <= lookup_busy;
    end
  end

  // Read stage, allocation check
  // This logic runs beside the SRAM access and joins the decode only at the
  // status. The pending table is checked here, one edge after the busy bit
  // was read. An ID entered at that edge was free when its bit was read, and
  // the top never writes the bank that a lookup reads at the same edge, so
  // the result is the same as a check one stage earlier. The bank select
  // carries lk_valid, so a held lk_force or lk_release without a lookup never
  // frees a row, and a bank beyond BANKS has no select bit at all.
  logic still_allocated;

  assign still_allocated = (|(read_bank_busy & read_select))
                        && !read_pending
                        && !read_clearing
                        && !(clear_valid && (clear_id == read_id));

  // Bank select and decode
  logic [WORD_WIDTH-1:0]  read_word;
  logic [ENTRY_WIDTH-1:0] read_entry;
  logic [CHECK_WIDTH-1:0] read_syndrome;
  logic                   read_corrected;
  logic                   read_uncorrectable;

  always_comb begin
    read_word = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      read_word |= {WORD_WIDTH{read_select[bank]}} & read_data[bank];
    end
  end

  pxt_secded_decode decode (
    .word(read_word),
    .entry(read_entry),
    .syndrome(read_syndrome),
    .corrected(read_corrected),
    .uncorrectable(read_uncorrectable)
  );

  // Status and release
  // The domain is compared on the raw word, and the correction of its own
  // bits is applied to the difference, so the late syndrome meets a single
  // XOR. The keep stops synthesis from moving read_domain after the flip,
  // since it does not see that the SRAM data arrives late.
  (* keep *) logic [DOMAIN_WIDTH-1:0] domain_difference;
  logic [DOMAIN_WIDTH-1:0] domain_flip;
  logic                    domain_mismatch;
  logic [1:0]              status;
  logic                    frees_row;

  assign domain_difference = read_word[ENTRY_DOMAIN_LSB +: DOMAIN_WIDTH] ^ read_domain;

  for (genvar index = 0; index < DOMAIN_WIDTH; index++) begin : domain_bit
    localparam logic [CHECK_WIDTH-1:0] POSITION = CHECK_WIDTH'(data_position(ENTRY_DOMAIN_LSB + index));
    assign domain_flip[index] = read_syndrome == POSITION;
  end

  assign domain_mismatch = |(domain_difference ^ domain_flip);

  always_comb begin
    if (!still_allocated) begin
      status = LOOKUP_NOT_ALLOCATED;
    end else if (read_uncorrectable) begin
      status = LOOKUP_UNCORRECTABLE;
    end else if (domain_mismatch) begin
      status = LOOKUP_NOT_ALLOCATED;
    end else if (read_corrected) begin
      status = LOOKUP_CORRECTED;
    end else begin
      status = LOOKUP_HIT;
    end
  end

  assign frees_row = still_allocated && (read_force || (read_release && !read_uncorrectable && !domain_mismatch));

  // Response and clear registers
  logic response_clock;
  logic clear_clock;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lk_resp_valid <= 1'b0;
      lk_resp_status <= '0;
      clear_valid <= 1'b0;
    end else begin
      lk_resp_valid <= read_valid;
      lk_resp_status <= status;
      clear_valid <= frees_row;
    end
  end

  pxt_clock_gate response_gate (
    .clk(clk),
    .enable(!reset_n || read_valid),
    .scan_en(scan_en),
    .gated_clk(response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (!reset_n) begin
      lk_resp_entry <= '0;
    end else begin
      lk_resp_entry <= read_entry;
    end
  end

  pxt_clock_gate clear_gate (
    .clk(clk),
    .enable(!reset_n || (read_valid && (read_force || read_release))),
    .scan_en(scan_en),
    .gated_clk(clear_clock)
  );

  always_ff @(posedge clear_clock) begin
    if (!reset_n) begin
      clear_id <= '0;
    end else begin
      clear_id <= read_id;
    end
  end

  // Revision B result flag and scan
  // The scan chain is stitched after synthesis, so until then the slice
  // passes scan_in straight to scan_out.
  assign lk_resp_retire = 1'b0;
  assign scan_out = scan_in;

endmodule
