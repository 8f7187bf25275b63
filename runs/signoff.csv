name,figure,value
eider_rs,bench_cycles,3546
eider_rs,bench_peak_issue,8
eider_rs,bench_ready_issue_cycles,4
eider_rs,bench_sustained_ipc,3.883
eider_rs,bench_workload_end_ns,3920.2
eider_rs,bench_workload_start_ns,372.204
eider_rs,cell_area_um2,5533.85
eider_rs,core_area_um2,122050
eider_rs,die_area_um2,125257
eider_rs,excepted_endpoints,60
eider_rs,exceptions,4
eider_rs,hold_slack_ns,0.007451
eider_rs,period_ns,1.176
eider_rs,power_mw,121.175
eider_rs,setup_slack_ns,-0.03553
eider_rs,synth_cells,17138
eider_rs,timed_endpoints,30742
eider_rs,wire_length_um,1.56946e+06
eider_tile,bench_cycles,3546
eider_tile,bench_peak_issue,8
eider_tile,bench_ready_issue_cycles,4
eider_tile,bench_sustained_ipc,3.883
eider_tile,bench_workload_end_ns,3920.2
eider_tile,bench_workload_start_ns,372.204
eider_tile,cell_area_um2,5385.9
eider_tile,core_area_um2,9185.4
eider_tile,die_area_um2,9609.97
eider_tile,excepted_endpoints,0
eider_tile,exceptions,2
eider_tile,hold_slack_ns,0.006112
eider_tile,period_ns,1.176
eider_tile,power_mw,9.37874
eider_tile,setup_slack_ns,-0.033985
eider_tile,synth_cells,37914
eider_tile,timed_endpoints,13758
eider_tile,wire_length_um,370379
