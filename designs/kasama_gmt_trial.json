{
  "top": "kasama_gmt",
  "files": [
    "build/trial/src/rtl/kasama_pkg.sv",
    "build/trial/src/rtl/clock_gate.sv",
    "build/trial/src/rtl/part_regs.sv",
    "build/trial/src/rtl/muon_input.sv",
    "build/trial/src/rtl/extrapolator.sv",
    "build/trial/src/rtl/origin_decode.sv",
    "build/trial/src/rtl/need_decoder.sv",
    "build/trial/src/rtl/ring_link.sv",
    "build/trial/src/rtl/cancel_unit.sv",
    "build/trial/src/rtl/iso_lane.sv",
    "build/trial/src/rtl/local_sort.sv",
    "build/trial/src/rtl/iso_partition.sv",
    "build/trial/src/rtl/sync_2ff.sv",
    "build/trial/src/rtl/reset_sync.sv",
    "build/trial/src/rtl/reset_stage.sv",
    "build/trial/src/rtl/sram_bank.sv",
    "build/trial/src/rtl/map_writer.sv",
    "build/trial/src/rtl/read_scheduler.sv",
    "build/trial/src/rtl/merge_rank.sv",
    "build/trial/src/rtl/merge_place.sv",
    "build/trial/src/rtl/merge_sort.sv",
    "build/trial/src/rtl/ahb_bridge.sv",
    "build/trial/src/rtl/top_regs.sv",
    "build/trial/src/rtl/port_gate.sv",
    "build/trial/src/rtl/kasama_gmt.sv"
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
      "build/trial/src/tb/kasama_tb_pkg.sv",
      "build/trial/src/tb/kasama_tb_reference.sv",
      "build/trial/src/tb/kasama_ahb_master.sv",
      "build/trial/src/tb/kasama_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spacing",
      "+test=outage,overwrite",
      "+test=edges,cancel",
      "+test=random",
      "+test=core_reset",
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
