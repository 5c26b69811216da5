name,figure,value
deskew,bench_bist_cycles,10260
deskew,bench_pixel_rate_mpps,50
deskew,cell_area_um2,784871
deskew,core_area_um2,3.53808e+06
deskew,die_area_um2,7.13068e+06
deskew,excepted_endpoints,19900
deskew,exceptions,22
deskew,hold_slack_ns,0.061528
deskew,max_delays_ns,18.333
deskew,multicycles,-1
deskew,period_ns,8.333
deskew,power_mw,26.4269
deskew,setup_slack_ns,0.214748
deskew,synth_cells,31084
deskew,timed_endpoints,63164
deskew,wire_length_um,2.88806e+06
