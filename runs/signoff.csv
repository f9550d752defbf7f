name,figure,value
garmisch_wbm,bench_evictions_per_kcycle,992.3
garmisch_wbm,bench_evictions_per_kcycle_latency_60,646.7
garmisch_wbm,bench_merge_words,8
garmisch_wbm,bench_window_end_ns,3424
garmisch_wbm,bench_window_start_ns,697
garmisch_wbm,cell_area_um2,22750.5
garmisch_wbm,core_area_um2,87016.7
garmisch_wbm,die_area_um2,171039
garmisch_wbm,evictions_per_cycle_at_width_8,0.9923
garmisch_wbm,excepted_endpoints,113832
garmisch_wbm,exceptions,29
garmisch_wbm,hold_slack_ns,0.001657
garmisch_wbm,max_delays_ns,14.545
garmisch_wbm,multicycles,0
garmisch_wbm,period_ns,0.909
garmisch_wbm,power_mw,475.502
garmisch_wbm,setup_slack_ns,0
garmisch_wbm,synth_cells,83900
garmisch_wbm,timed_endpoints,232125
garmisch_wbm,wire_length_um,2.68851e+06
merge_bank,bench_evictions_per_kcycle,992.3
merge_bank,bench_evictions_per_kcycle_latency_60,646.7
merge_bank,bench_merge_words,8
merge_bank,bench_window_end_ns,3424
merge_bank,bench_window_start_ns,697
merge_bank,cell_area_um2,6714.88
merge_bank,core_area_um2,18488.4
merge_bank,die_area_um2,18525.1
merge_bank,excepted_endpoints,23738
merge_bank,exceptions,7
merge_bank,hold_slack_ns,0.008255
merge_bank,max_delays_ns,1.818
merge_bank,period_ns,0.909
merge_bank,power_mw,85.3604
merge_bank,setup_slack_ns,0.000703
merge_bank,synth_cells,28745
merge_bank,timed_endpoints,84709
merge_bank,wire_length_um,294092
