name,figure,value
dwb,bench_acc_back_to_back,7040
dwb,bench_dw_tile_cycles,4356
dwb,bench_dx_tile_cycles,4133
dwb,cell_area_um2,17608.2
dwb,core_area_um2,34989.7
dwb,die_area_um2,35819
dwb,excepted_endpoints,2582
dwb,exceptions,16
dwb,hold_slack_ns,0.006804
dwb,max_delays_ns,10.909
dwb,period_ns,0.909
dwb,power_mw,102.79
dwb,setup_slack_ns,0.02081
dwb,synth_cells,81653
dwb,timed_endpoints,108774
dwb,wire_length_um,718190
dwb_1_1,bench_acc_back_to_back,7040
dwb_1_1,bench_dw_tile_cycles,4356
dwb_1_1,bench_dx_tile_cycles,4133
dwb_1_1,cell_area_um2,17733.2
dwb_1_1,core_area_um2,34989.7
dwb_1_1,die_area_um2,35819
dwb_1_1,excepted_endpoints,2840
dwb_1_1,exceptions,16
dwb_1_1,hold_slack_ns,0.003379
dwb_1_1,max_delays_ns,10.909
dwb_1_1,period_ns,0.909
dwb_1_1,power_mw,102.778
dwb_1_1,setup_slack_ns,0.02081
dwb_1_1,synth_cells,81972
dwb_1_1,timed_endpoints,109426
dwb_1_1,wire_length_um,731127
dwb_1_2,bench_acc_back_to_back,7040
dwb_1_2,bench_dw_tile_cycles,4356
dwb_1_2,bench_dx_tile_cycles,4133
dwb_1_2,cell_area_um2,17733.2
dwb_1_2,core_area_um2,34989.7
dwb_1_2,die_area_um2,35819
dwb_1_2,excepted_endpoints,2844
dwb_1_2,exceptions,16
dwb_1_2,hold_slack_ns,0.006818
dwb_1_2,max_delays_ns,10.909
dwb_1_2,period_ns,0.909
dwb_1_2,power_mw,102.714
dwb_1_2,setup_slack_ns,0.020514
dwb_1_2,synth_cells,82294
dwb_1_2,timed_endpoints,109434
dwb_1_2,wire_length_um,733103
dwb_1_3,bench_acc_back_to_back,7040
dwb_1_3,bench_dw_tile_cycles,4356
dwb_1_3,bench_dx_tile_cycles,4133
dwb_1_3,cell_area_um2,17747.8
dwb_1_3,core_area_um2,34989.7
dwb_1_3,die_area_um2,35819
dwb_1_3,excepted_endpoints,2844
dwb_1_3,exceptions,16
dwb_1_3,hold_slack_ns,0.006816
dwb_1_3,max_delays_ns,10.909
dwb_1_3,period_ns,0.909
dwb_1_3,power_mw,102.714
dwb_1_3,setup_slack_ns,0.02081
dwb_1_3,synth_cells,82258
dwb_1_3,timed_endpoints,109434
dwb_1_3,wire_length_um,733476
