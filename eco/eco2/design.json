{
 "top": "limpkin",
 "files": [
  "build/eco2/src/rtl/limpkin_pkg.sv",
  "build/eco2/src/rtl/acq.sv",
  "build/eco2/src/rtl/acq_cordic.sv",
  "build/eco2/src/rtl/acq_quantize.sv",
  "build/eco2/src/rtl/burst_slot.sv",
  "build/eco2/src/rtl/clock_gate.sv",
  "build/eco2/src/rtl/ctrl.sv",
  "build/eco2/src/rtl/ctrl_timebase.sv",
  "build/eco2/src/rtl/delay_line.sv",
  "build/eco2/src/rtl/fft.sv",
  "build/eco2/src/rtl/fft_corner_turn.sv",
  "build/eco2/src/rtl/fft_radix4.sv",
  "build/eco2/src/rtl/fft_round.sv",
  "build/eco2/src/rtl/fft_twiddle_axis.sv",
  "build/eco2/src/rtl/fft_twiddle_diagonal.sv",
  "build/eco2/src/rtl/fft_twiddle_oblique.sv",
  "build/eco2/src/rtl/frame_counter.sv",
  "build/eco2/src/rtl/grant_dispatch.sv",
  "build/eco2/src/rtl/grant_link.sv",
  "build/eco2/src/rtl/grant_queue.sv",
  "build/eco2/src/rtl/lane.sv",
  "build/eco2/src/rtl/lane_enable.sv",
  "build/eco2/src/rtl/lane_link.sv",
  "build/eco2/src/rtl/limpkin.sv",
  "build/eco2/src/rtl/perm.sv",
  "build/eco2/src/rtl/perm_control.sv",
  "build/eco2/src/rtl/pfb.sv",
  "build/eco2/src/rtl/pfb_branch.sv",
  "build/eco2/src/rtl/pfb_delay.sv",
  "build/eco2/src/rtl/record_engine.sv",
  "build/eco2/src/rtl/regs.sv",
  "build/eco2/src/rtl/regs_file.sv",
  "build/eco2/src/rtl/regs_port.sv",
  "build/eco2/src/rtl/regs_target.sv",
  "build/eco2/src/rtl/report_link.sv",
  "build/eco2/src/rtl/report_queue.sv",
  "build/eco2/src/rtl/report_select.sv",
  "build/eco2/src/rtl/reset_sync.sv",
  "build/eco2/src/rtl/sram_delay.sv",
  "build/eco2/src/rtl/sram_queue.sv",
  "build/eco2/src/rtl/sram_record.sv",
  "build/eco2/src/rtl/sync_2ff.sv",
  "build/eco2/src/rtl/track.sv"
 ],
 "inc": [
  "build/eco2/src/rtl"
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
   "build/eco2/src/tb/limpkin_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/eco2/src/tests/cases"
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
 "model": "model/limpkin_model/block.py",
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
