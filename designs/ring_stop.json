{
  "top": "ring_stop",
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
    "rtl/ring_stop.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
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
    "top": "chambal_rsb_tb",
    "files": [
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
      "rtl/register_file.v",
      "rtl/chambal_rsb.v",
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
    "timescale": "1ns/1ps",
    "instance": "dut.u_ring_stop0"
  },
  "spec": "doc/spec.rst",
  "model": "model/ref/chambal_rsb_ref.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ring_stop/config.mk",
    "sdc": [
      "constraints/ring_stop.sdc"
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
