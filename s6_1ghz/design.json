{
  "top": "orc_cache",
  "files": [
    "build/orc_cache_s6_1ghz/src/rtl/orc_sync.sv",
    "build/orc_cache_s6_1ghz/src/rtl/orc_clock_gate.sv",
    "build/orc_cache_s6_1ghz/src/rtl/orc_tag_ram.sv",
    "build/orc_cache_s6_1ghz/src/rtl/orc_line_ram.sv",
    "build/orc_cache_s6_1ghz/src/rtl/orc_count_ram.sv",
    "build/orc_cache_s6_1ghz/src/rtl/orc_lookup.sv",
    "build/orc_cache_s6_1ghz/src/rtl/orc_address.sv",
    "build/orc_cache_s6_1ghz/src/rtl/orc_allocator.sv",
    "build/orc_cache_s6_1ghz/src/rtl/orc_line_manager.sv",
    "build/orc_cache_s6_1ghz/src/rtl/orc_apb_regs.sv",
    "build/orc_cache_s6_1ghz/src/rtl/orc_cache.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "orc_cache_tb",
    "files": [
      "build/orc_cache_s6_1ghz/src/tb/orc_cache_ref.sv",
      "build/orc_cache_s6_1ghz/src/tb/orc_cache_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset,apb_reset",
      "+test=full_set,victim_timing",
      "+test=forward,hold_timing",
      "+test=zero_length,overrun",
      "+test=registers,status_fault",
      "+test=errors,models",
      "+test=random +seed=1",
      "+test=random +seed=2 +resets",
      "+test=count_forward,count_bank",
      "+test=short_reset",
      "+test=release,refill_hold"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/orc_cache_s6_1ghz/src/tb/orc_cache_ref.sv",
  "macros": [
    "fakeram7_64x28",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/orc_cache_s6_1ghz/setup.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_header",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
