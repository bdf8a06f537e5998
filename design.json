{
  "top": "isu",
  "files": [
    "rtl/isu_pkg.sv",
    "rtl/isu_sync.sv",
    "rtl/isu_reset_sync.sv",
    "rtl/isu_clock_gate.sv",
    "rtl/isu_sram_data.sv",
    "rtl/isu_sram_tag.sv",
    "rtl/isu_ingress.sv",
    "rtl/isu_coalesce.sv",
    "rtl/isu_bank.sv",
    "rtl/isu_coherence_link.sv",
    "rtl/isu_coherence_fetch.sv",
    "rtl/isu_coherence_snoop.sv",
    "rtl/isu_coherence.sv",
    "rtl/isu_stash.sv",
    "rtl/isu_sensor_if.sv",
    "rtl/isu_regs.sv",
    "rtl/isu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_sensor",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "isu_tb",
    "files": [
      "tb/isu_sensor_pkg.sv",
      "tb/isu_tb_pkg.sv",
      "model/isu_ref_model.sv",
      "tb/isu_tb_mesh.sv",
      "tb/isu_tb_axi.sv",
      "tb/isu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=snoop",
      "+test=ordering",
      "+test=reset",
      "+test=registers",
      "+test=sensor",
      "+test=limits",
      "+test=replacement",
      "+test=model_cases",
      "+test=way_states",
      "+test=fill_vectors",
      "+test=service_order"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/isu_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "thermal_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
