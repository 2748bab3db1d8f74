rtl/dwb_pkg.sv
rtl/dwb.sv
rtl/dwb_accumulator.sv
rtl/dwb_accumulator_add.sv
rtl/dwb_accumulator_prepare.sv
rtl/dwb_accumulator_round.sv
rtl/dwb_apb_regs.sv
rtl/dwb_clock_gate.sv
rtl/dwb_cmd_cdc.sv
rtl/dwb_cmd_cdc_apb.sv
rtl/dwb_cmd_cdc_core.sv
rtl/dwb_kernel_store.sv
rtl/dwb_lane.sv
rtl/dwb_lane_align.sv
rtl/dwb_lane_dot.sv
rtl/dwb_lane_multiply.sv
rtl/dwb_lane_reduce.sv
rtl/dwb_lane_round.sv
rtl/dwb_lane_staging.sv
rtl/dwb_line_buffer.sv
rtl/dwb_reset_sync.sv
rtl/dwb_result_buffer.sv
rtl/dwb_sequencer.sv
rtl/dwb_sram_1r1w_128x64.sv
rtl/dwb_sram_sp_256x64.sv
rtl/dwb_stream_in.sv
rtl/dwb_stream_out.sv
rtl/dwb_sync.sv
rtl/dwb_transpose.sv
tb/models/fakeram_256x64.sv
tb/models/fakeregfile_128x64.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/INVx1_ASAP7_75t_R.sv
tb/models/AO22x1_ASAP7_75t_R.sv
