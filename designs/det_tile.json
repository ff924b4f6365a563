{
  "top": "det_tile",
  "files": [
    "rtl/speke_pkg.sv",
    "rtl/bp_accum.sv",
    "rtl/bp_mult.sv",
    "rtl/clock_gate.sv",
    "rtl/det_tile.sv",
    "rtl/fuse_unit.sv",
    "rtl/fwd_mult.sv",
    "rtl/logistic_table.sv",
    "rtl/qam_denoiser.sv",
    "rtl/re_state.sv",
    "rtl/recip.sv",
    "rtl/recip_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "speke_det_tb",
    "files": [
      "rtl/ahb_regs.sv",
      "rtl/chn_feeder.sv",
      "rtl/dn_link_tx.sv",
      "rtl/loop_sched.sv",
      "rtl/reduce_tree.sv",
      "rtl/reset_sync.sv",
      "rtl/residual_unit.sv",
      "rtl/smp_feeder.sv",
      "rtl/speke_det.sv",
      "rtl/sram_256x128.sv",
      "rtl/sram_256x32.sv",
      "rtl/sram_256x34.sv",
      "rtl/sync_bit.sv",
      "rtl/up_link_rx.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram7_256x34.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/ahb_master.sv",
      "tb/chn_source.sv",
      "tb/dn_link_receiver.sv",
      "tb/msg_checker.sv",
      "tb/smp_source.sv",
      "tb/up_link_sender.sv",
      "tb/speke_det_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile_0",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=qpsk",
      "+test=qam16",
      "+test=backpressure",
      "+test=dn_withheld",
      "+test=rst_n",
      "+test=hresetn",
      "+test=cfg_change",
      "+test=partial_first",
      "+test=up_reset",
      "+test=dn_reset",
      "+test=edge"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/speke_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/det_tile_func.sdc"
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
