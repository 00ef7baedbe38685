name,figure,value
sched_tile,bench_issue_rate,8
sched_tile,cell_area_um2,6272.55
sched_tile,core_area_um2,12581.7
sched_tile,die_area_um2,13125.1
sched_tile,excepted_endpoints,0
sched_tile,exceptions,4
sched_tile,hold_slack_ns,0.009852
sched_tile,period_ns,1
sched_tile,power_mw,18.606
sched_tile,setup_slack_ns,-0.03502
sched_tile,synth_cells,37475
sched_tile,timed_endpoints,14000
sched_tile,wire_length_um,436642
