{
  "top": "bluefish_rsd",
  "files": [
    "rtl/rsd_gf_pkg.sv",
    "rtl/rsd_gf_inverse.sv",
    "rtl/rsd_clock_gate.sv",
    "rtl/rsd_reset_sync.sv",
    "rtl/rsd_sram_256x16.sv",
    "rtl/rsd_sram_256x32.sv",
    "rtl/rsd_sram_256x64.sv",
    "rtl/rsd_input.sv",
    "rtl/rsd_syndrome.sv",
    "rtl/rsd_sorter.sv",
    "rtl/rsd_erasure.sv",
    "rtl/rsd_me_cell.sv",
    "rtl/rsd_me_ring.sv",
    "rtl/rsd_chien_forney.sv",
    "rtl/rsd_frame_store.sv",
    "rtl/rsd_output.sv",
    "rtl/rsd_sequencer.sv",
    "rtl/bluefish_rsd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.94,
      "target_ns": 6.94
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bluefish_rsd_tb",
    "files": [
      "tb/bluefish_rsd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=clean",
      "+test=random",
      "+test=gmd",
      "+test=erased",
      "+test=uncorrectable",
      "+test=config",
      "+test=packets",
      "+test=gaps",
      "+test=reset",
      "+test=workload",
      "+test=reset +scan_mode",
      "+test=short_count"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rsd_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "TM Synchronization and Channel Coding, section 4"
    ]
  }
}
