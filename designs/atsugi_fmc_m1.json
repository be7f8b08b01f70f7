{
  "top": "atsugi_fmc",
  "files": [
    "rtl/fmc_clock_gate.sv",
    "rtl/fmc_sync.sv",
    "rtl/fmc_reset_sync.sv",
    "rtl/fmc_mix_group.sv",
    "rtl/fmc_row_delay.sv",
    "rtl/fmc_rate_loop.sv",
    "rtl/fmc_quantizer.sv",
    "rtl/fmc_corner_turn.sv",
    "rtl/fmc_tile_buffer.sv",
    "rtl/fmc_packer.sv",
    "rtl/fmc_slice.sv",
    "rtl/fmc_input.sv",
    "rtl/fmc_broadcast.sv",
    "rtl/fmc_drain.sv",
    "rtl/fmc_fifo_ram.sv",
    "rtl/fmc_drain_fifo.sv",
    "rtl/fmc_merge.sv",
    "rtl/fmc_address.sv",
    "rtl/fmc_axi_master.sv",
    "rtl/fmc_index_ram.sv",
    "rtl/fmc_index.sv",
    "rtl/fmc_sideband.sv",
    "rtl/fmc_reg_port.sv",
    "build/eco/m1/rtl/fmc_reg_core.sv",
    "rtl/atsugi_fmc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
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
    "top": "atsugi_fmc_tb",
    "files": [
      "build/eco/m1/tb/atsugi_fmc_model.sv",
      "build/eco/m1/tb/atsugi_fmc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=layer_end",
      "+test=commit_traffic +reg_period_ns=10.008",
      "+test=reg_resets +reg_period_ns=10.004",
      "+test=core_reset_traffic +reg_period_ns=9.992",
      "+test=framing",
      "+test=backpressure +seed=3",
      "+test=index_release",
      "+test=min_resets +seed=4",
      "+test=random +seed=1",
      "+test=random +seed=2 +reg_period_ns=9.996"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/m1/model/fmc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "fmc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/atsugi_fmc.mk",
    "sdc": [
      "constraints/atsugi_fmc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_act_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
