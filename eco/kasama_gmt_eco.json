{
  "top": "kasama_gmt",
  "files": [
    "build/eco/src/rtl/kasama_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/part_regs.sv",
    "build/eco/src/rtl/muon_input.sv",
    "build/eco/src/rtl/extrapolator.sv",
    "build/eco/src/rtl/origin_decode.sv",
    "build/eco/src/rtl/need_decoder.sv",
    "build/eco/src/rtl/ring_link.sv",
    "build/eco/src/rtl/cancel_unit.sv",
    "build/eco/src/rtl/iso_lane.sv",
    "build/eco/src/rtl/local_sort.sv",
    "build/eco/src/rtl/iso_partition.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/reset_stage.sv",
    "build/eco/src/rtl/sram_bank.sv",
    "build/eco/src/rtl/map_writer.sv",
    "build/eco/src/rtl/read_scheduler.sv",
    "build/eco/src/rtl/merge_rank.sv",
    "build/eco/src/rtl/merge_place.sv",
    "build/eco/src/rtl/merge_sort.sv",
    "build/eco/src/rtl/ahb_bridge.sv",
    "build/eco/src/rtl/top_regs.sv",
    "build/eco/src/rtl/port_gate.sv",
    "build/eco/src/rtl/kasama_gmt.sv"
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
      "build/eco/src/tb/kasama_tb_pkg.sv",
      "build/eco/src/tb/kasama_tb_reference.sv",
      "build/eco/src/tb/kasama_ahb_master.sv",
      "build/eco/src/tb/kasama_tb.sv"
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
    "config": "flow/eco.mk",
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
