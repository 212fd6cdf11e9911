{
  "top": "llc_slice",
  "files": [
    "rtl/llc_pkg.sv",
    "rtl/llc_clock_gate.sv",
    "rtl/llc_sram_tag.sv",
    "rtl/llc_sram_data.sv",
    "rtl/llc_sram_check.sv",
    "rtl/llc_ecc_enc.sv",
    "rtl/llc_ecc_dec.sv",
    "rtl/llc_plru.sv",
    "rtl/llc_tag_pipe.sv",
    "rtl/llc_data_array.sv",
    "rtl/llc_fill_buf.sv",
    "rtl/llc_wb_buf.sv",
    "rtl/llc_bank.sv",
    "rtl/llc_sync.sv",
    "rtl/llc_rst_sync.sv",
    "rtl/llc_xbus.sv",
    "rtl/llc_csr.sv",
    "rtl/llc_mem_if.sv",
    "rtl/llc_return.sv",
    "rtl/llc_issue.sv",
    "rtl/llc_miss_sb.sv",
    "rtl/llc_car_ctrl.sv",
    "rtl/llc_snoop.sv",
    "rtl/llc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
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
    "top": "llc_tb",
    "files": [
      "model/sram/fakeram7_64x256.sv",
      "model/sram/fakeram_256x128.sv",
      "model/sram/fakeram7_256x32.sv",
      "model/llc_ref.sv",
      "tb/llc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_line +next=snoop_hit",
      "+test=evict",
      "+test=snoop_race +next=snoop_hold",
      "+test=car",
      "+test=teardown",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=errors",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/llc_ref.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_256x32",
    "llc_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/llc_slice/config.mk",
    "sdc": [
      "constraints/llc_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
