{
  "top": "bluefish_rsd",
  "files": [
    "build/bluefish_rsd_c/src/rtl/rsd_gf_pkg.sv",
    "build/bluefish_rsd_c/src/rtl/rsd_gf_inverse.sv",
    "build/bluefish_rsd_c/src/rtl/rsd_clock_gate.sv",
    "build/bluefish_rsd_c/src/rtl/rsd_reset_sync.sv",
    "build/bluefish_rsd_c/src/rtl/rsd_sram_256x16.sv",
    "build/bluefish_rsd_c/src/rtl/rsd_sram_256x32.sv",
    "build/bluefish_rsd_c/src/rtl/rsd_sram_256x64.sv",
    "build/bluefish_rsd_c/src/rtl/rsd_input.sv",
    "build/bluefish_rsd_c/src/rtl/rsd_syndrome.sv",
    "build/bluefish_rsd_c/src/rtl/rsd_sorter.sv",
    "build/bluefish_rsd_c/src/rtl/rsd_erasure.sv",
    "build/bluefish_rsd_c/src/rtl/rsd_me_cell.sv",
    "build/bluefish_rsd_c/src/rtl/rsd_me_ring.sv",
    "build/bluefish_rsd_c/src/rtl/rsd_chien_forney.sv",
    "build/bluefish_rsd_c/src/rtl/rsd_frame_store.sv",
    "build/bluefish_rsd_c/src/rtl/rsd_output.sv",
    "build/bluefish_rsd_c/src/rtl/rsd_sequencer.sv",
    "build/bluefish_rsd_c/src/rtl/bluefish_rsd.sv"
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
      "build/bluefish_rsd_c/src/tests/cases",
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=../../build/bluefish_rsd_c/src/tests/cases/clean",
      "+test=../../build/bluefish_rsd_c/src/tests/cases/random",
      "+test=../../build/bluefish_rsd_c/src/tests/cases/gmd",
      "+test=../../build/bluefish_rsd_c/src/tests/cases/erased",
      "+test=../../build/bluefish_rsd_c/src/tests/cases/uncorrectable",
      "+test=../../build/bluefish_rsd_c/src/tests/cases/config",
      "+test=../../build/bluefish_rsd_c/src/tests/cases/packets",
      "+test=../../build/bluefish_rsd_c/src/tests/cases/gaps",
      "+test=../../build/bluefish_rsd_c/src/tests/cases/reset",
      "+test=workload",
      "+test=../../build/bluefish_rsd_c/src/tests/cases/short_count",
      "+test=../../build/bluefish_rsd_c/src/tests/cases/trial_flag +scan_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/bluefish_rsd_c/src/model/rsd_model.py",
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
