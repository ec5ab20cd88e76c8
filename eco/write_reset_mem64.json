{
  "top": "indore_vfe",
  "files": [
    "build/mem64_mend/src/rtl/vfe_clock_gate.sv",
    "build/mem64_mend/src/rtl/vfe_sync.sv",
    "build/mem64_mend/src/rtl/vfe_reset_sync.sv",
    "build/mem64_mend/src/rtl/vfe_voxel_ram.sv",
    "build/mem64_mend/src/rtl/vfe_sum_bank.sv",
    "build/mem64_mend/src/rtl/vfe_sum_memory.sv",
    "build/mem64_mend/src/rtl/vfe_ingress.sv",
    "build/mem64_mend/src/rtl/vfe_requantize.sv",
    "build/mem64_mend/src/rtl/vfe_matrix_column.sv",
    "build/mem64_mend/src/rtl/vfe_matrix.sv",
    "build/mem64_mend/src/rtl/vfe_exponent.sv",
    "build/mem64_mend/src/rtl/vfe_scatter_max.sv",
    "build/mem64_mend/src/rtl/vfe_voxel_table.sv",
    "build/mem64_mend/src/rtl/vfe_accumulate.sv",
    "build/mem64_mend/src/rtl/vfe_reciprocal.sv",
    "build/mem64_mend/src/rtl/vfe_normalizer.sv",
    "build/mem64_mend/src/rtl/vfe_handshake.sv",
    "build/mem64_mend/src/rtl/vfe_register_file.sv",
    "build/mem64_mend/src/rtl/vfe_shadow.sv",
    "build/mem64_mend/src/rtl/vfe_sequencer.sv",
    "build/mem64_mend/src/rtl/indore_vfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.938,
      "target_ns": 0.938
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
      "build/mem64_mend/src/tb/indore_vfe_probe_pkg.sv",
      "build/mem64_mend/src/tb/indore_vfe_tb.sv"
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
  "model": "build/mem64_mend/src/model/vfe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/indore_vfe_mem64_func.sdc"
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
