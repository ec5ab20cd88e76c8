{
  "top": "indore_vfe",
  "files": [
    "build/tall_mend/src/rtl/vfe_clock_gate.sv",
    "build/tall_mend/src/rtl/vfe_sync.sv",
    "build/tall_mend/src/rtl/vfe_reset_sync.sv",
    "build/tall_mend/src/rtl/vfe_voxel_ram.sv",
    "build/tall_mend/src/rtl/vfe_sum_bank.sv",
    "build/tall_mend/src/rtl/vfe_sum_memory.sv",
    "build/tall_mend/src/rtl/vfe_ingress.sv",
    "build/tall_mend/src/rtl/vfe_requantize.sv",
    "build/tall_mend/src/rtl/vfe_matrix_column.sv",
    "build/tall_mend/src/rtl/vfe_matrix.sv",
    "build/tall_mend/src/rtl/vfe_exponent.sv",
    "build/tall_mend/src/rtl/vfe_scatter_max.sv",
    "build/tall_mend/src/rtl/vfe_voxel_table.sv",
    "build/tall_mend/src/rtl/vfe_accumulate.sv",
    "build/tall_mend/src/rtl/vfe_reciprocal.sv",
    "build/tall_mend/src/rtl/vfe_normalizer.sv",
    "build/tall_mend/src/rtl/vfe_handshake.sv",
    "build/tall_mend/src/rtl/vfe_register_file.sv",
    "build/tall_mend/src/rtl/vfe_shadow.sv",
    "build/tall_mend/src/rtl/vfe_sequencer.sv",
    "build/tall_mend/src/rtl/indore_vfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "indore_vfe_tb",
    "files": [
      "build/tall_mend/src/tb/indore_vfe_probe_pkg.sv",
      "build/tall_mend/src/tb/indore_vfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2 +source_stall=60 +sink_stall=70",
      "+test=features",
      "+test=ahb",
      "+test=errors",
      "+test=resets",
      "+test=sweep_core",
      "+test=sweep_ahb",
      "+test=sweep_start",
      "+test=irq_race",
      "+test=release"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/tall_mend/src/model/vfe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/indore_vfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
