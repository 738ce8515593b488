{
 "top": "vocoder",
 "files": [
  "rtl/vocoder_pkg.sv",
  "rtl/reset_sync.sv",
  "rtl/sync_2ff.sv",
  "rtl/clock_gate.sv",
  "rtl/revision_cells.sv",
  "rtl/sram_256x256.sv",
  "rtl/sram_256x64.sv",
  "rtl/cdc_handshake.sv",
  "rtl/apb_regs.sv",
  "rtl/core_regs.sv",
  "rtl/mel_in.sv",
  "rtl/wgt_load.sv",
  "rtl/stall_flag.sv",
  "rtl/sched.sv",
  "rtl/hist.sv",
  "rtl/bcast.sv",
  "rtl/mac_lane.sv",
  "rtl/mac_array.sv",
  "rtl/requant.sv",
  "rtl/post.sv",
  "rtl/pcm_out.sv",
  "rtl/vocoder.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "pclk",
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
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tb_vocoder",
  "files": [
   "tb/weight_source.sv",
   "tb/mel_source.sv",
   "tb/pcm_sink.sv",
   "tb/tb_vocoder.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 20,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload +seed=1",
   "+test=stalls +seed=1",
   "+test=stalls +seed=2",
   "+test=slow_weights +seed=1",
   "+test=core_reset +seed=1",
   "+test=core_reset+pcm_held +seed=2",
   "+test=apb_reset +seed=1",
   "+test=reset_crossing +seed=1",
   "+test=errors+start_meets_error +seed=1",
   "+test=reach +seed=1",
   "+test=extremes +seed=1",
   "+test=rings +seed=1"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/vocoder_model.py",
 "macros": [
  "fakeram7_256x256",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_lane_busy_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
