{
  "top": "rxeq_channel",
  "files": [
    "rtl/rxeq_channel.v",
    "rtl/rxeq_ch_*.v",
    "rtl/rxeq_clock_gate.v",
    "rtl/rxeq_reset_sync.v",
    "rtl/rxeq_sync.v",
    "rtl/rxeq_regfile.v",
    "sim/fakeregfile_64x64.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rxeq_channel_tb",
    "files": [
      "tb/rxeq_channel_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=stream",
      "+test=gaps",
      "+test=swap",
      "+test=chain",
      "+test=average",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": [
    "model/channel.py",
    "model/lms.py",
    "model/decoder.py"
  ],
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rxeq_channel.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
