{
  "top": "gurkha_vqd",
  "files": [
    "rtl/vqd_icg.sv",
    "rtl/vqd_sync.sv",
    "rtl/vqd_fifo_ram.sv",
    "rtl/vqd_codebook_ram.sv",
    "rtl/vqd_sign_ram.sv",
    "rtl/vqd_clkrst.sv",
    "rtl/vqd_intake.sv",
    "rtl/vqd_bank_queue.sv",
    "rtl/vqd_window.sv",
    "rtl/vqd_gather.sv",
    "rtl/vqd_decode.sv",
    "rtl/vqd_hadamard.sv",
    "rtl/vqd_signflip.sv",
    "rtl/vqd_bf16.sv",
    "rtl/vqd_outbuf.sv",
    "rtl/vqd_axil_slave.sv",
    "rtl/vqd_counters.sv",
    "rtl/vqd_ctrl.sv",
    "rtl/vqd_bist.sv",
    "rtl/gurkha_vqd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gurkha_vqd_tb",
    "files": [
      "models/vqd_fault_pkg.sv",
      "tb/vqd_axil_master.sv",
      "tb/vqd_stream_driver.sv",
      "tb/vqd_out_checker.sv",
      "tb/gurkha_vqd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=stream",
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=idle_full",
      "+test=backpressure",
      "+test=switch",
      "+test=control",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/vqd_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_wpc",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
