{
  "top": "bpa_top",
  "files": [
    "rtl/common/bpa_clock_gate.v",
    "rtl/common/bpa_clock_mux.v",
    "rtl/common/bpa_ram_backing.v",
    "rtl/common/bpa_ram_desc.v",
    "rtl/common/bpa_ram_line.v",
    "rtl/common/bpa_ram_stage.v",
    "rtl/common/bpa_reset_sync.v",
    "rtl/slice/bpa_acquire.v",
    "rtl/slice/bpa_backing_stack.v",
    "rtl/slice/bpa_cas_unit.v",
    "rtl/slice/bpa_handle_extract.v",
    "rtl/slice/bpa_hdr_file.v",
    "rtl/slice/bpa_line_store.v",
    "rtl/slice/bpa_replay_queue.v",
    "rtl/slice/bpa_slice.v",
    "rtl/slice/bpa_slice_egress.v",
    "rtl/slice/bpa_slice_ingress.v",
    "rtl/slice/bpa_snoop_responder.v",
    "rtl/top/bpa_cfg_decoder.v",
    "rtl/top/bpa_chi_rn.v",
    "rtl/top/bpa_desc_table.v",
    "rtl/top/bpa_dma_refill.v",
    "rtl/top/bpa_req_xbar.v",
    "rtl/top/bpa_rr_arbiter.v",
    "rtl/top/bpa_rsp_fifo.v",
    "rtl/top/bpa_skid.v",
    "rtl/top/bpa_stage_buf.v",
    "rtl/top/bpa_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.3,
      "target_ns": 1.3
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "spec": "doc/spec.rst",
  "model": "model/bpa_ref.sv",
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Functional Timing Analysis Made Fast and General"
    ]
  },
  "bench": {
    "top": "bpa_tb",
    "files": [
      "sim/macros/fakeram7_64x256.v",
      "sim/macros/fakeram_256x64.v",
      "sim/macros/fakeregfile_64x64.v",
      "model/bpa_ref.sv",
      "tb/bpa_tb_pkg.sv",
      "tb/bpa_tb_home.sv",
      "tb/bpa_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=refill_spill",
      "+test=host_free",
      "+test=fanin",
      "+test=reset_quiesced",
      "+test=reset_raw",
      "+test=disable_snoop",
      "+test=quota",
      "+test=dma_refill",
      "+test=config",
      "+test=random +seed=1"
    ]
  },
  "macros": [
    "bpa_slice",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/bpa_top/func.sdc"
    ]
  }
}
