name,figure,value
tethys_demux,bench_cycles,23990
tethys_demux,bench_cycles_per_word,4
tethys_demux,bench_window_end_ns,116574
tethys_demux,bench_window_start_ns,82437.8
tethys_demux,cell_area_um2,1.19761e+06
tethys_demux,core_area_um2,3.51877e+06
tethys_demux,die_area_um2,3.60302e+06
tethys_demux,excepted_endpoints,11880
tethys_demux,exceptions,17
tethys_demux,hold_slack_ns,0.143768
tethys_demux,max_delays_ns,8.333
tethys_demux,period_ns,8.333
tethys_demux,power_mw,24.1015
tethys_demux,setup_slack_ns,0.331303
tethys_demux,synth_cells,58189
tethys_demux,timed_endpoints,43932
tethys_demux,wire_length_um,4.50994e+06
tethys_demux-eco,bench_cycles,23990
tethys_demux-eco,bench_cycles_per_word,4
tethys_demux-eco,bench_window_end_ns,116574
tethys_demux-eco,bench_window_start_ns,82437.8
tethys_demux-eco,cell_area_um2,1.19761e+06
tethys_demux-eco,core_area_um2,3.51877e+06
tethys_demux-eco,die_area_um2,3.60302e+06
tethys_demux-eco,excepted_endpoints,11912
tethys_demux-eco,exceptions,17
tethys_demux-eco,hold_slack_ns,0.091985
tethys_demux-eco,max_delays_ns,8.333
tethys_demux-eco,period_ns,8.333
tethys_demux-eco,power_mw,24.2337
tethys_demux-eco,setup_slack_ns,0.331086
tethys_demux-eco,synth_cells,58359
tethys_demux-eco,timed_endpoints,43984
tethys_demux-eco,wire_length_um,4.5437e+06
