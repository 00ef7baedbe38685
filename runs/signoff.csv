name,figure,value
sched_tile,bench_issue_rate,8
sched_tile,cell_area_um2,6238.17
sched_tile,core_area_um2,12101.8
sched_tile,die_area_um2,12634.8
sched_tile,excepted_endpoints,0
sched_tile,exceptions,4
sched_tile,hold_slack_ns,0.000728
sched_tile,period_ns,1
sched_tile,power_mw,18.5039
sched_tile,setup_slack_ns,0.0104
sched_tile,synth_cells,37475
sched_tile,timed_endpoints,14000
sched_tile,wire_length_um,430358
sched_top,bench_issue_rate,8
sched_top,cell_area_um2,17967
sched_top,core_area_um2,259999
sched_top,die_area_um2,262233
sched_top,excepted_endpoints,10
sched_top,exceptions,6
sched_top,hold_slack_ns,-0.068402
sched_top,max_delays_ns,0.5
sched_top,period_ns,1
sched_top,power_mw,249.69
sched_top,setup_slack_ns,-0.188816
sched_top,synth_cells,88717
sched_top,timed_endpoints,79143
sched_top,wire_length_um,2.84819e+06
