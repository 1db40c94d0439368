name,figure,value
dulcimer_imm,bench_scan_cycles,61377
dulcimer_imm,bench_scan_end_ns,871956
dulcimer_imm,bench_scan_start_ns,104744
dulcimer_imm,cell_area_um2,988891
dulcimer_imm,core_area_um2,3.38697e+06
dulcimer_imm,die_area_um2,3.4322e+06
dulcimer_imm,die_aspect,2
dulcimer_imm,excepted_endpoints,13818
dulcimer_imm,exceptions,20
dulcimer_imm,hold_slack_ns,0.118138
dulcimer_imm,max_delays_ns,102.5
dulcimer_imm,period_ns,12.5
dulcimer_imm,power_mw,187.329
dulcimer_imm,setup_slack_ns,0.393479
dulcimer_imm,synth_cells,63908
dulcimer_imm,timed_endpoints,87153
dulcimer_imm,wire_length_um,5.06989e+06
dulcimer_imm-eco,bench_scan_cycles,61377
dulcimer_imm-eco,bench_scan_end_ns,871956
dulcimer_imm-eco,bench_scan_start_ns,104744
dulcimer_imm-eco,cell_area_um2,995375
dulcimer_imm-eco,core_area_um2,3.38697e+06
dulcimer_imm-eco,die_area_um2,3.4322e+06
dulcimer_imm-eco,die_aspect,2
dulcimer_imm-eco,excepted_endpoints,13824
dulcimer_imm-eco,exceptions,20
dulcimer_imm-eco,hold_slack_ns,0.125752
dulcimer_imm-eco,max_delays_ns,102.5
dulcimer_imm-eco,period_ns,12.5
dulcimer_imm-eco,power_mw,187.768
dulcimer_imm-eco,setup_slack_ns,0.490582
dulcimer_imm-eco,synth_cells,63959
dulcimer_imm-eco,timed_endpoints,87351
dulcimer_imm-eco,wire_length_um,5.00601e+06
