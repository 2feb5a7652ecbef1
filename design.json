{
 "top": "limpkin",
 "files": [
  "rtl/limpkin_pkg.sv",
  "rtl/acq.sv",
  "rtl/acq_cordic.sv",
  "rtl/acq_quantize.sv",
  "rtl/burst_slot.sv",
  "rtl/clock_gate.sv",
  "rtl/ctrl.sv",
  "rtl/ctrl_timebase.sv",
  "rtl/delay_line.sv",
  "rtl/fft.sv",
  "rtl/fft_corner_turn.sv",
  "rtl/fft_radix4.sv",
  "rtl/fft_round.sv",
  "rtl/fft_twiddle_axis.sv",
  "rtl/fft_twiddle_diagonal.sv",
  "rtl/fft_twiddle_oblique.sv",
  "rtl/frame_counter.sv",
  "rtl/grant_dispatch.sv",
  "rtl/grant_link.sv",
  "rtl/grant_queue.sv",
  "rtl/lane.sv",
  "rtl/lane_enable.sv",
  "rtl/lane_link.sv",
  "rtl/limpkin.sv",
  "rtl/perm.sv",
  "rtl/perm_control.sv",
  "rtl/pfb.sv",
  "rtl/pfb_branch.sv",
  "rtl/pfb_delay.sv",
  "rtl/record_engine.sv",
  "rtl/regs.sv",
  "rtl/regs_file.sv",
  "rtl/regs_port.sv",
  "rtl/regs_target.sv",
  "rtl/report_link.sv",
  "rtl/report_queue.sv",
  "rtl/report_select.sv",
  "rtl/reset_sync.sv",
  "rtl/sram_delay.sv",
  "rtl/sram_queue.sv",
  "rtl/sram_record.sv",
  "rtl/sync_2ff.sv",
  "rtl/track.sv"
 ],
 "inc": [
  "rtl"
 ],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.889,
   "target_ns": 0.889
  },
  {
   "port": "reg_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "limpkin_tb",
  "files": [
   "build/src/tb/limpkin_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/src/tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1fs",
  "plusargs": [
   "+test=workload",
   "+test=reset_clk",
   "+test=reset_reg",
   "+test=reset_both",
   "+test=reset_sweep",
   "+test=reset_slow",
   "+test=reset_swap",
   "+test=dr1_claim_bound",
   "+test=dr3_shared_onu",
   "+test=dr7_dr8",
   "+test=silent_near_far",
   "+test=handover_sweep"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "build/src/model/limpkin_model/block.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeram7_128x64",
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
  "figure": "bench_frame_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
