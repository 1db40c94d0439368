name,figure,value
dulcimer_imm,bench_scan_cycles,61377
dulcimer_imm,bench_scan_end_ns,871956
dulcimer_imm,bench_scan_start_ns,104744
dulcimer_imm,cell_area_um2,1.0124e+06
dulcimer_imm,core_area_um2,3.38697e+06
dulcimer_imm,die_area_um2,3.4322e+06
dulcimer_imm,die_aspect,2
dulcimer_imm,excepted_endpoints,14122
dulcimer_imm,exceptions,20
dulcimer_imm,hold_slack_ns,0.085166
dulcimer_imm,max_delays_ns,102.5
dulcimer_imm,period_ns,12.5
dulcimer_imm,power_mw,108.678
dulcimer_imm,setup_slack_ns,1.15914
dulcimer_imm,synth_cells,67652
dulcimer_imm,timed_endpoints,79031
dulcimer_imm,wire_length_um,5.82587e+06
dulcimer_imm_100,bench_scan_cycles,61377
dulcimer_imm_100,bench_scan_end_ns,701345
dulcimer_imm_100,bench_scan_start_ns,87575
dulcimer_imm_100,cell_area_um2,1.0124e+06
dulcimer_imm_100,core_area_um2,3.38697e+06
dulcimer_imm_100,die_area_um2,3.4322e+06
dulcimer_imm_100,die_aspect,2
dulcimer_imm_100,excepted_endpoints,14122
dulcimer_imm_100,exceptions,20
dulcimer_imm_100,hold_slack_ns,0.085166
dulcimer_imm_100,max_delays_ns,100
dulcimer_imm_100,period_ns,10
dulcimer_imm_100,power_mw,119.732
dulcimer_imm_100,setup_slack_ns,-0.718017
dulcimer_imm_100,synth_cells,67652
dulcimer_imm_100,timed_endpoints,79031
dulcimer_imm_100,wire_length_um,5.82587e+06
