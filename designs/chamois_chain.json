{
  "top": "chamois_chain",
  "files": [
    "rtl/chamois_pkg.sv",
    "rtl/chamois_bist.sv",
    "rtl/chamois_boundary.sv",
    "rtl/chamois_chain.sv",
    "rtl/chamois_chain_registers.sv",
    "rtl/chamois_diagonal.sv",
    "rtl/chamois_factor_clear.sv",
    "rtl/chamois_factor_ram.sv",
    "rtl/chamois_history.sv",
    "rtl/chamois_history_ram.sv",
    "rtl/chamois_mac.sv",
    "rtl/chamois_mbist.sv",
    "rtl/chamois_pass_slot.sv",
    "rtl/chamois_regressor.sv",
    "rtl/chamois_rotation.sv",
    "rtl/chamois_rotation_core.sv",
    "rtl/chamois_row_store.sv",
    "rtl/chamois_sequencer.sv",
    "rtl/chamois_slot_control.sv",
    "rtl/chamois_weight_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0172,
      "target_ns": 1.0172
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "chamois_tb",
    "files": [
      "rtl/chamois_pkg.sv",
      "rtl/chamois.sv",
      "rtl/chamois_broadcast.sv",
      "rtl/chamois_capture_clock.sv",
      "rtl/chamois_clock_gate.sv",
      "rtl/chamois_clock_mux.sv",
      "rtl/chamois_meter.sv",
      "rtl/chamois_receive.sv",
      "rtl/chamois_register_bus.sv",
      "rtl/chamois_register_port.sv",
      "rtl/chamois_scheduler.sv",
      "rtl/chamois_sync.sv",
      "rtl/chamois_test_control.sv",
      "tb/chamois_macro_fault.sv",
      "tb/chamois_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_chain0",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+2328",
      "+test=bist",
      "+test=idle",
      "+test=delays",
      "+test=config",
      "+test=clear_samples",
      "+test=overrun",
      "+test=frame_end",
      "+test=scan",
      "+test=shift"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/chamois_chain_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/chamois_chain/config.mk",
    "sdc": [
      "flow/constraints/chamois_chain_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
