{
  "top": "dvu",
  "files": [
    "rtl/dvu_clock_gate.sv",
    "rtl/dvu_sync.sv",
    "rtl/dvu_reset_sync.sv",
    "rtl/dvu_sram_256x64.sv",
    "rtl/dvu_bank_crossing.sv",
    "rtl/dvu_ring_node.sv",
    "rtl/dvu_sorted_window.sv",
    "rtl/dvu_cfar_merge.sv",
    "rtl/dvu_cfar_threshold.sv",
    "rtl/dvu_cfar_engine.sv",
    "rtl/dvu_lane_settings.sv",
    "rtl/dvu_magnitude.sv",
    "rtl/dvu_accumulator.sv",
    "rtl/dvu_cfar_reader.sv",
    "rtl/dvu_packer.sv",
    "rtl/dvu_lane_status.sv",
    "rtl/dvu_lane.sv",
    "rtl/dvu_reset_tree.sv",
    "rtl/dvu_skid_buffer.sv",
    "rtl/dvu_sequencer.sv",
    "rtl/dvu_spine.sv",
    "rtl/dvu_top_receive_buffer.sv",
    "rtl/dvu_merge.sv",
    "rtl/dvu_output_fifo.sv",
    "rtl/dvu_ring_stop.sv",
    "rtl/dvu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dvu_tb",
    "files": [
      "tb/dvu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=records",
      "+test=bubbles",
      "+test=limits",
      "+test=commit",
      "+test=resets",
      "+test=backpressure",
      "+test=framing",
      "+test=ring",
      "+test=edges",
      "+test=reload",
      "+test=crossing"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dvu_model.py",
  "macros": [
    "fakeram_256x64",
    "dvu_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dvu/func.sdc"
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
