{
  "top": "chambal_rsb",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sram_2p_64x64.v",
    "rtl/sram_2p_32x46.v",
    "rtl/find_first_set.v",
    "rtl/request_parity.v",
    "rtl/outstanding_table.v",
    "rtl/completion_engine.v",
    "rtl/injection_queue.v",
    "rtl/snoop_queue.v",
    "rtl/answer_timeout.v",
    "rtl/drain_control.v",
    "rtl/ring_stop.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/reset_control.v",
    "rtl/request_steering.v",
    "rtl/context_table.v",
    "rtl/completion_merge.v",
    "rtl/ahb_slave.v",
    "rtl/register_handshake_fabric.v",
    "rtl/register_handshake_ring.v",
    "rtl/ring_counters.v",
    "rtl/answer_registers.v",
    "rtl/register_file.v",
    "rtl/chambal_rsb.v"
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
      "model/ref/check_log.sv",
      "model/ref/rsb_format.sv",
      "model/ref/local_request.sv",
      "model/ref/outstanding_entry.sv",
      "model/ref/ring_slot.sv",
      "model/ref/ring_stop_ref.sv",
      "model/ref/chambal_rsb_ref.sv",
      "tb/ring_link.sv",
      "tb/snoop_agent.sv",
      "tb/local_agent.sv",
      "tb/ahb_master.sv",
      "tb/chambal_rsb_tb.sv"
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
      "+test=enable_sequence",
      "+test=registers",
      "+test=ring_reset_sequence +watchdog_cycles=400000",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=random +seed=1",
      "+test=timeout_sequence"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/ref/chambal_rsb_ref.sv",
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
