{
 "top": "dwb",
 "files": [
  "build/dwb/eco-1.3-src/rtl/dwb_pkg.sv",
  "build/dwb/eco-1.3-src/rtl/dwb.sv",
  "build/dwb/eco-1.3-src/rtl/dwb_accumulator.sv",
  "build/dwb/eco-1.3-src/rtl/dwb_accumulator_add.sv",
  "build/dwb/eco-1.3-src/rtl/dwb_accumulator_prepare.sv",
  "build/dwb/eco-1.3-src/rtl/dwb_accumulator_round.sv",
  "build/dwb/eco-1.3-src/rtl/dwb_apb_regs.sv",
  "build/dwb/eco-1.3-src/rtl/dwb_clock_gate.sv",
  "build/dwb/eco-1.3-src/rtl/dwb_cmd_cdc.sv",
  "build/dwb/eco-1.3-src/rtl/dwb_cmd_cdc_apb.sv",
  "build/dwb/eco-1.3-src/rtl/dwb_cmd_cdc_core.sv",
  "build/dwb/eco-1.3-src/rtl/dwb_kernel_store.sv",
  "build/dwb/eco-1.3-src/rtl/dwb_lane.sv",
  "build/dwb/eco-1.3-src/rtl/dwb_lane_align.sv",
  "build/dwb/eco-1.3-src/rtl/dwb_lane_dot.sv",
  "build/dwb/eco-1.3-src/rtl/dwb_lane_multiply.sv",
  "build/dwb/eco-1.3-src/rtl/dwb_lane_reduce.sv",
  "build/dwb/eco-1.3-src/rtl/dwb_lane_round.sv",
  "build/dwb/eco-1.3-src/rtl/dwb_lane_staging.sv",
  "build/dwb/eco-1.3-src/rtl/dwb_line_buffer.sv",
  "build/dwb/eco-1.3-src/rtl/dwb_reset_sync.sv",
  "build/dwb/eco-1.3-src/rtl/dwb_result_buffer.sv",
  "build/dwb/eco-1.3-src/rtl/dwb_sequencer.sv",
  "build/dwb/eco-1.3-src/rtl/dwb_sram_1r1w_128x64.sv",
  "build/dwb/eco-1.3-src/rtl/dwb_sram_sp_256x64.sv",
  "build/dwb/eco-1.3-src/rtl/dwb_stall_count.sv",
  "build/dwb/eco-1.3-src/rtl/dwb_stream_in.sv",
  "build/dwb/eco-1.3-src/rtl/dwb_stream_out.sv",
  "build/dwb/eco-1.3-src/rtl/dwb_sync.sv",
  "build/dwb/eco-1.3-src/rtl/dwb_transpose.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.909,
   "target_ns": 0.909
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
  "top": "dwb_tb",
  "files": [
   "build/dwb/eco-1.3-src/tb/dwb_tb_pkg.sv",
   "build/dwb/eco-1.3-src/tb/dwb_tb_scoreboard_pkg.sv",
   "build/dwb/eco-1.3-src/tb/dwb_tb_if.sv",
   "build/dwb/eco-1.3-src/tb/dwb_tb_apb_pkg.sv",
   "build/dwb/eco-1.3-src/tb/dwb_tb_source_pkg.sv",
   "build/dwb/eco-1.3-src/tb/dwb_tb_sink_pkg.sv",
   "build/dwb/eco-1.3-src/tb/dwb_tb_knobs_pkg.sv",
   "build/dwb/eco-1.3-src/tb/dwb_tb_env_pkg.sv",
   "build/dwb/eco-1.3-src/tb/dwb_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=forwarding",
   "+test=dw_shapes",
   "+test=specials",
   "+test=halo_map",
   "+test=reset",
   "+test=backpressure",
   "+test=small_tiles",
   "+test=errors",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=model_cases"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "model/jobs.py",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/dwb_func.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
