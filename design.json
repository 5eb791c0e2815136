{
  "top": "periyar_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_64x64_2p.sv",
    "rtl/slice/combiner.sv",
    "rtl/slice/fp32_add.sv",
    "rtl/slice/memory_bist.sv",
    "rtl/slice/merge_leaf.sv",
    "rtl/slice/merge_node.sv",
    "rtl/slice/merge_tree.sv",
    "rtl/slice/periyar_slice.sv",
    "rtl/slice/rank_compare.sv",
    "rtl/slice/run_store.sv",
    "rtl/slice/slice_control.sv",
    "rtl/slice/slice_input.sv",
    "rtl/slice/topk_heap.sv",
    "rtl/top/axi_regs.sv",
    "rtl/top/job_control.sv",
    "rtl/top/job_events.sv",
    "rtl/top/nic_exchange.sv",
    "rtl/top/periyar_top.sv",
    "rtl/top/power_sequencer.sv",
    "rtl/top/return_merge.sv",
    "rtl/top/return_merge_node.sv",
    "rtl/top/slice_clamp.sv",
    "rtl/top/test_control.sv",
    "rtl/top/tile_crossbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "axi_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "periyar_tb",
    "files": [
      "tb/periyar_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=crossing",
      "+test=empty",
      "+test=partner",
      "+test=backpressure",
      "+test=reset",
      "+test=power",
      "+test=errors",
      "+test=abort",
      "+test=bist",
      "+test=memory_fault +sram_fault=u_slice_0*u_store.u_run_a:37:5:1,u_slice_1*u_heap.g_memory[7].u_right:63:63:0,u_slice_2*u_heap.g_memory[4].u_left:0:0:1,u_slice_3*u_store.u_run_b:200:17:0,g_ram[1]:255:127:1 +sram_fault_end_ns=5000"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/periyar.py",
  "macros": [
    "periyar_slice",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/periyar_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_exchange_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
