{
  "top": "tpf_slice",
  "files": [
    "rtl/tpf_sync.v",
    "rtl/tpf_reset_sync.v",
    "rtl/tpf_async_flag.v",
    "rtl/tpf_clock_gate.v",
    "rtl/tpf_sram.v",
    "rtl/tpf_sram_collar.v",
    "rtl/tpf_bist_engine.v",
    "rtl/tpf_bist_slice.v",
    "rtl/tpf_page_hash.v",
    "rtl/tpf_drop_queue.v",
    "rtl/tpf_round_robin.v",
    "rtl/tpf_link_buffer.v",
    "rtl/tpf_page_table.v",
    "rtl/tpf_index.v",
    "rtl/tpf_record.v",
    "rtl/tpf_replay.v",
    "rtl/tpf_close.v",
    "rtl/tpf_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tpf_tb",
    "files": [
      "rtl/tpf_bist_top.v",
      "rtl/tpf_ahb_regs.v",
      "rtl/tpf_core_regs.v",
      "rtl/tpf_intake.v",
      "rtl/tpf_walker.v",
      "rtl/tpf_history.v",
      "rtl/tpf_issue.v",
      "rtl/tpf_top.v",
      "tb/tpf_model.sv",
      "tb/tpf_tb.sv"
    ],
    "inc": [],
    "defines": {
      "TPF_SLICE_ALONE": "1"
    },
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bist",
      "+test=bist_fault +fault0_path=u_history.u_ring_odd.u_sram.u_macro +fault0_addr=255 +fault0_bit=13 +fault0_value=0 +fault1_path=u_history.u_ring_odd.u_sram.u_macro +fault1_addr=1000 +fault1_bit=7 +fault1_value=1 +fault2_path=u_record.u_way1.u_sram.u_macro +fault2_addr=170 +fault2_bit=45 +fault2_value=1 +fault3_path=u_index.u_way0.u_sram.u_macro +fault3_addr=85 +fault3_bit=30 +fault3_value=1 +coupling0_path=u_index.u_way1.u_sram.u_macro +coupling0_aggressor_addr=200 +coupling0_aggressor_bit=5 +coupling0_victim_addr=60 +coupling0_victim_bit=20 +coupling0_value=1 +coupling1_path=u_record.u_way0.u_sram.u_macro +coupling1_aggressor_addr=190 +coupling1_aggressor_bit=58 +coupling1_victim_addr=33 +coupling1_victim_bit=9 +coupling1_value=1 +coupling2_path=u_history.u_ring_even.u_sram.u_macro +coupling2_aggressor_addr=1500 +coupling2_aggressor_bit=36 +coupling2_victim_addr=700 +coupling2_victim_bit=2 +coupling2_value=1",
      "+test=resets",
      "+test=ahb",
      "+test=feedback",
      "+test=contention",
      "+test=ring_wrap",
      "+test=loop",
      "+test=release",
      "+test=collisions"
    ],
    "instance": "dut.u_slice0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/tpf_model.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x64",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tpf_slice/config_1ghz.mk",
    "sdc": [
      "constraints/tpf_slice_1ghz_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_obs_accepted_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
