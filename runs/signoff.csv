name,figure,value
bfe_tile,bench_report_cycles,8094
bfe_tile,bench_tone_cycles,839
bfe_tile,cell_area_um2,8189
bfe_tile,core_area_um2,15395.3
bfe_tile,die_area_um2,15942.4
bfe_tile,excepted_endpoints,8
bfe_tile,exceptions,6
bfe_tile,hold_slack_ns,0.009513
bfe_tile,period_ns,1
bfe_tile,power_mw,10.4019
bfe_tile,setup_slack_ns,0.013262
bfe_tile,synth_cells,71298
bfe_tile,timed_endpoints,14164
bfe_tile,tone_cycles,839
bfe_tile,wire_length_um,379650
bfe_top,bench_report_cycles,8094
bfe_top,bench_tone_cycles,839
bfe_top,cell_area_um2,3407.68
bfe_top,core_area_um2,379698
bfe_top,die_area_um2,390432
bfe_top,excepted_endpoints,451
bfe_top,exceptions,14
bfe_top,hold_slack_ns,0.008988
bfe_top,max_delays_ns,1
bfe_top,period_ns,1
bfe_top,power_mw,163.926
bfe_top,setup_slack_ns,0.022417
bfe_top,synth_cells,11362
bfe_top,timed_endpoints,17842
bfe_top,wire_length_um,753567
