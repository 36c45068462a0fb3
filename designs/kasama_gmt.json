{
  "top": "kasama_gmt",
  "files": [
    "rtl/kasama_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/part_regs.sv",
    "rtl/muon_input.sv",
    "rtl/extrapolator.sv",
    "rtl/origin_decode.sv",
    "rtl/need_decoder.sv",
    "rtl/ring_link.sv",
    "rtl/cancel_unit.sv",
    "rtl/iso_lane.sv",
    "rtl/local_sort.sv",
    "rtl/iso_partition.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_stage.sv",
    "rtl/sram_bank.sv",
    "rtl/map_writer.sv",
    "rtl/read_scheduler.sv",
    "rtl/merge_rank.sv",
    "rtl/merge_place.sv",
    "rtl/merge_sort.sv",
    "rtl/ahb_bridge.sv",
    "rtl/top_regs.sv",
    "rtl/port_gate.sv",
    "rtl/kasama_gmt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.889,
      "target_ns": 8.889
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kasama_tb",
    "files": [
      "tb/kasama_tb_pkg.sv",
      "tb/kasama_tb_reference.sv",
      "tb/kasama_ahb_master.sv",
      "tb/kasama_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spacing,disable_latest",
      "+test=outage,overwrite,late_burst",
      "+test=edges,cancel,silent_port",
      "+test=random,random_skew",
      "+test=core_reset,port_enable,reset_between",
      "+test=hot",
      "+test=limits",
      "+test=ahb",
      "+test=resets",
      "+test=ports",
      "+test=switch"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/kasama_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "iso_partition"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/kasama_gmt.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_event",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
