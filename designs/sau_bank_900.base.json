{
  "top": "sau_bank",
  "files": [
    "rtl/sau_pkg.sv",
    "rtl/sau_lzc.sv",
    "rtl/sau_fpadd.sv",
    "rtl/sau_hazard.sv",
    "rtl/sau_bank_front.sv",
    "rtl/sau_bank_store.sv",
    "rtl/sau_sram_128x64.sv",
    "rtl/sau_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "merrick_sau_tb",
    "files": [
      "rtl/sau_clock_gate.sv",
      "rtl/sau_reset_sync.sv",
      "rtl/sau_clock_reset.sv",
      "rtl/sau_lane_in.sv",
      "build/base_eco1/src/rtl/sau_xbar.sv",
      "build/base_eco1/src/rtl/sau_stream_port.sv",
      "build/base_eco1/src/rtl/sau_regs.sv",
      "build/base_eco1/src/rtl/merrick_sau.sv",
      "model/fakeregfile_128x64.v",
      "build/base_eco1/src/tb/merrick_sau_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=peak +seed=2",
      "+test=drain +seed=3",
      "+test=order +seed=4",
      "+test=hotword +seed=5",
      "+test=modes +seed=6",
      "+test=resets +seed=7",
      "+test=fp +seed=8",
      "+test=axi +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11",
      "+test=formats +seed=12"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0"
  },
  "spec": "doc/spec.rst",
  "model": "model/sau_ref.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sau_bank/config.mk",
    "sdc": [
      "constraints/sau_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A 64-bit Stream Processor Architecture for Scientific Applications"
    ]
  }
}