{
  "top": "marina_trg",
  "files": [
    "rtl/trg_clock_gate.sv",
    "rtl/trg_sync.sv",
    "rtl/trg_reset_bypass.sv",
    "rtl/trg_reset_sync.sv",
    "rtl/trg_ring_node.sv",
    "rtl/trg_qualifier_unit.sv",
    "rtl/trg_term_plane.sv",
    "rtl/trg_group_regs.sv",
    "rtl/trg_group.sv",
    "rtl/trg_sram_512x32.sv",
    "rtl/trg_capture_station.sv",
    "rtl/trg_event_plane.sv",
    "rtl/trg_sequencer.sv",
    "rtl/trg_delay_line.sv",
    "rtl/trg_top_regs.sv",
    "rtl/marina_trg.sv"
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
    }
  ],
  "bench": {
    "top": "marina_trg_tb",
    "files": [
      "tb/trg_bench_if.sv",
      "model/trg_model.sv",
      "tb/trg_bench_pkg.sv",
      "tb/marina_trg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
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
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "trg_group"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/marina_trg.tcl",
    "sdc": [
      "constraints/marina_trg_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
