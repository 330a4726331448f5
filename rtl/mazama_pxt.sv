// Mazama-PXT requester-ID proxy table.
// Requests that cross host domains take a proxy tag and leave with the domain's
// proxy requester ID, and their completions are looked up in one of four slices
// and leave restored. The top holds both header paths, the ID pool, the quota,
// the two domain table copies and the register block, and every slice port is
// registered on the top side.
module mazama_pxt
  import pxt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    axi_rst_n,

  // request links
  input  logic                    req_in_valid,
  output logic                    req_in_ready,
  input  logic [HDR_WIDTH-1:0]    req_in_hdr,
  input  logic [SOURCE_WIDTH-1:0] req_in_src,
  input  logic [DOMAIN_WIDTH-1:0] req_in_dom,
  output logic                    req_out_valid,
  input  logic                    req_out_ready,
  output logic [HDR_WIDTH-1:0]    req_out_hdr,

  // completion links
  input  logic                    cpl_in_valid,
  output logic                    cpl_in_ready,
  input  logic [HDR_WIDTH-1:0]    cpl_in_hdr,
  input  logic [DOMAIN_WIDTH-1:0] cpl_in_dom,
  output logic                    cpl_out_valid,
  input  logic                    cpl_out_ready,
  output logic [HDR_WIDTH-1:0]    cpl_out_hdr,

  // eligibility
  output logic [SOURCES-1:0]      src_eligible,

  // AXI4-Lite
  input  logic                    s_axi_aclken,
  input  logic                    s_axi_awvalid,
  output logic                    s_axi_awready,
  input  logic [11:0]             s_axi_awaddr,
  input  logic                    s_axi_wvalid,
  output logic                    s_axi_wready,
  input  logic [31:0]             s_axi_wdata,
  input  logic [3:0]              s_axi_wstrb,
  output logic                    s_axi_bvalid,
  input  logic                    s_axi_bready,
  output logic [1:0]              s_axi_bresp,
  input  logic                    s_axi_arvalid,
  output logic                    s_axi_arready,
  input  logic [11:0]             s_axi_araddr,
  output logic                    s_axi_rvalid,
  input  logic                    s_axi_rready,
  output logic [31:0]             s_axi_rdata,
  output logic [1:0]              s_axi_rresp,

  // scan
  input  logic                    scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // Chains 4 to 7 through the top's own flops are stitched after synthesis.
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // clocks and resets
  logic                                 clk_axi;
  logic                                 core_rst_n;
  logic                                 axi_slave_rst_n;
  logic                                 core_axi_rst_n;
  logic [SLICES-1:0]                    slice_rst_n;

  // register block
  logic [SOURCES-1:0][DOMAIN_WIDTH-1:0] src_home;
  logic [1:0]                           inject_mode;
  logic [5:0]                           inject_position;
  logic                                 inject_done;
  logic [TAG_WIDTH-1:0]                 inject_tag;
  logic                                 poison_valid;
  logic [TAG_WIDTH-1:0]                 poison_tag;
  logic                                 poison_done;

  // quota
  logic                                 alloc_valid;
  logic [SOURCE_WIDTH-1:0]              alloc_source;
  logic                                 alloc_pool;
  logic                                 alloc_eligible;
  logic                                 release_valid;
  logic [SOURCE_WIDTH-1:0]              release_source;
  logic                                 release_pool;
  logic [SOURCE_WIDTH-1:0]              quota_source;
  logic [COUNT_WIDTH-1:0]               quota_reserve_headroom;
  logic [COUNT_WIDTH-1:0]               quota_cap_headroom;
  logic [1:0]                           quota_reserve_step;
  logic [1:0]                           quota_cap_step;
  logic                                 quota_adjust_valid;
  logic                                 quota_adjust_reserve;
  logic                                 quota_adjust_cap;
  logic                                 quota_adjust_pool;
  logic [COUNT_WIDTH:0]                 quota_adjust_delta;

  // domain tables
  logic                                 table_write_valid;
  logic [DOMAIN_WIDTH-1:0]              table_write_domain;
  logic [31:0]                          table_write_data;
  logic                                 table_req_write_done;
  logic                                 table_cpl_write_done;
  logic                                 table_req_read_valid;
  logic                                 table_cpl_read_valid;
  logic [DOMAIN_WIDTH-1:0]              table_read_domain;
  logic                                 table_req_read_done;
  logic                                 table_cpl_read_done;
  logic [31:0]                          table_req_data;
  logic [31:0]                          table_cpl_data;
  logic                                 table_req_lookup_valid;
  logic [DOMAIN_WIDTH-1:0]              table_req_lookup_domain;
  logic                                 table_req_bubble_request;
  logic                                 table_req_bubble_grant;
  logic                                 table_cpl_lookup_valid;
  logic [DOMAIN_WIDTH-1:0]              table_cpl_lookup_domain;
  logic                                 table_cpl_bubble_request;
  logic                                 table_cpl_bubble_grant;

  // ID pool
  logic                                 pool_request_pending;
  logic                                 pool_alloc_valid;
  logic [ENTRY_EPOCH_LSB-1:0]           pool_alloc_entry;
  logic [7:0]                           pool_alloc_inject;
  logic [TAG_WIDTH-1:0]                 pool_alloc_tag;
  logic                                 pool_tags_available;
  logic                                 pool_write_hold;
  logic [SLICES-1:0][BANKS-1:0]         pool_lookup_bank;

  // status events
  logic                                 event_req_proxied;
  logic                                 event_req_passed;
  logic                                 event_req_ineligible;
  logic                                 event_req_notag_stall;
  logic                                 event_cpl_restored;
  logic                                 event_cpl_passed;
  logic                                 event_cpl_drop_unalloc;
  logic                                 event_cpl_drop_poison;
  logic                                 event_ecc_corrected;
  logic                                 event_ecc_uncorrectable;
  logic                                 event_cpl_released;

  // slice ports
  logic [SLICES-1:0]                     free_valid;
  logic [SLICES-1:0][LOCAL_ID_WIDTH-1:0] free_id;
  logic [SLICES-1:0]                     wr_valid;
  logic [SLICES-1:0][LOCAL_ID_WIDTH-1:0] wr_id;
  logic [SLICES-1:0][ENTRY_WIDTH-1:0]    wr_entry;
  logic [SLICES-1:0][7:0]                wr_inject;
  logic [SLICES-1:0]                     lk_valid;
  logic [SLICES-1:0][LOCAL_ID_WIDTH-1:0] lk_id;
  logic [SLICES-1:0][DOMAIN_WIDTH-1:0]   lk_dom;
  logic [SLICES-1:0]                     lk_release;
  logic [SLICES-1:0]                     lk_force;
  logic [SLICES-1:0]                     lk_resp_valid;
  logic [SLICES-1:0][ENTRY_WIDTH-1:0]    lk_resp_entry;
  logic [SLICES-1:0][1:0]                lk_resp_status;
  // verilator lint_off UNUSEDSIGNAL
  // Revision A slices drive the retire flag low.
  logic [SLICES-1:0]                     lk_resp_retire;
  // verilator lint_on UNUSEDSIGNAL

  // clock and reset
  pxt_clkrst u_clkrst (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .s_axi_aclken(s_axi_aclken),
    .scan_en(scan_en),
    .clk_axi(clk_axi),
    .core_rst_n(core_rst_n),
    .axi_slave_rst_n(axi_slave_rst_n),
    .core_axi_rst_n(core_axi_rst_n),
    .slice_rst_n(slice_rst_n)
  );

  // registers
  pxt_regs u_regs (
    .clk(clk),
    .clk_axi(clk_axi),
    .rst_n(core_axi_rst_n),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_slave_rst_n),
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
    .src_home(src_home),
    .inject_mode(inject_mode),
    .inject_position(inject_position),
    .inject_done(inject_done),
    .inject_tag(inject_tag),
    .poison_valid(poison_valid),
    .poison_tag(poison_tag),
    .poison_done(poison_done),
    .quota_source(quota_source),
    .quota_reserve_headroom(quota_reserve_headroom),
    .quota_cap_headroom(quota_cap_headroom),
    .quota_reserve_step(quota_reserve_step),
    .quota_cap_step(quota_cap_step),
    .quota_adjust_valid(quota_adjust_valid),
    .quota_adjust_reserve(quota_adjust_reserve),
    .quota_adjust_cap(quota_adjust_cap),
    .quota_adjust_pool(quota_adjust_pool),
    .quota_adjust_delta(quota_adjust_delta),
    .table_write_valid(table_write_valid),
    .table_write_domain(table_write_domain),
    .table_write_data(table_write_data),
    .table_req_write_done(table_req_write_done),
    .table_cpl_write_done(table_cpl_write_done),
    .table_req_read_valid(table_req_read_valid),
    .table_cpl_read_valid(table_cpl_read_valid),
    .table_read_domain(table_read_domain),
    .table_req_read_done(table_req_read_done),
    .table_cpl_read_done(table_cpl_read_done),
    .table_req_data(table_req_data),
    .table_cpl_data(table_cpl_data),
    .event_req_proxied(event_req_proxied),
    .event_req_passed(event_req_passed),
    .event_req_ineligible(event_req_ineligible),
    .event_req_notag_stall(event_req_notag_stall),
    .event_cpl_restored(event_cpl_restored),
    .event_cpl_passed(event_cpl_passed),
    .event_cpl_drop_unalloc(event_cpl_drop_unalloc),
    .event_cpl_drop_poison(event_cpl_drop_poison),
    .event_ecc_corrected(event_ecc_corrected),
    .event_ecc_uncorrectable(event_ecc_uncorrectable),
    .event_cpl_released(event_cpl_released)
  );

  // quota
  pxt_quota u_quota (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .alloc_valid(alloc_valid),
    .alloc_source(alloc_source),
    .alloc_pool(alloc_pool),
    .alloc_eligible(alloc_eligible),
    .release_valid(release_valid),
    .release_source(release_source),
    .release_pool(release_pool),
    .select_source(quota_source),
    .select_reserve_headroom(quota_reserve_headroom),
    .select_cap_headroom(quota_cap_headroom),
    .select_reserve_step(quota_reserve_step),
    .select_cap_step(quota_cap_step),
    .adjust_valid(quota_adjust_valid),
    .adjust_reserve(quota_adjust_reserve),
    .adjust_cap(quota_adjust_cap),
    .adjust_pool(quota_adjust_pool),
    .adjust_delta(quota_adjust_delta),
    .src_eligible(src_eligible)
  );

  // domain table copies
  pxt_domain_table u_table_req (
    .clk(clk),
    .rst_n(core_rst_n),
    .lookup_valid(table_req_lookup_valid),
    .lookup_domain(table_req_lookup_domain),
    .lookup_data(table_req_data),
    .bubble_request(table_req_bubble_request),
    .bubble_grant(table_req_bubble_grant),
    .write_valid(table_write_valid),
    .write_domain(table_write_domain),
    .write_data(table_write_data),
    .write_done(table_req_write_done),
    .read_valid(table_req_read_valid),
    .read_domain(table_read_domain),
    .read_done(table_req_read_done)
  );

  pxt_domain_table u_table_cpl (
    .clk(clk),
    .rst_n(core_rst_n),
    .lookup_valid(table_cpl_lookup_valid),
    .lookup_domain(table_cpl_lookup_domain),
    .lookup_data(table_cpl_data),
    .bubble_request(table_cpl_bubble_request),
    .bubble_grant(table_cpl_bubble_grant),
    .write_valid(table_write_valid),
    .write_domain(table_write_domain),
    .write_data(table_write_data),
    .write_done(table_cpl_write_done),
    .read_valid(table_cpl_read_valid),
    .read_domain(table_read_domain),
    .read_done(table_cpl_read_done)
  );

  // request path
  pxt_req_path u_req_path (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .req_in_valid(req_in_valid),
    .req_in_ready(req_in_ready),
    .req_in_hdr(req_in_hdr),
    .req_in_src(req_in_src),
    .req_in_dom(req_in_dom),
    .req_out_valid(req_out_valid),
    .req_out_ready(req_out_ready),
    .req_out_hdr(req_out_hdr),
    .table_lookup_valid(table_req_lookup_valid),
    .table_lookup_domain(table_req_lookup_domain),
    .table_requester_id(table_req_data[15:0]),
    .table_bubble_request(table_req_bubble_request),
    .table_bubble_grant(table_req_bubble_grant),
    .src_home(src_home),
    .quota_alloc_eligible(alloc_eligible),
    .quota_alloc_valid(alloc_valid),
    .quota_alloc_source(alloc_source),
    .quota_alloc_pool(alloc_pool),
    .pool_request_pending(pool_request_pending),
    .pool_alloc_valid(pool_alloc_valid),
    .pool_alloc_entry(pool_alloc_entry),
    .pool_alloc_inject(pool_alloc_inject),
    .pool_alloc_tag(pool_alloc_tag),
    .pool_tags_available(pool_tags_available),
    .pool_write_hold(pool_write_hold),
    .inject_mode(inject_mode),
    .inject_position(inject_position),
    .inject_done(inject_done),
    .inject_tag(inject_tag),
    .event_proxied(event_req_proxied),
    .event_passed(event_req_passed),
    .event_ineligible(event_req_ineligible),
    .event_notag_stall(event_req_notag_stall)
  );

  // completion path
  pxt_cpl_path u_cpl_path (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cpl_in_valid(cpl_in_valid),
    .cpl_in_ready(cpl_in_ready),
    .cpl_in_hdr(cpl_in_hdr),
    .cpl_in_dom(cpl_in_dom),
    .cpl_out_valid(cpl_out_valid),
    .cpl_out_ready(cpl_out_ready),
    .cpl_out_hdr(cpl_out_hdr),
    .table_lookup_valid(table_cpl_lookup_valid),
    .table_lookup_domain(table_cpl_lookup_domain),
    .table_data(table_cpl_data),
    .table_bubble_request(table_cpl_bubble_request),
    .table_bubble_grant(table_cpl_bubble_grant),
    .poison_valid(poison_valid),
    .poison_tag(poison_tag),
    .poison_done(poison_done),
    .pool_write_hold(pool_write_hold),
    .pool_lookup_bank(pool_lookup_bank),
    .lk_valid(lk_valid),
    .lk_id(lk_id),
    .lk_dom(lk_dom),
    .lk_release(lk_release),
    .lk_force(lk_force),
    .lk_resp_valid(lk_resp_valid),
    .lk_resp_entry(lk_resp_entry),
    .lk_resp_status(lk_resp_status),
    .quota_release_valid(release_valid),
    .quota_release_source(release_source),
    .quota_release_pool(release_pool),
    .event_restored(event_cpl_restored),
    .event_passed(event_cpl_passed),
    .event_drop_unalloc(event_cpl_drop_unalloc),
    .event_drop_poison(event_cpl_drop_poison),
    .event_ecc_corrected(event_ecc_corrected),
    .event_ecc_uncorrectable(event_ecc_uncorrectable),
    .event_released(event_cpl_released)
  );

  // ID pool and entry writes
  pxt_id_pool u_id_pool (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .free_valid(free_valid),
    .free_id(free_id),
    .request_pending(pool_request_pending),
    .alloc_valid(pool_alloc_valid),
    .alloc_entry(pool_alloc_entry),
    .alloc_inject(pool_alloc_inject),
    .alloc_tag(pool_alloc_tag),
    .lookup_bank(pool_lookup_bank),
    .tags_available(pool_tags_available),
    .write_hold(pool_write_hold),
    .wr_valid(wr_valid),
    .wr_id(wr_id),
    .wr_entry(wr_entry),
    .wr_inject(wr_inject)
  );

  // Slices. Each entry write also returns the credit for the ID it used, so
  // free_credit shares the write valid flop.
  pxt_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0]),
    .scan_out(scan_out[0]),
    .free_valid(free_valid[0]),
    .free_id(free_id[0]),
    .free_credit(wr_valid[0]),
    .wr_valid(wr_valid[0]),
    .wr_id(wr_id[0]),
    .wr_entry(wr_entry[0]),
    .wr_inject(wr_inject[0]),
    .lk_valid(lk_valid[0]),
    .lk_id(lk_id[0]),
    .lk_dom(lk_dom[0]),
    .lk_release(lk_release[0]),
    .lk_force(lk_force[0]),
    .lk_resp_valid(lk_resp_valid[0]),
    .lk_resp_entry(lk_resp_entry[0]),
    .lk_resp_status(lk_resp_status[0]),
    .lk_resp_retire(lk_resp_retire[0]),
    .epoch(4'd0),
    .rt_credit(1'b0)
  );

  pxt_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[1]),
    .scan_out(scan_out[1]),
    .free_valid(free_valid[1]),
    .free_id(free_id[1]),
    .free_credit(wr_valid[1]),
    .wr_valid(wr_valid[1]),
    .wr_id(wr_id[1]),
    .wr_entry(wr_entry[1]),
    .wr_inject(wr_inject[1]),
    .lk_valid(lk_valid[1]),
    .lk_id(lk_id[1]),
    .lk_dom(lk_dom[1]),
    .lk_release(lk_release[1]),
    .lk_force(lk_force[1]),
    .lk_resp_valid(lk_resp_valid[1]),
    .lk_resp_entry(lk_resp_entry[1]),
    .lk_resp_status(lk_resp_status[1]),
    .lk_resp_retire(lk_resp_retire[1]),
    .epoch(4'd0),
    .rt_credit(1'b0)
  );

  pxt_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[2]),
    .scan_out(scan_out[2]),
    .free_valid(free_valid[2]),
    .free_id(free_id[2]),
    .free_credit(wr_valid[2]),
    .wr_valid(wr_valid[2]),
    .wr_id(wr_id[2]),
    .wr_entry(wr_entry[2]),
    .wr_inject(wr_inject[2]),
    .lk_valid(lk_valid[2]),
    .lk_id(lk_id[2]),
    .lk_dom(lk_dom[2]),
    .lk_release(lk_release[2]),
    .lk_force(lk_force[2]),
    .lk_resp_valid(lk_resp_valid[2]),
    .lk_resp_entry(lk_resp_entry[2]),
    .lk_resp_status(lk_resp_status[2]),
    .lk_resp_retire(lk_resp_retire[2]),
    .epoch(4'd0),
    .rt_credit(1'b0)
  );

  pxt_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[3]),
    .scan_out(scan_out[3]),
    .free_valid(free_valid[3]),
    .free_id(free_id[3]),
    .free_credit(wr_valid[3]),
    .wr_valid(wr_valid[3]),
    .wr_id(wr_id[3]),
    .wr_entry(wr_entry[3]),
    .wr_inject(wr_inject[3]),
    .lk_valid(lk_valid[3]),
    .lk_id(lk_id[3]),
    .lk_dom(lk_dom[3]),
    .lk_release(lk_release[3]),
    .lk_force(lk_force[3]),
    .lk_resp_valid(lk_resp_valid[3]),
    .lk_resp_entry(lk_resp_entry[3]),
    .lk_resp_status(lk_resp_status[3]),
    .lk_resp_retire(lk_resp_retire[3]),
    .epoch(4'd0),
    .rt_credit(1'b0)
  );

  // chains 4 to 7 are tied low until scan insertion
  assign scan_out[SCAN_CHAINS-1:SLICES] = '0;

endmodule
