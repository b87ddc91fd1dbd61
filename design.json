{
  "top": "ioc",
  "files": [
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/cpl_gen.v",
    "rtl/fab_rx.v",
    "rtl/fab_tx.v",
    "rtl/gated_register.v",
    "rtl/io_rx.v",
    "rtl/io_tx.v",
    "rtl/ioc.v",
    "rtl/merge.v",
    "rtl/ram_1p_64x256.v",
    "rtl/ram_1p_64x28.v",
    "rtl/ram_2clk_128x64.v",
    "rtl/regs.v",
    "rtl/req_dec.v",
    "rtl/reset_sync.v",
    "rtl/snoop.v",
    "rtl/sync_bit.v",
    "rtl/tracker.v",
    "rtl/xbuf_in.v",
    "rtl/xbuf_out.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_mesh",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_mesh_half",
      "period_ns": 2.352,
      "target_ns": 2.352
    },
    {
      "port": "clk_io_g5",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_io_g4",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_mesh_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_io_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ioc_tb",
    "files": [
      "model/ioc_ref.sv",
      "tb/tb_pkg.sv",
      "tb/tb_fabric.sv",
      "tb/tb_controller.sv",
      "tb/tb_registers.sv",
      "tb/tb_clocks.sv", "tb/ioc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=merge_snoop",
      "+test=snoop_latency",
      "+test=alias",
      "+test=read_snoop",
      "+test=producer_consumer",
      "+test=multiline_read",
      "+test=unaligned_write",
      "+test=io_reset",
      "+test=mesh_reg_reset",
      "+test=mode_switch"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ioc_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ioc_full.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
