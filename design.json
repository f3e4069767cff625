{
  "top": "lahore_iommu",
  "files": [
    "rtl/iommu_pkg.sv",
    "rtl/iommu_axi_master.sv",
    "rtl/iommu_command.sv",
    "rtl/iommu_ctx.sv",
    "rtl/iommu_handshake_rx.sv",
    "rtl/iommu_handshake_tx.sv",
    "rtl/iommu_kcn.sv",
    "rtl/iommu_key_cache.sv",
    "rtl/iommu_key_wb.sv",
    "rtl/iommu_kr_arbiter.sv",
    "rtl/iommu_lk_arbiter.sv",
    "rtl/iommu_miss.sv",
    "rtl/iommu_out.sv",
    "rtl/iommu_out_fifo.sv",
    "rtl/iommu_pending.sv",
    "rtl/iommu_regfile_32x46.sv",
    "rtl/iommu_regs.sv",
    "rtl/iommu_req_in.sv",
    "rtl/iommu_reset_sync.sv",
    "rtl/iommu_round_robin.sv",
    "rtl/iommu_sram_256x128.sv",
    "rtl/iommu_sram_256x34.sv",
    "rtl/iommu_sram_256x64.sv",
    "rtl/iommu_sync.sv",
    "rtl/iommu_tlb.sv",
    "rtl/iommu_walk_cache.sv",
    "rtl/iommu_walker.sv",
    "rtl/iommu_walkers.sv",
    "rtl/lahore_iommu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lahore_iommu_tb",
    "files": [
      "tb/iommu_tb_memory.sv",
      "tb/iommu_tb_apb.sv",
      "tb/iommu_tb_requests.sv",
      "tb/iommu_tb_notices.sv",
      "tb/iommu_tb_scoreboard.sv",
      "tb/lahore_iommu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=faults",
      "+test=backpressure",
      "+test=walkers",
      "+test=keys",
      "+test=invalidate",
      "+test=random",
      "+test=random +seed=2 +apb_ns=10.013",
      "+test=apb_reset +seed=3 +apb_ns=9.97",
      "+test=core_reset +seed=4 +apb_ns=10.013"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lahore_iommu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lahore_iommu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_translations_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
