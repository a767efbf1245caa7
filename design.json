{
  "top": "grison_imd",
  "files": [
    "rtl/imd_pkg.sv",
    "rtl/imd_srch_pkg.sv",
    "rtl/imd_clock_gate.sv",
    "rtl/imd_reset_reg.sv",
    "rtl/imd_wake.sv",
    "rtl/imd_work_reg.sv",
    "rtl/imd_sram_128x64.sv",
    "rtl/imd_sram_256x128.sv",
    "rtl/imd_cfg_regs.sv",
    "rtl/imd_cu_in.sv",
    "rtl/imd_above_in.sv",
    "rtl/imd_rec_out.sv",
    "rtl/imd_ec_out.sv",
    "rtl/imd_pred_params.sv",
    "rtl/imd_srch_params.sv",
    "rtl/imd_srch_pred.sv",
    "rtl/imd_pred_row.sv",
    "rtl/imd_pred_lane.sv",
    "rtl/imd_ref_builder.sv",
    "rtl/imd_pred_array.sv",
    "rtl/imd_satd_search.sv",
    "rtl/imd_rdo_fwd4.sv",
    "rtl/imd_rdo_fwd16.sv",
    "rtl/imd_rdo_sec.sv",
    "rtl/imd_rdo_quant.sv",
    "rtl/imd_rdo_bits.sv",
    "rtl/imd_rdo_dequant.sv",
    "rtl/imd_rdo_inv4.sv",
    "rtl/imd_rdo_inv16.sv",
    "rtl/imd_rdo_store.sv",
    "rtl/imd_pred_rdo.sv",
    "rtl/imd_fwd_xq.sv",
    "rtl/imd_inv_rec.sv",
    "rtl/imd_decision.sv",
    "rtl/grison_imd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": true
    }
  ],
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "bench": {
    "top": "grison_imd_tb",
    "files": [
      "tb/imd_tb_harness.sv",
      "tb/grison_imd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=edges",
      "+test=qp",
      "+test=single",
      "+test=single4",
      "+test=axi",
      "+test=idle",
      "+test=line"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/imd_model.h",
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/grison_imd.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_cu",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
