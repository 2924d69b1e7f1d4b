{
  "top": "leveret_epc",
  "files": [
    "rtl/epc_reset_sync.sv",
    "rtl/epc_sync.sv",
    "rtl/epc_clock_gate.sv",
    "rtl/epc_tile_recip.sv",
    "rtl/epc_tile_config.sv",
    "rtl/epc_tile_window.sv",
    "rtl/epc_tile_lane.sv",
    "rtl/epc_tile_planes.sv",
    "rtl/epc_tile_outbuf.sv",
    "rtl/epc_tile_control.sv",
    "rtl/epc_tile.sv",
    "rtl/epc_ring.sv",
    "rtl/epc_config.sv",
    "rtl/epc_instream.sv",
    "rtl/epc_bank.sv",
    "rtl/epc_sequencer_window.sv",
    "rtl/epc_sequencer_match.sv",
    "rtl/epc_sequencer_result.sv",
    "rtl/epc_sequencer.sv",
    "rtl/epc_readnet.sv",
    "rtl/epc_wbnet.sv",
    "rtl/epc_outstream.sv",
    "rtl/leveret_epc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "leveret_epc_tb",
    "files": [
      "tb/leveret_epc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=w8",
      "+test=w24",
      "+test=w16",
      "+test=h1h4",
      "+test=out80",
      "+test=backpressure",
      "+test=cfgmix+s2",
      "+test=ring+s3",
      "+test=clkreset+resetbusy+resetack",
      "+test=ringreset",
      "+test=edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/epc_model.py",
  "macros": [
    "fakeram_256x64",
    "epc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/leveret_epc.mk",
    "sdc": [
      "constraints/leveret_epc.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
