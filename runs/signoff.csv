name,figure,value
sched_tile,bench_issue_rate,8
sched_tile,cell_area_um2,6246.45
sched_tile,core_area_um2,12101.8
sched_tile,die_area_um2,12634.8
sched_tile,excepted_endpoints,0
sched_tile,exceptions,4
sched_tile,hold_slack_ns,0.009823
sched_tile,period_ns,1
sched_tile,power_mw,18.444
sched_tile,setup_slack_ns,0.007563
sched_tile,synth_cells,37475
sched_tile,timed_endpoints,14000
sched_tile,wire_length_um,432854
