name,figure,value
dulcimer_imm,bench_scan_cycles,69953
dulcimer_imm,bench_scan_end_ns,979156
dulcimer_imm,bench_scan_start_ns,104744
dulcimer_imm,cell_area_um2,987277
dulcimer_imm,core_area_um2,3.76353e+06
dulcimer_imm,die_area_um2,3.8088e+06
dulcimer_imm,die_aspect,2
dulcimer_imm,excepted_endpoints,13802
dulcimer_imm,exceptions,20
dulcimer_imm,hold_slack_ns,0.125272
dulcimer_imm,max_delays_ns,102.5
dulcimer_imm,period_ns,12.5
dulcimer_imm,power_mw,184.907
dulcimer_imm,setup_slack_ns,0.298363
dulcimer_imm,synth_cells,63843
dulcimer_imm,timed_endpoints,87145
dulcimer_imm,wire_length_um,5.26234e+06
