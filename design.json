{
  "top": "masbate_cfo",
  "files": [
    "rtl/cfo_capture.v",
    "rtl/cfo_clock_gate.v",
    "rtl/cfo_clock_mux.v",
    "rtl/cfo_clocks.v",
    "rtl/cfo_coarse.v",
    "rtl/cfo_cosine_table.v",
    "rtl/cfo_counter.v",
    "rtl/cfo_derotator.v",
    "rtl/cfo_grant_fifo.v",
    "rtl/cfo_loop_engine.v",
    "rtl/cfo_regs.v",
    "rtl/cfo_reset_sync.v",
    "rtl/cfo_revision.v",
    "rtl/cfo_ring.v",
    "rtl/cfo_selector.v",
    "rtl/cfo_sequencer.v",
    "rtl/cfo_sincos.v",
    "rtl/cfo_sram.v",
    "rtl/cfo_status.v",
    "rtl/cfo_sync.v",
    "rtl/masbate_cfo.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "mac_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "masbate_cfo_tb",
    "files": [
      "tb/masbate_cfo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=errors",
      "+test=grants",
      "+test=axil",
      "+test=results",
      "+test=dsp_reset",
      "+test=cfg_reset",
      "+test=mac_reset",
      "+test=resets",
      "+test=scan",
      "+test=mix"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfo_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
