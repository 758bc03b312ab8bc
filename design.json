{
 "top": "sftd",
 "files": [
  "rtl/sftd_pkg.sv",
  "rtl/sftd.sv",
  "rtl/sftd_apb.sv",
  "rtl/sftd_cand.sv",
  "rtl/sftd_clock_gate.sv",
  "rtl/sftd_coef.sv",
  "rtl/sftd_corr.sv",
  "rtl/sftd_corr_group.sv",
  "rtl/sftd_corr_lane.sv",
  "rtl/sftd_dmrs_search.sv",
  "rtl/sftd_fft.sv",
  "rtl/sftd_fft_butterfly.sv",
  "rtl/sftd_frame_offset.sv",
  "rtl/sftd_fwd_stage.sv",
  "rtl/sftd_hyp_accum.sv",
  "rtl/sftd_iddet.sv",
  "rtl/sftd_iddet_fetch.sv",
  "rtl/sftd_ingest.sv",
  "rtl/sftd_interp_div.sv",
  "rtl/sftd_lte_sss_seq.sv",
  "rtl/sftd_mbist.sv",
  "rtl/sftd_nr_sss_seq.sv",
  "rtl/sftd_peak.sv",
  "rtl/sftd_peak_fifo.sv",
  "rtl/sftd_regs.sv",
  "rtl/sftd_report_queue.sv",
  "rtl/sftd_reset_sync.sv",
  "rtl/sftd_sram.sv",
  "rtl/sftd_sss_search.sv",
  "rtl/sftd_sync.sv",
  "rtl/sftd_tap.sv",
  "rtl/sftd_timing.sv",
  "rtl/sftd_tracker.sv",
  "rtl/sftd_twiddle_rom.sv",
  "rtl/sftd_vote.sv",
  "rtl/sftd_window.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.7407,
   "target_ns": 0.7407
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "tck",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  },
  {
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "sftd_tb",
  "files": [
   "tb/sftd_tb.sv"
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
   "+test=lte_fdd",
   "+test=lte_tdd",
   "+test=nr_ssb",
   "+test=two_streams",
   "+test=alias_vote",
   "+test=apb_coef",
   "+test=reset_core",
   "+test=reset_apb",
   "+test=reset_all",
   "+test=mbist",
   "+test=mbist_fault +sram_fault=u_macro"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/sftd_model/__init__.py",
 "macros": [
  "fakeram7_128x64",
  "fakeram7_64x256",
  "fakeram7_256x34",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/func.sdc"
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