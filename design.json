{
 "top": "coho_acq",
 "files": [
  "rtl/coho_acq.v",
  "rtl/coho_bank_xbar.v",
  "rtl/coho_capture.v",
  "rtl/coho_carry_save.v",
  "rtl/coho_clock_gate.v",
  "rtl/coho_cmul.v",
  "rtl/coho_cordic.v",
  "rtl/coho_fe_rx.v",
  "rtl/coho_fft_ctrl.v",
  "rtl/coho_lag_product.v",
  "rtl/coho_lane.v",
  "rtl/coho_magnitude.v",
  "rtl/coho_peak_track.v",
  "rtl/coho_reg_bridge.v",
  "rtl/coho_reg_if.v",
  "rtl/coho_reset_sync.v",
  "rtl/coho_sample_fifo.v",
  "rtl/coho_sequencer.v",
  "rtl/coho_slope_fit.v",
  "rtl/coho_sram_1p.v",
  "rtl/coho_sram_2p_256x32.v",
  "rtl/coho_sync.v",
  "rtl/coho_wipe.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 8.47,
   "target_ns": 8.47
  },
  {
   "port": "clk_fe",
   "period_ns": 48.876,
   "target_ns": 48.876
  },
  {
   "port": "clk_reg",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_fe_n",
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
  "top": "coho_acq_tb",
  "files": [
   "tb/coho_acq_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=fit",
   "+test=back2back",
   "+test=tables",
   "+test=corners +also=saturate",
   "+test=lag4 +also=weak",
   "+test=commands",
   "+test=reset_core",
   "+test=reset_fe",
   "+test=reset_reg",
   "+test=reset_random +seed=1",
   "+test=reset_random +seed=2"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/coho_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x32_c2_bm_bist",
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_64x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/coho_acq.sdc"
  ]
 },
 "goal": {
  "figure": "bin_cycles_times_lanes",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
