name,figure,value
tmu_pipe,bench_pipe_latency_cycles,22
tmu_pipe,cell_area_um2,340986
tmu_pipe,core_area_um2,871084
tmu_pipe,die_area_um2,1.3115e+06
tmu_pipe,excepted_endpoints,0
tmu_pipe,exceptions,4
tmu_pipe,hold_slack_ns,0.049896
tmu_pipe,period_ns,7.299
tmu_pipe,power_mw,15.0992
tmu_pipe,setup_slack_ns,1.19728
tmu_pipe,synth_cells,18762
tmu_pipe,timed_endpoints,10330
tmu_pipe,wire_length_um,1.05803e+06
