{
  "top": "trg_group",
  "files": [
    "rtl/trg_clock_gate.sv",
    "rtl/trg_sync.sv",
    "rtl/trg_ring_node.sv",
    "rtl/trg_qualifier_unit.sv",
    "rtl/trg_term_plane.sv",
    "rtl/trg_group_regs.sv",
    "rtl/trg_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "marina_trg_tb",
    "files": [
      "rtl/trg_reset_bypass.sv",
      "rtl/trg_reset_sync.sv",
      "rtl/trg_sram_512x32.sv",
      "rtl/trg_capture_station.sv",
      "rtl/trg_event_plane.sv",
      "rtl/trg_sequencer.sv",
      "rtl/trg_delay_line.sv",
      "rtl/trg_top_regs.sv",
      "rtl/marina_trg.sv",
      "tb/trg_bench_if.sv",
      "model/trg_model.sv",
      "tb/trg_bench_pkg.sv",
      "tb/marina_trg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": [
      "UNGATED_SCAN_OUTPUTS"
    ],
    "instance": "dut.u_group0",
    "plusargs": [
      "+test=workload",
      "+test=ring,abort_read,abort_write",
      "+test=sequencer,rearm,control_edge",
      "+test=delay_align,status_order,delay_offset",
      "+test=reset_clk,reset_outputs",
      "+test=reset_ring,reset_last_access,read_repeat",
      "+test=reset_both,reset_transfer",
      "+test=capture,scan",
      "+test=qualifier",
      "+test=random +seed=7",
      "+test=slow_clock +clock_ns=20 +seed=3",
      "+test=read_spacing,busy_end +clock_ns=40 +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/trg_model.sv",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/trg_group.tcl",
    "sdc": [
      "constraints/trg_group_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
