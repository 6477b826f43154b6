{
  "top": "bce_lane",
  "files": [
    "rtl/bce_pkg.sv",
    "rtl/bce_clock_gate.sv",
    "rtl/bce_lane.sv",
    "rtl/bce_lane_banks.sv",
    "rtl/bce_lane_control.sv",
    "rtl/bce_lane_datapath.sv",
    "rtl/bce_lane_dp_call.sv",
    "rtl/bce_lane_dp_reciprocal.sv",
    "rtl/bce_lane_dp_unit.sv",
    "rtl/bce_lane_drain.sv",
    "rtl/bce_lane_fetch.sv",
    "rtl/bce_march.sv",
    "rtl/bce_multiplier.sv",
    "rtl/bce_reciprocal_seed.sv",
    "rtl/bce_sram_256x128.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bce_engine_tb",
    "files": [
      "rtl/bce_ahb_regs.sv",
      "rtl/bce_axi_read.sv",
      "rtl/bce_axi_write.sv",
      "rtl/bce_collector.sv",
      "rtl/bce_cycle_table.sv",
      "rtl/bce_dealer.sv",
      "rtl/bce_engine.sv",
      "rtl/bce_gain_filter.sv",
      "rtl/bce_gain_update.sv",
      "rtl/bce_handshake.sv",
      "rtl/bce_mbist_top.sv",
      "rtl/bce_reg_crossing.sv",
      "rtl/bce_reset_sync.sv",
      "rtl/bce_run_control.sv",
      "rtl/bce_sram_128x64.sv",
      "rtl/bce_staging.sv",
      "rtl/bce_sync2.sv",
      "rtl/bce_tap.sv",
      "tb/bce_axi_memory.sv",
      "tb/bce_ahb_master.sv",
      "tb/bce_tap_driver.sv",
      "tb/bce_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=resets",
      "+test=axi_errors",
      "+test=abort",
      "+test=gains +seed=1",
      "+test=gains +seed=2",
      "+test=mode_changes",
      "+test=tap_bist",
      "+test=tap_bist +stuck=u_lane2.u_banks.u_sram3.u_macro:0:0:0,u_lane0.u_banks.u_sram0.u_macro:255:127:1,u_lane1.u_banks.u_sram1.u_macro:1:64:0,u_lane3.u_banks.u_sram2.u_macro:128:31:1 +expect_macro=11 +expect_address=0 +expect_macro2=0 +expect_address2=255 +expect_macro3=5 +expect_address3=1 +expect_macro4=14 +expect_address4=128"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bce_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/lane_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
