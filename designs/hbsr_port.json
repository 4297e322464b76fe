{
  "top": "hbsr_port",
  "files": [
    "rtl/hbsr_pkg.sv",
    "rtl/hbsr_axi_in.sv",
    "rtl/hbsr_b_merge.sv",
    "rtl/hbsr_clk_ctrl.sv",
    "rtl/hbsr_clk_gate.sv",
    "rtl/hbsr_issue_q.sv",
    "rtl/hbsr_port.sv",
    "rtl/hbsr_rd_reasm.sv",
    "rtl/hbsr_rd_split.sv",
    "rtl/hbsr_rd_track.sv",
    "rtl/hbsr_rst_sync.sv",
    "rtl/hbsr_skid.sv",
    "rtl/hbsr_sram_128x64.sv",
    "rtl/hbsr_sync.sv",
    "rtl/hbsr_wr_buf.sv",
    "rtl/hbsr_wr_split.sv",
    "rtl/hbsr_wr_track.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "noc_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "noc_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hbsr_tb",
    "files": [
      "rtl/hbsr_excl_mon.sv",
      "rtl/hbsr_regs.sv",
      "rtl/hbsr_xbar.sv",
      "rtl/hbsr_xbar_arb.sv",
      "rtl/hbsr_xbar_issue.sv",
      "rtl/hbsr_xbar_req.sv",
      "rtl/hbsr_xbar_rsp.sv",
      "rtl/hbsr_xbar_wch.sv",
      "rtl/hydrus_bsr.sv",
      "tb/hbsr_sram_probe_pkg.sv",
      "model/hbsr_ref_pkg.sv",
      "tb/hbsr_initiator_pkg.sv",
      "tb/hbsr_channel_pkg.sv",
      "tb/hbsr_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_port0",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=throughput +seed=1",
      "+test=partial +seed=1",
      "+test=idle +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors +seed=3",
      "+test=exclusive +seed=4",
      "+test=resets +seed=5",
      "+test=granule +seed=6",
      "+test=ordering +seed=7",
      "+test=handshake_resets +seed=8"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hbsr_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/hbsr_port_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
