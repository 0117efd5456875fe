{
  "top": "mikulov_ssc",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sine_rom.sv",
    "rtl/sincos_table.sv",
    "rtl/complex_mixer.sv",
    "rtl/sample_input.sv",
    "rtl/context_file.sv",
    "rtl/tracking_pipeline.sv",
    "rtl/loop_engine.sv",
    "rtl/snr_estimator.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_controller.sv",
    "rtl/fifo_bank.sv",
    "rtl/alignment.sv",
    "rtl/combiner.sv",
    "rtl/output_buffer.sv",
    "rtl/axi_slave.sv",
    "rtl/revision_cell.sv",
    "rtl/register_file.sv",
    "rtl/mikulov_ssc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "reg_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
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
      "tb/mikulov_ssc_tb.sv"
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
      "+test=bist_full +sram_fault=01f,a,sa1,c5,7:3e0,b,wsa0,e2,18",
      "+test=core_reset +sram_fault=01f,b,wsa1,3a,25:3e0,a,sa0,5c,12",
      "+test=reg_reset",
      "+test=tags",
      "+test=lag",
      "+test=timeout",
      "+test=regs +revision=00002300",
      "+test=grid",
      "+test=short"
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
