{
  "top": "epc_tile",
  "files": [
    "rtl/epc_clock_gate.sv",
    "rtl/epc_tile_recip.sv",
    "rtl/epc_tile_config.sv",
    "rtl/epc_tile_window.sv",
    "rtl/epc_tile_lane.sv",
    "rtl/epc_tile_planes.sv",
    "rtl/epc_tile_outbuf.sv",
    "rtl/epc_tile_control.sv",
    "rtl/epc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "epc_tile_tb",
    "files": ["tb/epc_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=stream",
      "+test=wbstall",
      "+test=config",
      "+test=gaps",
      "+test=reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/epc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/epc_tile.mk", "sdc": ["constraints/epc_tile.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
