{
  "top": "ostrich_rwe",
  "files": [
    "rtl/rwe_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/cfg_port.sv",
    "rtl/config_registers.sv",
    "rtl/landmark_solver.sv",
    "rtl/fetch_unit.sv",
    "rtl/window_buffer.sv",
    "rtl/coordinate_walker.sv",
    "rtl/bank_address.sv",
    "rtl/tap_crossbar.sv",
    "rtl/gather_lane.sv",
    "rtl/output_queue.sv",
    "rtl/ostrich_rwe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.714, "target_ns": 0.714},
    {"port": "clk_cfg", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ostrich_rwe_tb",
    "files": [
      "models/fakeregfile_128x64.v",
      "tb/rwe_tb_pkg.sv",
      "tb/rwe_landmark_source.sv",
      "tb/rwe_memory_model.sv",
      "tb/rwe_tensor_sink.sv",
      "tb/rwe_register_host.sv",
      "tb/ostrich_rwe_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=read_in_core_reset",
      "+test=config_change",
      "+test=flagged",
      "+test=protocol",
      "+test=wrap2048",
      "+test=registers",
      "+test=rotations"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rwe_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
