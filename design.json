{
  "top": "venc",
  "files": [
    "rtl/venc_pkg.sv",
    "rtl/venc.sv",
    "rtl/venc_cavlc.sv",
    "rtl/venc_cavlc_block.sv",
    "rtl/venc_cavlc_coeff_token.sv",
    "rtl/venc_cavlc_context.sv",
    "rtl/venc_cavlc_fill.sv",
    "rtl/venc_cavlc_header.sv",
    "rtl/venc_cavlc_level.sv",
    "rtl/venc_cavlc_packer.sv",
    "rtl/venc_cavlc_run_before.sv",
    "rtl/venc_cavlc_total_zeros.sv",
    "rtl/venc_clock_gate.sv",
    "rtl/venc_ctrl.sv",
    "rtl/venc_ctrl_nbr_arbiter.sv",
    "rtl/venc_host.sv",
    "rtl/venc_host_core.sv",
    "rtl/venc_host_regs.sv",
    "rtl/venc_input.sv",
    "rtl/venc_input_sad.sv",
    "rtl/venc_input_slots.sv",
    "rtl/venc_intra.sv",
    "rtl/venc_intra_pairbuf.sv",
    "rtl/venc_intra_pred4.sv",
    "rtl/venc_intra_predside.sv",
    "rtl/venc_intra_setup.sv",
    "rtl/venc_rate.sv",
    "rtl/venc_rate_bitpack.sv",
    "rtl/venc_rate_emul.sv",
    "rtl/venc_rate_fifo.sv",
    "rtl/venc_rate_header.sv",
    "rtl/venc_rate_qp.sv",
    "rtl/venc_rate_wordpack.sv",
    "rtl/venc_recon.sv",
    "rtl/venc_recon_bound.sv",
    "rtl/venc_recon_coef_writer.sv",
    "rtl/venc_recon_dc.sv",
    "rtl/venc_recon_dequant.sv",
    "rtl/venc_recon_fwd.sv",
    "rtl/venc_recon_inverse.sv",
    "rtl/venc_recon_params.sv",
    "rtl/venc_recon_pixel.sv",
    "rtl/venc_recon_quant.sv",
    "rtl/venc_recon_quant_lane.sv",
    "rtl/venc_recon_wb_writer.sv",
    "rtl/venc_reset_sync.sv",
    "rtl/venc_satd_lane.sv",
    "rtl/venc_sram_256x32.sv",
    "rtl/venc_sram_512x32.sv",
    "rtl/venc_sync.sv",
    "rtl/venc_thru.sv",
    "rtl/venc_writeback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.615,
      "target_ns": 9.615
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "venc_tb",
    "files": [
      "tb/venc_tb_ahb_master.sv",
      "tb/venc_tb_stream_sink.sv",
      "tb/venc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=ahb",
      "+test=thru",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_both",
      "+test=pcm",
      "+test=qp0",
      "+test=refresh",
      "+test=minframe",
      "+test=worstmb"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/__init__.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/venc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_coded_mb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}