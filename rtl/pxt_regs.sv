// Register block
//
// The AXI4-Lite slave runs on clk_axi and hands each transaction to the
// register file on clk, which executes it and raises done. Plain registers and
// counters take effect at once, limit writes are also passed to the quota as a
// delta, and domain table and POISON_FREE accesses wait for their own
// handshakes before the response is given.
module pxt_regs
  import pxt_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 clk_axi,

  // resets
  // rst_n is the core reset retimed to clk_axi. core_rst_n is the same reset
  // before the retiming, which the slave's readies follow.
  input  logic                                 rst_n,
  input  logic                                 core_rst_n,
  input  logic                                 axi_rst_n,
  input  logic                                 scan_en,

  // AXI4-Lite
  input  logic                                 s_axi_awvalid,
  output logic                                 s_axi_awready,
  input  logic [11:0]                          s_axi_awaddr,
  input  logic                                 s_axi_wvalid,
  output logic                                 s_axi_wready,
  input  logic [31:0]                          s_axi_wdata,
  input  logic [3:0]                           s_axi_wstrb,
  output logic                                 s_axi_bvalid,
  input  logic                                 s_axi_bready,
  output logic [1:0]                           s_axi_bresp,
  input  logic                                 s_axi_arvalid,
  output logic                                 s_axi_arready,
  input  logic [11:0]                          s_axi_araddr,
  output logic                                 s_axi_rvalid,
  input  logic                                 s_axi_rready,
  output logic [31:0]                          s_axi_rdata,
  output logic [1:0]                           s_axi_rresp,

  // home domains
  output logic [SOURCES-1:0][DOMAIN_WIDTH-1:0] src_home,

  // error injection
  output logic [1:0]                           inject_mode,
  output logic [5:0]                           inject_position,
  input  logic                                 inject_done,
  input  logic [TAG_WIDTH-1:0]                 inject_tag,

  // POISON_FREE
  output logic                                 poison_valid,
  output logic [TAG_WIDTH-1:0]                 poison_tag,
  input  logic                                 poison_done,

  // quota
  output logic [SOURCE_WIDTH-1:0]              quota_source,
  input  logic [COUNT_WIDTH-1:0]               quota_reserve_headroom,
  input  logic [COUNT_WIDTH-1:0]               quota_cap_headroom,
  input  logic [1:0]                           quota_reserve_step,
  input  logic [1:0]                           quota_cap_step,
  output logic                                 quota_adjust_valid,
  output logic                                 quota_adjust_reserve,
  output logic                                 quota_adjust_cap,
  output logic                                 quota_adjust_pool,
  output logic [COUNT_WIDTH:0]                 quota_adjust_delta,

  // domain tables
  output logic                                 table_write_valid,
  output logic [DOMAIN_WIDTH-1:0]              table_write_domain,
  output logic [31:0]                          table_write_data,
  input  logic                                 table_req_write_done,
  input  logic                                 table_cpl_write_done,
  output logic                                 table_req_read_valid,
  output logic                                 table_cpl_read_valid,
  output logic [DOMAIN_WIDTH-1:0]              table_read_domain,
  input  logic                                 table_req_read_done,
  input  logic                                 table_cpl_read_done,
  input  logic [31:0]                          table_req_data,
  input  logic [31:0]                          table_cpl_data,

  // status counter events, one pulse per count
  input  logic                                 event_req_proxied,
  input  logic                                 event_req_passed,
  input  logic                                 event_req_ineligible,
  input  logic                                 event_req_notag_stall,
  input  logic                                 event_cpl_restored,
  input  logic                                 event_cpl_passed,
  input  logic                                 event_cpl_drop_unalloc,
  input  logic                                 event_cpl_drop_poison,
  input  logic                                 event_ecc_corrected,
  input  logic                                 event_ecc_uncorrectable,
  input  logic                                 event_cpl_released
);

  localparam int HEAD_WIDTH = COUNT_WIDTH + 1;
  localparam int COUNTERS = 11;

  // constant and reset values
  localparam logic [31:0] ID_VALUE = 32'h5058_0A01;
  localparam logic [31:0] CONFIG_VALUE = {16'(TABLE_ENTRIES), 12'd0, 4'(BANKS)};
  localparam logic [COUNT_WIDTH-1:0] POOL_START = COUNT_WIDTH'(pxt_pkg::POOL_RESET);
  localparam logic [COUNT_WIDTH-1:0] RESERVE_START = COUNT_WIDTH'(pxt_pkg::RESERVE_RESET);
  localparam logic [COUNT_WIDTH-1:0] CAP_START = COUNT_WIDTH'(pxt_pkg::CAP_RESET);

  // word addresses below 0x100
  localparam logic [5:0] WORD_ID = 6'd0;
  localparam logic [5:0] WORD_CONFIG = 6'd1;
  localparam logic [5:0] WORD_POOL_SIZE = 6'd2;
  localparam logic [5:0] WORD_ECC_INJECT = 6'd4;
  localparam logic [5:0] WORD_ECC_INJECT_TAG = 6'd5;
  localparam logic [5:0] WORD_POISON_FREE = 6'd6;
  localparam logic [5:0] WORD_FIRST_COUNTER = 6'd8;

  // one-hot read picks, registered at the access's start
  localparam int PICK_ID = 0;
  localparam int PICK_CONFIG = 1;
  localparam int PICK_POOL_SIZE = 2;
  localparam int PICK_ECC_INJECT = 3;
  localparam int PICK_ECC_INJECT_TAG = 4;
  localparam int PICK_RESERVE = 5;
  localparam int PICK_CAP = 6;
  localparam int PICK_HOME = 7;
  localparam int PICK_USED = 8;
  localparam int PICK_COUNTER = 9;
  localparam int PICK_SOURCE = PICK_COUNTER + COUNTERS;
  localparam int READ_PICKS = PICK_SOURCE + SOURCES;

  // slave request
  logic                          request_valid;
  logic                          request_write;
  logic [9:0]                    request_address;
  logic [31:0]                   request_data;
  logic [3:0]                    request_strobe;
  logic                          done;
  logic [31:0]                   read_data;

  // decode
  logic [SOURCE_WIDTH-1:0]       source;
  logic [5:0]                    word;
  logic                          small_space;
  logic                          reserve_space;
  logic                          cap_space;
  logic                          home_space;
  logic                          used_space;
  logic                          table_space;
  logic                          full_strobe;
  logic [COUNT_WIDTH-1:0]        mask;

  // sequencing
  logic                          busy;
  logic                          orphan;
  logic                          start;
  logic                          write_start;
  logic                          read_start;
  logic                          table_write_start;
  logic                          table_read_start;
  logic                          poison_start;
  logic                          plain_start;
  logic [2:0]                    step;
  logic                          step_read;
  logic                          step_used;
  logic                          poison_finish;
  logic                          table_write_finish;
  logic                          table_read_finish;
  logic                          finish;

  // register file
  logic [COUNT_WIDTH-1:0]        reserve [SOURCES];
  logic [COUNT_WIDTH-1:0]        cap [SOURCES];
  logic [COUNT_WIDTH-1:0]        pool_size;
  logic [COUNT_WIDTH-1:0]        reserve_old;
  logic [COUNT_WIDTH-1:0]        cap_old;
  logic [COUNT_WIDTH-1:0]        limit_old;
  logic [COUNT_WIDTH-1:0]        limit_new;
  logic                          reserve_write;
  logic                          cap_write;
  logic                          home_write;
  logic                          pool_write;
  logic                          pool_enable;
  logic                          pool_clk;
  logic                          inject_write;
  logic                          inject_enable;
  logic                          inject_clk;
  logic [1:0]                    inject_mode_next;
  logic [5:0]                    inject_position_next;
  logic                          inject_tag_valid;
  logic [TAG_WIDTH-1:0]          inject_tag_value;
  logic                          inject_tag_enable;
  logic                          inject_tag_clk;

  // quota adjust
  logic                          adjust_load;
  logic                          adjust_enable;
  logic                          adjust_clk;

  // POISON_FREE and domain table requests
  logic                          poison_pool;
  logic                          poison_release;
  logic                          poison_enable;
  logic                          poison_clk;
  logic                          table_enable;
  logic                          table_clk;

  // counters and read data
  logic [COUNTERS-1:0]           event_pulse;
  logic [31:0]                   counter [COUNTERS];
  logic [COUNT_WIDTH-1:0]        reserve_used;
  logic [COUNT_WIDTH-1:0]        cap_used;
  logic [31:0]                   read_value;
  logic [READ_PICKS-1:0]         read_pick_d;
  logic [READ_PICKS-1:0]         read_pick;
  logic [SOURCES-1:0]            read_source;
  logic [COUNT_WIDTH-1:0]        reserve_read;
  logic [COUNT_WIDTH-1:0]        cap_read;
  logic [DOMAIN_WIDTH-1:0]       home_read;
  logic                          read_enable;
  logic                          read_clk;

  // AXI slave
  pxt_axi_slave u_slave (
    .clk_axi(clk_axi),
    .rst_n(axi_rst_n),
    .core_axi_rst_n(rst_n),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .request_strobe(request_strobe),
    .request_done(done),
    .request_read_data(read_data)
  );

  // address decode
  assign source = request_address[SOURCE_WIDTH-1:0];
  assign word = request_address[5:0];
  assign small_space = request_address[9:6] == 4'd0;
  assign reserve_space = request_address[9:5] == 5'd2;
  assign cap_space = request_address[9:5] == 5'd3;
  assign home_space = request_address[9:5] == 5'd4;
  assign used_space = request_address[9:5] == 5'd5;
  assign table_space = request_address[9:8] == 2'd1 || request_address[9:8] == 2'd2;
  assign full_strobe = &request_strobe;
  assign mask = {{(COUNT_WIDTH - 8){request_strobe[1]}}, {8{request_strobe[0]}}};

  // access start
  // The slave holds its request registers until done, so they are read in
  // place. Only the multi-cycle accesses keep their own copy, because an AXI
  // reset can clear the request while they are still running.
  assign start = request_valid && !done && !busy;
  assign write_start = start && request_write;
  assign read_start = start && !request_write;
  assign table_write_start = write_start && table_space && full_strobe;
  assign table_read_start = read_start && table_space;
  assign poison_start = write_start && small_space && word == WORD_POISON_FREE && full_strobe;
  assign plain_start = start && !table_write_start && !table_read_start && !poison_start;

  // access end
  assign poison_finish = poison_valid && poison_done;
  assign table_write_finish = table_write_valid && table_req_write_done && table_cpl_write_done;
  assign table_read_finish = (table_req_read_valid && table_req_read_done) || (table_cpl_read_valid && table_cpl_read_done);
  assign finish = step[2] || table_write_finish || table_read_finish;

  // Plain accesses end three edges after their start. A limit delta passes
  // the adjust register here and the quota's input register and reaches
  // src_eligible at the third edge, so the response must not come earlier.
  // Reads load their data at the first step, and SRC_USED reads finish the
  // subtraction at the second. A POISON_FREE runs the same three steps after
  // its lookup.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      orphan <= 1'b0;
      step <= 3'd0;
      step_read <= 1'b0;
      step_used <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
      orphan <= busy && !finish && (orphan || !request_valid);
      step <= {step[1:0], plain_start || poison_finish};
      step_read <= plain_start && !request_write;
      step_used <= step_read && used_space;
    end
  end

  // The done flag belongs to the slave handshake and only the AXI reset
  // clears it, so an access that ended just before a core reset still
  // answers OKAY. An access left behind by an AXI reset never raises it.
  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      done <= 1'b0;
    end else begin
      done <= request_valid && (done || (finish && !orphan && rst_n));
    end
  end

  // source limits and home domains
  assign reserve_old = reserve[source];
  assign cap_old = cap[source];
  assign limit_old = reserve_space ? reserve_old : (cap_space ? cap_old : pool_size);
  assign limit_new = (limit_old & ~mask) | (request_data[COUNT_WIDTH-1:0] & mask);
  assign reserve_write = write_start && reserve_space;
  assign cap_write = write_start && cap_space;
  assign home_write = write_start && home_space;

  // Each register merges the written bytes into its own value, which is the
  // old value whenever its gate opens, so that its D pins do not wait for
  // the multiplexer of all sources behind the request address. The shared
  // merge serves the quota's delta and the register read.
  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    logic                    selected;
    logic                    reserve_enable;
    logic                    reserve_clk;
    logic [COUNT_WIDTH-1:0]  reserve_value;
    logic                    cap_enable;
    logic                    cap_clk;
    logic [COUNT_WIDTH-1:0]  cap_value;
    logic                    home_enable;
    logic                    home_clk;
    logic [DOMAIN_WIDTH-1:0] home_value;

    assign selected = source == SOURCE_WIDTH'(s);

    // reserve
    assign reserve_enable = !rst_n || (reserve_write && selected);

    pxt_clock_gate u_reserve_gate (
      .clk(clk),
      .enable(reserve_enable),
      .scan_en(scan_en),
      .gated_clk(reserve_clk)
    );

    always_ff @(posedge reserve_clk) begin
      if (!rst_n) begin
        reserve_value <= RESERVE_START;
      end else begin
        reserve_value <= (reserve_value & ~mask) | (request_data[COUNT_WIDTH-1:0] & mask);
      end
    end

    // cap
    assign cap_enable = !rst_n || (cap_write && selected);

    pxt_clock_gate u_cap_gate (
      .clk(clk),
      .enable(cap_enable),
      .scan_en(scan_en),
      .gated_clk(cap_clk)
    );

    always_ff @(posedge cap_clk) begin
      if (!rst_n) begin
        cap_value <= CAP_START;
      end else begin
        cap_value <= (cap_value & ~mask) | (request_data[COUNT_WIDTH-1:0] & mask);
      end
    end

    // home domain
    assign home_enable = !rst_n || (home_write && selected);

    pxt_clock_gate u_home_gate (
      .clk(clk),
      .enable(home_enable),
      .scan_en(scan_en),
      .gated_clk(home_clk)
    );

    always_ff @(posedge home_clk) begin
      if (!rst_n) begin
        home_value <= '0;
      end else begin
        home_value <= (home_value & ~mask[DOMAIN_WIDTH-1:0]) | (request_data[DOMAIN_WIDTH-1:0] & mask[DOMAIN_WIDTH-1:0]);
      end
    end

    assign reserve[s] = reserve_value;
    assign cap[s] = cap_value;
    assign src_home[s] = home_value;
  end

  // pool size
  assign pool_write = write_start && small_space && word == WORD_POOL_SIZE;
  assign pool_enable = !rst_n || pool_write;

  pxt_clock_gate u_pool_gate (
    .clk(clk),
    .enable(pool_enable),
    .scan_en(scan_en),
    .gated_clk(pool_clk)
  );

  always_ff @(posedge pool_clk) begin
    if (!rst_n) begin
      pool_size <= POOL_START;
    end else begin
      pool_size <= (pool_size & ~mask) | (request_data[COUNT_WIDTH-1:0] & mask);
    end
  end

  // ECC injection
  // The mode clears at the edge that the request path takes it, unless
  // software writes the mode byte at that same edge.
  assign inject_write = write_start && small_space && word == WORD_ECC_INJECT;
  assign inject_mode_next = (inject_write && request_strobe[1]) ? request_data[9:8] : (inject_done ? INJECT_OFF : inject_mode);
  assign inject_position_next = (inject_write && request_strobe[0]) ? request_data[5:0] : inject_position;
  assign inject_enable = !rst_n || inject_write || inject_done;

  pxt_clock_gate u_inject_gate (
    .clk(clk),
    .enable(inject_enable),
    .scan_en(scan_en),
    .gated_clk(inject_clk)
  );

  always_ff @(posedge inject_clk) begin
    if (!rst_n) begin
      inject_mode <= INJECT_OFF;
      inject_position <= '0;
    end else begin
      inject_mode <= inject_mode_next;
      inject_position <= inject_position_next;
    end
  end

  assign inject_tag_enable = !rst_n || inject_done;

  pxt_clock_gate u_inject_tag_gate (
    .clk(clk),
    .enable(inject_tag_enable),
    .scan_en(scan_en),
    .gated_clk(inject_tag_clk)
  );

  always_ff @(posedge inject_tag_clk) begin
    if (!rst_n) begin
      inject_tag_valid <= 1'b0;
      inject_tag_value <= '0;
    end else begin
      inject_tag_valid <= 1'b1;
      inject_tag_value <= inject_tag;
    end
  end

  // quota adjust
  // A limit write passes new minus old, and a POISON_FREE that releases a
  // count passes one, to the reserve or to both the cap and the pool.
  assign adjust_load = reserve_write || cap_write || pool_write || (poison_finish && poison_release);
  assign adjust_enable = !rst_n || start || poison_finish;

  pxt_clock_gate u_adjust_gate (
    .clk(clk),
    .enable(adjust_enable),
    .scan_en(scan_en),
    .gated_clk(adjust_clk)
  );

  always_ff @(posedge adjust_clk) begin
    if (!rst_n) begin
      quota_source <= '0;
      quota_adjust_reserve <= 1'b0;
      quota_adjust_cap <= 1'b0;
      quota_adjust_pool <= 1'b0;
      quota_adjust_delta <= '0;
    end else if (start) begin
      quota_source <= poison_start ? request_data[20:16] : source;
      quota_adjust_reserve <= reserve_space;
      quota_adjust_cap <= cap_space;
      quota_adjust_pool <= !reserve_space && !cap_space;
      quota_adjust_delta <= HEAD_WIDTH'(limit_new) - HEAD_WIDTH'(limit_old);
    end else begin
      quota_adjust_reserve <= !poison_pool;
      quota_adjust_cap <= poison_pool;
      quota_adjust_pool <= poison_pool;
      quota_adjust_delta <= HEAD_WIDTH'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quota_adjust_valid <= 1'b0;
    end else begin
      quota_adjust_valid <= adjust_load;
    end
  end

  // POISON_FREE request
  assign poison_enable = !rst_n || poison_start;

  pxt_clock_gate u_poison_gate (
    .clk(clk),
    .enable(poison_enable),
    .scan_en(scan_en),
    .gated_clk(poison_clk)
  );

  always_ff @(posedge poison_clk) begin
    if (!rst_n) begin
      poison_tag <= '0;
      poison_pool <= 1'b0;
      poison_release <= 1'b0;
    end else begin
      poison_tag <= request_data[TAG_WIDTH-1:0];
      poison_pool <= request_data[24];
      poison_release <= request_data[31];
    end
  end

  // domain table request
  assign table_enable = !rst_n || table_write_start || table_read_start;

  pxt_clock_gate u_table_gate (
    .clk(clk),
    .enable(table_enable),
    .scan_en(scan_en),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      table_write_domain <= '0;
      table_write_data <= '0;
    end else begin
      table_write_domain <= request_address[DOMAIN_WIDTH-1:0];
      table_write_data <= request_data;
    end
  end

  assign table_read_domain = table_write_domain;

  // request flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poison_valid <= 1'b0;
      table_write_valid <= 1'b0;
      table_req_read_valid <= 1'b0;
      table_cpl_read_valid <= 1'b0;
    end else begin
      if (poison_start) begin
        poison_valid <= 1'b1;
      end else if (poison_done) begin
        poison_valid <= 1'b0;
      end
      if (table_write_start) begin
        table_write_valid <= 1'b1;
      end else if (table_write_finish) begin
        table_write_valid <= 1'b0;
      end
      if (table_read_start && !request_address[9]) begin
        table_req_read_valid <= 1'b1;
      end else if (table_req_read_done) begin
        table_req_read_valid <= 1'b0;
      end
      if (table_read_start && request_address[9]) begin
        table_cpl_read_valid <= 1'b1;
      end else if (table_cpl_read_done) begin
        table_cpl_read_valid <= 1'b0;
      end
    end
  end

  // status counters
  // Event pulses are registered first because they come from both ends of
  // the header strip.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_pulse <= '0;
    end else begin
      event_pulse <= {
        event_cpl_released,
        event_ecc_uncorrectable,
        event_ecc_corrected,
        event_cpl_drop_poison,
        event_cpl_drop_unalloc,
        event_cpl_passed,
        event_cpl_restored,
        event_req_notag_stall,
        event_req_ineligible,
        event_req_passed,
        event_req_proxied
      };
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        count_enable;
    logic        count_clk;
    logic [31:0] count_value;

    assign count_enable = !rst_n || event_pulse[i];

    pxt_clock_gate u_count_gate (
      .clk(clk),
      .enable(count_enable),
      .scan_en(scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        count_value <= '0;
      end else begin
        count_value <= count_value + 32'd1;
      end
    end

    assign counter[i] = count_value;
  end

  // read multiplexer
  // The request address is held from the access's start to its end, so its
  // decode is registered at the start, and the read data one edge later is
  // an AND-OR of values and one-hot picks. SRC_USED is limit minus headroom.
  // The headroom makes a round trip through the quota's multiplexer, so it
  // is parked in the read data register first, with the quota's waiting
  // release and charge in the spare bits [15:14] and [31:30], and
  // subtracted one edge later.
  assign read_pick_d[PICK_ID] = small_space && word == WORD_ID;
  assign read_pick_d[PICK_CONFIG] = small_space && word == WORD_CONFIG;
  assign read_pick_d[PICK_POOL_SIZE] = small_space && word == WORD_POOL_SIZE;
  assign read_pick_d[PICK_ECC_INJECT] = small_space && word == WORD_ECC_INJECT;
  assign read_pick_d[PICK_ECC_INJECT_TAG] = small_space && word == WORD_ECC_INJECT_TAG;
  assign read_pick_d[PICK_RESERVE] = reserve_space;
  assign read_pick_d[PICK_CAP] = cap_space;
  assign read_pick_d[PICK_HOME] = home_space;
  assign read_pick_d[PICK_USED] = used_space;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter_pick
    assign read_pick_d[PICK_COUNTER + i] = small_space && word == WORD_FIRST_COUNTER + 6'(i);
  end

  for (genvar s = 0; s < SOURCES; s++) begin : g_source_pick
    assign read_pick_d[PICK_SOURCE + s] = source == SOURCE_WIDTH'(s);
  end

  pxt_gated_register #(
    .WIDTH(READ_PICKS)
  ) u_read_pick (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(start),
    .d(read_pick_d),
    .q(read_pick)
  );

  assign read_source = read_pick[PICK_SOURCE +: SOURCES];

  always_comb begin
    reserve_read = '0;
    cap_read = '0;
    home_read = '0;
    for (int s = 0; s < SOURCES; s++) begin
      reserve_read = reserve_read | ({COUNT_WIDTH{read_source[s]}} & reserve[s]);
      cap_read = cap_read | ({COUNT_WIDTH{read_source[s]}} & cap[s]);
      home_read = home_read | ({DOMAIN_WIDTH{read_source[s]}} & src_home[s]);
    end
  end

  assign reserve_used = reserve_read - read_data[COUNT_WIDTH-1:0] - COUNT_WIDTH'(read_data[15]) + COUNT_WIDTH'(read_data[14]);
  assign cap_used = cap_read - read_data[16 +: COUNT_WIDTH] - COUNT_WIDTH'(read_data[31]) + COUNT_WIDTH'(read_data[30]);

  always_comb begin
    read_value = ({32{read_pick[PICK_ID]}} & ID_VALUE)
               | ({32{read_pick[PICK_CONFIG]}} & CONFIG_VALUE)
               | ({32{read_pick[PICK_POOL_SIZE]}} & 32'(pool_size))
               | ({32{read_pick[PICK_ECC_INJECT]}} & {22'd0, inject_mode, 2'd0, inject_position})
               | ({32{read_pick[PICK_ECC_INJECT_TAG]}} & {inject_tag_valid, 17'd0, inject_tag_value})
               | ({32{read_pick[PICK_RESERVE]}} & 32'(reserve_read))
               | ({32{read_pick[PICK_CAP]}} & 32'(cap_read))
               | ({32{read_pick[PICK_HOME]}} & 32'(home_read))
               | ({32{read_pick[PICK_USED]}} & {quota_cap_step, quota_cap_headroom, quota_reserve_step, quota_reserve_headroom});
    for (int i = 0; i < COUNTERS; i++) begin
      read_value = read_value | ({32{read_pick[PICK_COUNTER + i]}} & counter[i]);
    end
  end

  // read data
  // Only the AXI reset clears it, so that a read that ended just before a
  // core reset still hands over its data.
  assign read_enable = !axi_rst_n || step_read || step_used || table_read_finish;

  pxt_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!axi_rst_n) begin
      read_data <= '0;
    end else if (step_read) begin
      read_data <= read_value;
    end else if (step_used) begin
      read_data <= {2'd0, cap_used, 2'd0, reserve_used};
    end else if (table_req_read_valid) begin
      read_data <= table_req_data;
    end else begin
      read_data <= table_cpl_data;
    end
  end

endmodule
