{
  "top": "megrim_dbf",
  "files": [
    "rtl/dbf_sync.sv",
    "rtl/dbf_reset_sync.sv",
    "rtl/dbf_clock_gate.sv",
    "rtl/dbf_sram_2p.sv",
    "rtl/dbf_sram_1p.sv",
    "rtl/dbf_fd_rom.sv",
    "rtl/dbf_deskew.sv",
    "rtl/dbf_analysis.sv",
    "rtl/dbf_frac_delay.sv",
    "rtl/dbf_weight.sv",
    "rtl/dbf_lane.sv",
    "rtl/dbf_sum.sv",
    "rtl/dbf_product.sv",
    "rtl/dbf_synthesis.sv",
    "rtl/dbf_cadence.sv",
    "rtl/dbf_sequencer.sv",
    "rtl/dbf_regs.sv",
    "rtl/dbf_apb.sv",
    "rtl/megrim_dbf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "megrim_dbf_tb",
    "files": [
      "tb/dbf_apb_master.sv",
      "tb/dbf_beam_checker.sv",
      "tb/megrim_dbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cadence",
      "+test=windows",
      "+test=seglen1",
      "+test=delays",
      "+test=strobe_phase",
      "+test=band_edge",
      "+test=saturation",
      "+test=apb",
      "+test=resets +case=windows",
      "+test=enable +case=off_cadence",
      "+test=unaligned +case=windows"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dbf_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/megrim_dbf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_beam_sample",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
