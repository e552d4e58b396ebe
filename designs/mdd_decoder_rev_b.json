{
  "top": "mdd_decoder",
  "files": [
    "build/rev_b/rtl/mdd_pkg.sv",
    "build/rev_b/rtl/mdd_age_order.sv",
    "build/rev_b/rtl/mdd_bank_arbiter.sv",
    "build/rev_b/rtl/mdd_clock_gate.sv",
    "build/rev_b/rtl/mdd_decoder.sv",
    "build/rev_b/rtl/mdd_decoder_regs.sv",
    "build/rev_b/rtl/mdd_engine.sv",
    "build/rev_b/rtl/mdd_engine_bytes.sv",
    "build/rev_b/rtl/mdd_engine_exec.sv",
    "build/rev_b/rtl/mdd_engine_parse.sv",
    "build/rev_b/rtl/mdd_ingress.sv",
    "build/rev_b/rtl/mdd_ingress_read.sv",
    "build/rev_b/rtl/mdd_ingress_write.sv",
    "build/rev_b/rtl/mdd_order.sv",
    "build/rev_b/rtl/mdd_order_output.sv",
    "build/rev_b/rtl/mdd_order_pending.sv",
    "build/rev_b/rtl/mdd_order_readlog.sv",
    "build/rev_b/rtl/mdd_prefix.sv",
    "build/rev_b/rtl/mdd_prefix_bytes.sv",
    "build/rev_b/rtl/mdd_prefix_header.sv",
    "build/rev_b/rtl/mdd_reset_sync.sv",
    "build/rev_b/rtl/mdd_ring_node.sv",
    "build/rev_b/rtl/mdd_sram_bank.sv",
    "build/rev_b/rtl/mdd_sram_descriptor.sv",
    "build/rev_b/rtl/mdd_sram_ingress.sv",
    "build/rev_b/rtl/mdd_sync.sv",
    "build/rev_b/rtl/mdd_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.853333,
      "target_ns": 0.853333
    },
    {
      "port": "clk_mac",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mac_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mdd_tb",
    "files": [
      "build/rev_b/rtl/mdd_cluster.sv",
      "build/rev_b/rtl/mdd_cluster_regs.sv",
      "build/rev_b/rtl/mdd_merge.sv",
      "build/rev_b/rtl/mdd_record_fifo.sv",
      "build/rev_b/rtl/mdd_stamp_queue.sv",
      "build/rev_b/tb/mdd_ref_pkg.sv",
      "build/rev_b/tb/mdd_monitor_pkg.sv",
      "build/rev_b/tb/mdd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=backlog",
      "+test=links",
      "+test=reset_core",
      "+test=reset_mac",
      "+test=reset_ring",
      "+test=ring_sweep",
      "+test=errors",
      "+test=drain",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "instance": "dut.u_feed0",
    "timescale": "1ns/1ps",
    "defines": ["MDD_REV_B"]
  },
  "spec": "doc/specification.rst",
  "model": "build/rev_b/tb/mdd_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mdd_decoder/config.mk",
    "sdc": [
      "constraints/mdd_decoder.func.sdc"
    ]
  },
  "goal": {
    "figure": "engine_cycles_per_message",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
