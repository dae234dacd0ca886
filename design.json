{
  "top": "chest",
  "files": [
    "rtl/chest_sync.sv",
    "rtl/chest_reset_sync.sv",
    "rtl/chest_clock_gate.sv",
    "rtl/chest_mbist_check.sv",
    "rtl/chest_bank_ram.sv",
    "rtl/chest_twiddle.sv",
    "rtl/chest_lane.sv",
    "rtl/chest_agu.sv",
    "rtl/chest_xbar.sv",
    "rtl/chest_capture.sv",
    "rtl/chest_tap_out.sv",
    "rtl/chest_recip.sv",
    "rtl/chest_bin_round.sv",
    "rtl/chest_avg_ram.sv",
    "rtl/chest_bin.sv",
    "rtl/chest_ref_ram.sv",
    "rtl/chest_ref_port.sv",
    "rtl/chest_regs.sv",
    "rtl/chest_axi_slave.sv",
    "rtl/chest_sequencer.sv",
    "rtl/chest_mbist.sv",
    "rtl/chest.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 17.02,
      "target_ns": 17.02
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chest_tb",
    "files": [
      "tb/chest_tap_check.sv",
      "tb/chest_axi_check.sv",
      "tb/chest_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +activity=full",
      "+test=multipath",
      "+test=backpressure",
      "+test=overrun",
      "+test=axi,start_irq",
      "+test=refmul,saturate",
      "+test=reset_core,reset_axi,reset_response",
      "+test=reset_both +sweep=ref_data +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_both +sweep=status +verilator+rand+reset+2 +verilator+seed+4",
      "+test=mbist",
      "+test=mbist_defect +sram_defect=u_buf1_bank2:44:0:1,u_ref_ram:347:6:0",
      "+test=mbist_defect +sram_defect=u_ref_ram:167:12:1"
    ],
    "defines": {
      "CHEST_LANES": "1"
    }
  },
  "spec": "doc/plan.rst",
  "model": "model/chest_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/chest_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "CHEST_LANES": "1"
  }
}
