name,figure,value
det_tile,bench_cycles,10274
det_tile,bench_cycles_per_re,64
det_tile,cell_area_um2,3615.78
det_tile,core_area_um2,6281.76
det_tile,die_area_um2,6628.88
det_tile,excepted_endpoints,0
det_tile,exceptions,2
det_tile,hold_slack_ns,0.008751
det_tile,period_ns,0.9042
det_tile,power_mw,8.34311
det_tile,setup_slack_ns,0.011641
det_tile,synth_cells,25070
det_tile,timed_endpoints,9344
det_tile,wire_length_um,89582.1
speke_det,bench_cycles,10271
speke_det,bench_cycles_per_re,64
speke_det,cell_area_um2,5048.92
speke_det,core_area_um2,101211
speke_det,die_area_um2,102619
speke_det,excepted_endpoints,1452
speke_det,exceptions,20
speke_det,hold_slack_ns,0.00517
speke_det,max_delays_ns,7.9042
speke_det,period_ns,0.9042
speke_det,power_mw,137.503
speke_det,setup_slack_ns,0.00252
speke_det,synth_cells,26441
speke_det,timed_endpoints,24370
speke_det,wire_length_um,508677
