{
  "top": "berwick_pac",
  "files": [
    "rtl/pac_sync.sv",
    "rtl/pac_reset_sync.sv",
    "rtl/pac_clock_gate.sv",
    "rtl/pac_clock_mux.sv",
    "rtl/pac_occ.sv",
    "rtl/pac_sram_256x128.sv",
    "rtl/pac_sram_64x256.sv",
    "rtl/pac_rf_128x64.sv",
    "rtl/pac_rf_64x64.sv",
    "rtl/pac_intake.sv",
    "rtl/pac_bank.sv",
    "rtl/pac_miss_table.sv",
    "rtl/pac_link.sv",
    "rtl/pac_assembler.sv",
    "rtl/pac_export_pipe.sv",
    "rtl/pac_regs.sv",
    "rtl/berwick_pac.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "lclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tclk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "cclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lclk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "berwick_pac_tb",
    "files": [
      "tb/pac_tb_pkg.sv",
      "tb/pac_link_model.sv",
      "tb/pac_scoreboard.sv",
      "tb/berwick_pac_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=merge",
      "+test=sets",
      "+test=stress",
      "+test=apb",
      "+test=core_reset",
      "+test=link_reset",
      "+test=reset_sweep",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pac_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
