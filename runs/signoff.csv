name,figure,value
cdec_part,bench_peak_from_ns,1.79072e+06
cdec_part,bench_peak_to_ns,1.79261e+06
cdec_part,bench_row_cycles,66560
cdec_part,cell_area_um2,243783
cdec_part,core_area_um2,852650
cdec_part,die_area_um2,881572
cdec_part,excepted_endpoints,1322
cdec_part,exceptions,17
cdec_part,hold_slack_ns,0.030591
cdec_part,max_delays_ns,57.1428
cdec_part,period_ns,7.1428
cdec_part,power_mw,52.7286
cdec_part,setup_slack_ns,0.748633
cdec_part,synth_cells,15008
cdec_part,timed_endpoints,11808
cdec_part,wire_length_um,779309
cdec_top,bench_peak_from_ns,1.79072e+06
cdec_top,bench_peak_to_ns,1.79261e+06
cdec_top,bench_row_cycles,66560
cdec_top,cell_area_um2,290465
cdec_top,core_area_um2,5.41208e+06
cdec_top,die_area_um2,5.47937e+06
cdec_top,excepted_endpoints,2624
cdec_top,exceptions,16
cdec_top,hold_slack_ns,-0.000639
cdec_top,max_delays_ns,57.1428
cdec_top,period_ns,7.1428
cdec_top,power_mw,275.339
cdec_top,setup_slack_ns,0.107613
cdec_top,synth_cells,6535
cdec_top,timed_endpoints,19931
cdec_top,wire_length_um,1.93718e+06
