{
  "top": "ksb",
  "files": [
    "rtl/ksb_pkg.sv",
    "rtl/ksb.sv",
    "rtl/ksb_bank.sv",
    "rtl/ksb_bank_sched.sv",
    "rtl/ksb_clock_gate.sv",
    "rtl/ksb_events.sv",
    "rtl/ksb_free_slots.sv",
    "rtl/ksb_intake.sv",
    "rtl/ksb_kill.sv",
    "rtl/ksb_key_table.sv",
    "rtl/ksb_link_buffer.sv",
    "rtl/ksb_op_queue.sv",
    "rtl/ksb_regs.sv",
    "rtl/ksb_replay_queue.sv",
    "rtl/ksb_reset_sync.sv",
    "rtl/ksb_retire.sv",
    "rtl/ksb_slot_flags.sv",
    "rtl/ksb_slot_table.sv",
    "rtl/ksb_squash.sv",
    "rtl/ksb_sync.sv",
    "rtl/ksb_tile_table.sv",
    "rtl/sram_1r1w_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ksb_tb",
    "files": [
      "tb/ksb_ref_model.sv",
      "tb/ksb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=peak_workload",
      "+test=squash_rate",
      "+test=same_word",
      "+test=release_latency",
      "+test=parking",
      "+test=pixel_limit",
      "+test=capacity",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=registers",
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ksb_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ksb_func.sdc"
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
