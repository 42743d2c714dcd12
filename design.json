{
  "top": "rxeq_top",
  "files": [
    "rtl/*.v",
    "sim/*.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxeq_top_tb",
    "files": [
      "tb/rxeq_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=link",
      "+test=taps",
      "+test=lms",
      "+test=reset_smp",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=reset_sweep,reset_read",
      "+test=reset_taps",
      "+test=reset_packet,cfg_open",
      "+test=status_poll,read_cross"
    ]
  },
  "spec": "doc/spec.rst",
  "model": [
    "model/channel.py",
    "model/lms.py",
    "model/decoder.py"
  ],
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "rxeq_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rxeq_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
