name,figure,value
dulcimer_imm,bench_scan_cycles,65441
dulcimer_imm,bench_scan_end_ns,922756
dulcimer_imm,bench_scan_start_ns,104744
dulcimer_imm,cell_area_um2,983545
dulcimer_imm,core_area_um2,3.38697e+06
dulcimer_imm,die_area_um2,3.4322e+06
dulcimer_imm,die_aspect,2
dulcimer_imm,excepted_endpoints,13802
dulcimer_imm,exceptions,20
dulcimer_imm,hold_slack_ns,0.117474
dulcimer_imm,max_delays_ns,102.5
dulcimer_imm,period_ns,12.5
dulcimer_imm,power_mw,184.548
dulcimer_imm,setup_slack_ns,0.735552
dulcimer_imm,synth_cells,64073
dulcimer_imm,timed_endpoints,87145
dulcimer_imm,wire_length_um,5.03577e+06
