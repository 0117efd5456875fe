{
  "top": "mikulov_ssc",
  "files": [
    "build/eco/source/rtl/reset_sync.sv",
    "build/eco/source/rtl/clock_gate.sv",
    "build/eco/source/rtl/sram_2p_256x32.sv",
    "build/eco/source/rtl/sine_rom.sv",
    "build/eco/source/rtl/sincos_table.sv",
    "build/eco/source/rtl/complex_mixer.sv",
    "build/eco/source/rtl/sample_input.sv",
    "build/eco/source/rtl/context_file.sv",
    "build/eco/source/rtl/tracking_pipeline.sv",
    "build/eco/source/rtl/loop_engine.sv",
    "build/eco/source/rtl/snr_estimator.sv",
    "build/eco/source/rtl/mbist_collar.sv",
    "build/eco/source/rtl/mbist_controller.sv",
    "build/eco/source/rtl/fifo_bank.sv",
    "build/eco/source/rtl/alignment.sv",
    "build/eco/source/rtl/combiner.sv",
    "build/eco/source/rtl/output_buffer.sv",
    "build/eco/source/rtl/axi_slave.sv",
    "build/eco/source/rtl/revision_cell.sv",
    "build/eco/source/rtl/register_file.sv",
    "build/eco/source/rtl/mikulov_ssc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "reg_clk",
      "period_ns": 14.284,
      "target_ns": 14.284
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mikulov_ssc_tb",
    "files": [
      "build/eco/source/tb/mikulov_ssc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stall",
      "+test=bist",
      "+test=core_reset +sram_fault=01f,b,wsa1,3a,25:3e0,a,sa0,5c,12",
      "+test=reg_reset",
      "+test=tags",
      "+test=lag",
      "+test=timeout",
      "+test=regs",
      "+test=grid",
      "+test=short",
      "+test=bist_full +sram_fault=01f,a,sa1,c5,7:3e0,b,wsa0,e2,18"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/mikulov_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ksym_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
