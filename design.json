{
  "top": "cobourg_ldpc",
  "files": [
    "rtl/cobourg_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_sync_copy.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/llr_input.sv",
    "rtl/desc_unit.sv",
    "rtl/combiner.sv",
    "rtl/bank_arbiter.sv",
    "rtl/load_unit.sv",
    "rtl/bg_rom.sv",
    "rtl/layer_sequencer.sv",
    "rtl/cyclic_shifter.sv",
    "rtl/lane.sv",
    "rtl/row_rotator.sv",
    "rtl/stop_unit.sv",
    "rtl/decoder_core.sv",
    "rtl/decode_control.sv",
    "rtl/output_unit.sv",
    "rtl/apb_regs.sv",
    "rtl/cobourg_ldpc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cobourg_ldpc_tb",
    "files": ["tb/cobourg_ldpc_port_monitor.sv", "tb/cobourg_ldpc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=combine_bg1",
      "+test=combine_bg2",
      "+test=backtoback",
      "+test=fail_then_pass",
      "+test=desc_errors",
      "+test=small_zc",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=apb",
      "+test=stalls"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cobourg_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bg2_z192_iteration_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
