name,figure,value
gstm,bench_cycles,2317
gstm,bench_peak_reads_per_cycle,8
gstm,bench_read_latency_cycles,6
gstm,cell_area_um2,7307.41
gstm,core_area_um2,145056
gstm,die_area_um2,147412
gstm,excepted_endpoints,620
gstm,exceptions,19
gstm,hold_slack_ns,-0.101178
gstm,max_delays_ns,0.909
gstm,period_ns,0.909
gstm,power_mw,272.835
gstm,setup_slack_ns,-4.92749
gstm,synth_cells,21585
gstm,timed_endpoints,46699
gstm,wire_length_um,2.67955e+06
gstm_bank_group,bench_cycles,2302
gstm_bank_group,bench_peak_reads_per_cycle,8
gstm_bank_group,bench_read_latency_cycles,8
gstm_bank_group,cell_area_um2,5479.7
gstm_bank_group,core_area_um2,17925
gstm_bank_group,die_area_um2,18367.5
gstm_bank_group,excepted_endpoints,4
gstm_bank_group,exceptions,2
gstm_bank_group,hold_slack_ns,0.002639
gstm_bank_group,period_ns,0.909
gstm_bank_group,power_mw,47.837
gstm_bank_group,setup_slack_ns,-0.096705
gstm_bank_group,synth_cells,23182
gstm_bank_group,timed_endpoints,34050
gstm_bank_group,wire_length_um,464947
