{
  "top": "kasama_gmt_l2",
  "files": [
    "build/l2/src/rtl/kasama_pkg.sv",
    "build/l2/src/rtl/clock_gate_l2.sv",
    "build/l2/src/rtl/part_regs_l2.sv",
    "build/l2/src/rtl/muon_input_l2.sv",
    "build/l2/src/rtl/extrapolator_l2.sv",
    "build/l2/src/rtl/origin_decode_l2.sv",
    "build/l2/src/rtl/need_decoder_l2.sv",
    "build/l2/src/rtl/ring_link_l2.sv",
    "build/l2/src/rtl/cancel_unit_l2.sv",
    "build/l2/src/rtl/iso_lane_l2.sv",
    "build/l2/src/rtl/local_sort_l2.sv",
    "build/l2/src/rtl/iso_partition_l2.sv",
    "build/l2/src/rtl/sync_2ff_l2.sv",
    "build/l2/src/rtl/reset_sync_l2.sv",
    "build/l2/src/rtl/reset_stage_l2.sv",
    "build/l2/src/rtl/sram_bank_l2.sv",
    "build/l2/src/rtl/map_writer_l2.sv",
    "build/l2/src/rtl/read_scheduler_l2.sv",
    "build/l2/src/rtl/merge_rank_l2.sv",
    "build/l2/src/rtl/merge_place_l2.sv",
    "build/l2/src/rtl/merge_sort_l2.sv",
    "build/l2/src/rtl/ahb_bridge_l2.sv",
    "build/l2/src/rtl/top_regs_l2.sv",
    "build/l2/src/rtl/port_gate_l2.sv",
    "build/l2/src/rtl/kasama_gmt_l2.sv"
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
      "build/l2/src/tb/kasama_tb_pkg.sv",
      "build/l2/src/tb/kasama_tb_reference.sv",
      "build/l2/src/tb/kasama_ahb_master.sv",
      "build/l2/src/tb/kasama_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_l2"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spacing,disable_latest,short_bursts",
      "+test=outage,overwrite,late_burst",
      "+test=edges,cancel,silent_port",
      "+test=random,random_skew,early_burst",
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
    "iso_partition_l2"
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
