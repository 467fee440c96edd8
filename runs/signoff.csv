name,figure,value
cdec_part,bench_peak_from_ns,1.79072e+06
cdec_part,bench_peak_to_ns,1.79261e+06
cdec_part,bench_row_cycles,66560
cdec_part,cell_area_um2,249284
cdec_part,core_area_um2,852650
cdec_part,die_area_um2,881572
cdec_part,excepted_endpoints,2106
cdec_part,exceptions,23
cdec_part,hold_slack_ns,0.026305
cdec_part,max_delays_ns,57.1428
cdec_part,period_ns,7.1428
cdec_part,power_mw,53.3313
cdec_part,setup_slack_ns,0.535315
cdec_part,synth_cells,14877
cdec_part,timed_endpoints,15920
cdec_part,wire_length_um,790307
cdec_part_drill,bench_peak_from_ns,1.79072e+06
cdec_part_drill,bench_peak_to_ns,1.79261e+06
cdec_part_drill,bench_row_cycles,66560
cdec_part_drill,cell_area_um2,249885
cdec_part_drill,core_area_um2,852650
cdec_part_drill,die_area_um2,881572
cdec_part_drill,excepted_endpoints,2420
cdec_part_drill,exceptions,24
cdec_part_drill,hold_slack_ns,0.028607
cdec_part_drill,max_delays_ns,57.1428
cdec_part_drill,period_ns,7.1428
cdec_part_drill,power_mw,53.2046
cdec_part_drill,setup_slack_ns,0.757786
cdec_part_drill,synth_cells,14893
cdec_part_drill,timed_endpoints,15928
cdec_part_drill,wire_length_um,794955
cdec_part_g160,bench_peak_from_ns,1.67266e+06
cdec_part_g160,bench_peak_to_ns,1.67431e+06
cdec_part_g160,bench_row_cycles,66560
cdec_part_g160,cell_area_um2,251258
cdec_part_g160,core_area_um2,852650
cdec_part_g160,die_area_um2,881572
cdec_part_g160,excepted_endpoints,2090
cdec_part_g160,exceptions,23
cdec_part_g160,hold_slack_ns,0.018603
cdec_part_g160,max_delays_ns,56.25
cdec_part_g160,period_ns,6.25
cdec_part_g160,power_mw,61.0223
cdec_part_g160,setup_slack_ns,0.229881
cdec_part_g160,synth_cells,14877
cdec_part_g160,timed_endpoints,15912
cdec_part_g160,wire_length_um,799240
cdec_top,bench_peak_from_ns,1.79072e+06
cdec_top,bench_peak_to_ns,1.79261e+06
cdec_top,bench_row_cycles,66560
cdec_top,cell_area_um2,282622
cdec_top,core_area_um2,5.46387e+06
cdec_top,die_area_um2,5.53131e+06
cdec_top,excepted_endpoints,4850
cdec_top,exceptions,24
cdec_top,hold_slack_ns,0.019573
cdec_top,max_delays_ns,57.1428
cdec_top,period_ns,7.1428
cdec_top,power_mw,274.214
cdec_top,setup_slack_ns,0.435815
cdec_top,synth_cells,6524
cdec_top,timed_endpoints,26829
cdec_top,wire_length_um,1.86937e+06
cdec_top_g160,bench_peak_from_ns,1.67266e+06
cdec_top_g160,bench_peak_to_ns,1.67431e+06
cdec_top_g160,bench_row_cycles,66560
cdec_top_g160,cell_area_um2,285273
cdec_top_g160,core_area_um2,5.46387e+06
cdec_top_g160,die_area_um2,5.53131e+06
cdec_top_g160,excepted_endpoints,4862
cdec_top_g160,exceptions,24
cdec_top_g160,hold_slack_ns,0.040045
cdec_top_g160,max_delays_ns,56.25
cdec_top_g160,period_ns,6.25
cdec_top_g160,power_mw,312.582
cdec_top_g160,setup_slack_ns,0.187848
cdec_top_g160,synth_cells,6728
cdec_top_g160,timed_endpoints,26841
cdec_top_g160,wire_length_um,1.88026e+06
