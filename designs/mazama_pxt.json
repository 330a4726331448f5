{
  "top": "mazama_pxt",
  "files": [
    "rtl/pxt_pkg.sv",
    "rtl/pxt_secded_pkg.sv",
    "rtl/pxt_clock_gate.sv",
    "rtl/pxt_sync.sv",
    "rtl/pxt_gated_register.sv",
    "rtl/pxt_sram_256x64.sv",
    "rtl/pxt_sram_256x32.sv",
    "rtl/pxt_secded_encode.sv",
    "rtl/pxt_secded_decode.sv",
    "rtl/pxt_free_first.sv",
    "rtl/pxt_free_bank.sv",
    "rtl/pxt_free_arbiter.sv",
    "rtl/pxt_slice_pending.sv",
    "rtl/pxt_slice.sv",
    "rtl/pxt_clkrst.sv",
    "rtl/pxt_axi_slave.sv",
    "rtl/pxt_regs.sv",
    "rtl/pxt_quota.sv",
    "rtl/pxt_domain_table.sv",
    "rtl/pxt_id_pool.sv",
    "rtl/pxt_hdr_queue.sv",
    "rtl/pxt_req_path.sv",
    "rtl/pxt_cpl_path.sv",
    "rtl/mazama_pxt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mazama_pxt_tb",
    "files": [
      "model/pxt_model.sv",
      "tb/mazama_pxt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=full",
      "+test=quota",
      "+test=regs",
      "+test=ecc",
      "+test=completions",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=completions +seed=2",
      "+test=ecc +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pxt_model.sv",
  "macros": [
    "pxt_slice",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mazama_pxt/config.mk",
    "sdc": [
      "constraints/mazama_pxt/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
