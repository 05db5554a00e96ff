name,figure,value
pegasus_tmu,bench_bilinear_pixels_per_kcycle,2000
pegasus_tmu,bench_filter_texels,2
pegasus_tmu,bench_trilinear_pixels_per_kcycle,1000
pegasus_tmu,bilinear_rate_per_filter_texel,1000
pegasus_tmu,cell_area_um2,876422
pegasus_tmu,core_area_um2,6.9882e+06
pegasus_tmu,die_area_um2,7.10378e+06
pegasus_tmu,excepted_endpoints,2584
pegasus_tmu,exceptions,20
pegasus_tmu,hold_slack_ns,0.092441
pegasus_tmu,max_delays_ns,57.299
pegasus_tmu,period_ns,7.299
pegasus_tmu,power_mw,101.209
pegasus_tmu,setup_slack_ns,0.328078
pegasus_tmu,synth_cells,34939
pegasus_tmu,timed_endpoints,38001
pegasus_tmu,trilinear_rate_per_filter_texel,500
pegasus_tmu,wire_length_um,3.34492e+06
pegasus_tmu_150,bench_bilinear_pixels_per_kcycle,2000
pegasus_tmu_150,bench_filter_texels,2
pegasus_tmu_150,bench_trilinear_pixels_per_kcycle,1000
pegasus_tmu_150,bilinear_rate_per_filter_texel,1000
pegasus_tmu_150,cell_area_um2,876422
pegasus_tmu_150,core_area_um2,6.9882e+06
pegasus_tmu_150,die_area_um2,7.10378e+06
pegasus_tmu_150,excepted_endpoints,2584
pegasus_tmu_150,exceptions,20
pegasus_tmu_150,hold_slack_ns,0.092441
pegasus_tmu_150,max_delays_ns,56.667
pegasus_tmu_150,period_ns,6.667
pegasus_tmu_150,power_mw,110.688
pegasus_tmu_150,setup_slack_ns,0.107077
pegasus_tmu_150,synth_cells,34939
pegasus_tmu_150,timed_endpoints,38001
pegasus_tmu_150,trilinear_rate_per_filter_texel,500
pegasus_tmu_150,wire_length_um,3.34492e+06
tmu_pipe,bench_pipe_latency_cycles,22
tmu_pipe,cell_area_um2,348312
tmu_pipe,core_area_um2,871084
tmu_pipe,die_area_um2,1.3115e+06
tmu_pipe,excepted_endpoints,0
tmu_pipe,exceptions,4
tmu_pipe,hold_slack_ns,0.09932
tmu_pipe,period_ns,7.299
tmu_pipe,power_mw,15.1929
tmu_pipe,setup_slack_ns,0.744994
tmu_pipe,synth_cells,18867
tmu_pipe,timed_endpoints,10330
tmu_pipe,wire_length_um,987351
tmu_pipe_150,bench_pipe_latency_cycles,22
tmu_pipe_150,cell_area_um2,348312
tmu_pipe_150,core_area_um2,871084
tmu_pipe_150,die_area_um2,1.3115e+06
tmu_pipe_150,excepted_endpoints,0
tmu_pipe_150,exceptions,4
tmu_pipe_150,hold_slack_ns,0.09932
tmu_pipe_150,period_ns,6.667
tmu_pipe_150,power_mw,16.6207
tmu_pipe_150,setup_slack_ns,0.112994
tmu_pipe_150,synth_cells,18867
tmu_pipe_150,timed_endpoints,10330
tmu_pipe_150,wire_length_um,987351
