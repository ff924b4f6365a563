name,figure,value
det_tile,bench_cycles,10271
det_tile,bench_cycles_per_re,64
det_tile,cell_area_um2,3946.16
det_tile,core_area_um2,6868.93
det_tile,die_area_um2,7231.68
det_tile,excepted_endpoints,0
det_tile,exceptions,2
det_tile,hold_slack_ns,0.008281
det_tile,period_ns,0.9042
det_tile,power_mw,9.00704
det_tile,setup_slack_ns,0.010143
det_tile,synth_cells,25779
det_tile,timed_endpoints,9110
det_tile,wire_length_um,94171.1
