{
  "top": "chambal_rsb",
  "files": [
    "build/timeout/src/rtl/clock_gate.v",
    "build/timeout/src/rtl/sram_2p_64x64.v",
    "build/timeout/src/rtl/sram_2p_32x46.v",
    "build/timeout/src/rtl/find_first_set.v",
    "build/timeout/src/rtl/request_parity.v",
    "build/timeout/src/rtl/outstanding_table.v",
    "build/timeout/src/rtl/completion_engine.v",
    "build/timeout/src/rtl/injection_queue.v",
    "build/timeout/src/rtl/snoop_queue.v",
    "build/timeout/src/rtl/drain_control.v",
    "build/timeout/src/rtl/ring_stop.v",
    "build/timeout/src/rtl/sync_2ff.v",
    "build/timeout/src/rtl/reset_sync.v",
    "build/timeout/src/rtl/reset_control.v",
    "build/timeout/src/rtl/request_steering.v",
    "build/timeout/src/rtl/context_table.v",
    "build/timeout/src/rtl/completion_merge.v",
    "build/timeout/src/rtl/ahb_slave.v",
    "build/timeout/src/rtl/register_handshake_fabric.v",
    "build/timeout/src/rtl/register_handshake_ring.v",
    "build/timeout/src/rtl/ring_counters.v",
    "build/timeout/src/rtl/register_file.v",
    "build/timeout/src/rtl/timeout_tick.v",
    "build/timeout/src/rtl/answer_timeout.v",
    "build/timeout/src/rtl/chambal_rsb.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ring_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "ring_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chambal_rsb_tb",
    "files": [
      "build/timeout/src/model/ref/check_log.sv",
      "build/timeout/src/model/ref/rsb_format.sv",
      "build/timeout/src/model/ref/local_request.sv",
      "build/timeout/src/model/ref/outstanding_entry.sv",
      "build/timeout/src/model/ref/ring_slot.sv",
      "build/timeout/src/model/ref/ring_stop_ref.sv",
      "build/timeout/src/model/ref/chambal_rsb_ref.sv",
      "build/timeout/src/tb/ring_link.sv",
      "build/timeout/src/tb/snoop_agent.sv",
      "build/timeout/src/tb/local_agent.sv",
      "build/timeout/src/tb/ahb_master.sv",
      "build/timeout/src/tb/chambal_rsb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=conflicts",
      "+test=partials",
      "+test=completions",
      "+test=enable",
      "+test=registers",
      "+test=ring_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=random +seed=1",
      "+test=timeout_all"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/timeout/src/model/ref/chambal_rsb_ref.sv",
  "macros": [
    "ring_stop",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/chambal_rsb/config.mk",
    "sdc": [
      "constraints/chambal_rsb.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
