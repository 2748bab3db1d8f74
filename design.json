{
 "top": "dwb",
 "files": [
  "rtl/dwb_pkg.sv",
  "rtl/dwb.sv",
  "rtl/dwb_accumulator.sv",
  "rtl/dwb_accumulator_add.sv",
  "rtl/dwb_accumulator_prepare.sv",
  "rtl/dwb_accumulator_round.sv",
  "rtl/dwb_apb_regs.sv",
  "rtl/dwb_clock_gate.sv",
  "rtl/dwb_cmd_cdc.sv",
  "rtl/dwb_cmd_cdc_apb.sv",
  "rtl/dwb_cmd_cdc_core.sv",
  "rtl/dwb_kernel_store.sv",
  "rtl/dwb_lane.sv",
  "rtl/dwb_lane_align.sv",
  "rtl/dwb_lane_dot.sv",
  "rtl/dwb_lane_multiply.sv",
  "rtl/dwb_lane_reduce.sv",
  "rtl/dwb_lane_round.sv",
  "rtl/dwb_lane_staging.sv",
  "rtl/dwb_line_buffer.sv",
  "rtl/dwb_reset_sync.sv",
  "rtl/dwb_result_buffer.sv",
  "rtl/dwb_sequencer.sv",
  "rtl/dwb_sram_1r1w_128x64.sv",
  "rtl/dwb_sram_sp_256x64.sv",
  "rtl/dwb_stream_in.sv",
  "rtl/dwb_stream_out.sv",
  "rtl/dwb_sync.sv",
  "rtl/dwb_transpose.sv"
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
   "tb/dwb_tb_pkg.sv",
   "tb/dwb_tb_scoreboard_pkg.sv",
   "tb/dwb_tb_if.sv",
   "tb/dwb_tb_apb_pkg.sv",
   "tb/dwb_tb_source_pkg.sv",
   "tb/dwb_tb_sink_pkg.sv",
   "tb/dwb_tb_knobs_pkg.sv",
   "tb/dwb_tb_env_pkg.sv",
   "tb/dwb_tb.sv"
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