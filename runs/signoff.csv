name,figure,value
dulcimer_imm,bench_scan_cycles,61377
dulcimer_imm,bench_scan_end_ns,871956
dulcimer_imm,bench_scan_start_ns,104744
dulcimer_imm,cell_area_um2,977165
dulcimer_imm,core_area_um2,3.38697e+06
dulcimer_imm,die_area_um2,3.4322e+06
dulcimer_imm,die_aspect,2
dulcimer_imm,excepted_endpoints,14060
dulcimer_imm,exceptions,20
dulcimer_imm,hold_slack_ns,0.091205
dulcimer_imm,max_delays_ns,102.5
dulcimer_imm,period_ns,12.5
dulcimer_imm,power_mw,108.947
dulcimer_imm,setup_slack_ns,0.643922
dulcimer_imm,synth_cells,63318
dulcimer_imm,timed_endpoints,79878
dulcimer_imm,wire_length_um,5.12392e+06
