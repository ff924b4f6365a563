{
  "top": "speke_det",
  "files": [
    "rtl/speke_pkg.sv",
    "rtl/ahb_regs.sv",
    "rtl/bp_accum.sv",
    "rtl/bp_mult.sv",
    "rtl/chn_feeder.sv",
    "rtl/clock_gate.sv",
    "rtl/det_tile.sv",
    "rtl/dn_link_tx.sv",
    "rtl/fuse_unit.sv",
    "rtl/fwd_mult.sv",
    "rtl/logistic_table.sv",
    "rtl/loop_sched.sv",
    "rtl/qam_denoiser.sv",
    "rtl/re_state.sv",
    "rtl/recip.sv",
    "rtl/recip_table.sv",
    "rtl/reduce_tree.sv",
    "rtl/reset_sync.sv",
    "rtl/residual_unit.sv",
    "rtl/smp_feeder.sv",
    "rtl/speke_det.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x34.sv",
    "rtl/sync_bit.sv",
    "rtl/up_link_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "speke_det_tb",
    "files": [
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
  "macros": [
    "det_tile",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/speke_det_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_re",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
