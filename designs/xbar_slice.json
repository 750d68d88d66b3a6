{
  "top": "xbar_slice",
  "files": [
    "rtl/lib/xbar_pkg.sv",
    "rtl/lib/xbar_clock_gate.sv",
    "rtl/lib/xbar_ram_data.sv",
    "rtl/lib/xbar_ram_desc.sv",
    "rtl/lib/xbar_ram_fifo.sv",
    "rtl/lib/xbar_sync.sv",
    "rtl/slice/xbar_bank.sv",
    "rtl/slice/xbar_chain_stage.sv",
    "rtl/slice/xbar_column.sv",
    "rtl/slice/xbar_ingress_row.sv",
    "rtl/slice/xbar_sequencer.sv",
    "rtl/slice/xbar_slice.sv",
    "rtl/slice/xbar_slice_regs.sv",
    "rtl/slice/xbar_xp_writer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9009,
      "target_ns": 0.9009
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "xbar_tile_tb",
    "files": [
      "rtl/tile/xbar_egress_fifo.sv",
      "rtl/tile/xbar_fbus_stage.sv",
      "rtl/tile/xbar_out_sched.sv",
      "rtl/tile/xbar_reg_port.sv",
      "rtl/tile/xbar_skew_pipe.sv",
      "rtl/tile/xbar_tile.sv",
      "rtl/tile/xbar_tile_regs.sv",
      "tb/xbar_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/alternate_pair.hex",
      "tests/cases/seven_beat.hex",
      "tests/cases/mixed_ready.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=uniform +seed=3",
      "+test=alternate",
      "+test=slice_pairs",
      "+test=backlog",
      "+test=long_offset",
      "+test=full",
      "+test=prompt_credit +seed=2",
      "+test=latency",
      "+test=core_reset +seed=5",
      "+test=registers",
      "+test=cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/xbar_ref.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xbar_slice/setup.tcl",
    "sdc": [
      "constraints/xbar_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
