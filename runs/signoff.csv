name,figure,value
vperm,bench_compress_bpc,1024
vperm,bench_gather_bitreverse_epc,8.54
vperm,bench_gather_epc,16
vperm,bench_gather_transpose_epc,8.54
vperm,bench_slide_bpc,1024
vperm,bench_slide_latency,9
vperm,cell_area_um2,13255.6
vperm,core_area_um2,95068.9
vperm,die_area_um2,95169.5
vperm,excepted_endpoints,302
vperm,exceptions,13
vperm,hold_slack_ns,-4.8e-05
vperm,max_delays_ns,3.7
vperm,period_ns,1
vperm,power_mw,206.801
vperm,setup_slack_ns,-0.034527
vperm,synth_cells,72393
vperm,timed_endpoints,65058
vperm,wire_length_um,1.24977e+06
vperm_lg,bench_compress_bpc,1024
vperm_lg,bench_gather_bitreverse_epc,8.54
vperm_lg,bench_gather_epc,16
vperm_lg,bench_gather_transpose_epc,8.54
vperm_lg,bench_slide_bpc,1024
vperm_lg,bench_slide_latency,9
vperm_lg,cell_area_um2,5509.64
vperm_lg,core_area_um2,13741.5
vperm_lg,die_area_um2,14011.2
vperm_lg,excepted_endpoints,0
vperm_lg,exceptions,2
vperm_lg,hold_slack_ns,0.00955
vperm_lg,period_ns,1
vperm_lg,power_mw,44.6617
vperm_lg,setup_slack_ns,-0.030115
vperm_lg,synth_cells,30583
vperm_lg,timed_endpoints,29780
vperm_lg,wire_length_um,320197
