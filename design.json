{
  "top": "cwp",
  "files": [
    "rtl/cwp_pkg.sv",
    "rtl/cwp_reset_sync.sv",
    "rtl/cwp_sync.sv",
    "rtl/cwp_clock_gate.sv",
    "rtl/cwp_sram.sv",
    "rtl/cwp_find_first.sv",
    "rtl/cwp_table_read.sv",
    "rtl/cwp_crc64.sv",
    "rtl/cwp_crc_state.sv",
    "rtl/cwp_csr_counter.sv",
    "rtl/cwp_csr_cfg.sv",
    "rtl/cwp_csr_core.sv",
    "rtl/cwp_csr.sv",
    "rtl/cwp_dl_ingress.sv",
    "rtl/cwp_dcache.sv",
    "rtl/cwp_qstate.sv",
    "rtl/cwp_prof_pick.sv",
    "rtl/cwp_frame_pick.sv",
    "rtl/cwp_sched.sv",
    "rtl/cwp_mark.sv",
    "rtl/cwp_pi_sweep.sv",
    "rtl/cwp_pack_return.sv",
    "rtl/cwp_pack.sv",
    "rtl/cwp_ring_bank.sv",
    "rtl/cwp_ring.sv",
    "rtl/cwp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cwp_tb",
    "files": [
      "model/cwp_model.sv",
      "tb/cwp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 33,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=registers",
      "+test=credit",
      "+test=bank_conflict",
      "+test=sweep",
      "+test=split",
      "+test=one_ring",
      "+test=marking",
      "+test=drop_order",
      "+test=picks"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cwp_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/cwp_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}