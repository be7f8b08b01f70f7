{
  "top": "fmc_slice",
  "files": [
    "rtl/fmc_clock_gate.sv",
    "rtl/fmc_mix_group.sv",
    "rtl/fmc_row_delay.sv",
    "rtl/fmc_rate_loop.sv",
    "rtl/fmc_quantizer.sv",
    "rtl/fmc_corner_turn.sv",
    "rtl/fmc_tile_buffer.sv",
    "rtl/fmc_packer.sv",
    "rtl/fmc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "atsugi_fmc_tb",
    "files": [
      "rtl/fmc_sync.sv",
      "rtl/fmc_reset_sync.sv",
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
      "rtl/fmc_reg_core.sv",
      "rtl/atsugi_fmc.sv",
      "tb/atsugi_fmc_model.sv",
      "tb/atsugi_fmc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=layer_end",
      "+test=commit_traffic +reg_period_ns=10.006",
      "+test=reg_resets +reg_period_ns=10.004",
      "+test=core_reset_traffic +reg_period_ns=9.992",
      "+test=framing",
      "+test=backpressure +seed=3",
      "+test=index_release",
      "+test=min_resets +seed=4",
      "+test=random +seed=1",
      "+test=random +seed=2 +reg_period_ns=9.996"
    ],
    "instance": "dut.u_slice_0"
  },
  "spec": "doc/interface.rst",
  "model": "model/fmc_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fmc_slice_1200.mk",
    "sdc": [
      "constraints/fmc_slice_1200_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
