name,figure,value
tethys_demux,bench_cycles,23990
tethys_demux,bench_cycles_per_word,4
tethys_demux,bench_window_end_ns,116574
tethys_demux,bench_window_start_ns,82437.8
tethys_demux,cell_area_um2,1.24323e+06
tethys_demux,core_area_um2,3.51877e+06
tethys_demux,die_area_um2,3.60302e+06
tethys_demux,excepted_endpoints,11960
tethys_demux,exceptions,17
tethys_demux,hold_slack_ns,0.12755
tethys_demux,max_delays_ns,8.333
tethys_demux,period_ns,8.333
tethys_demux,power_mw,24.8636
tethys_demux,setup_slack_ns,0.831687
tethys_demux,synth_cells,60378
tethys_demux,timed_endpoints,45590
tethys_demux,wire_length_um,4.7413e+06
tethys_demux_140,bench_cycles,25025
tethys_demux_140,bench_cycles_per_word,4
tethys_demux_140,bench_window_end_ns,106780
tethys_demux_140,bench_window_start_ns,77517.8
tethys_demux_140,cell_area_um2,1.24323e+06
tethys_demux_140,core_area_um2,3.51877e+06
tethys_demux_140,die_area_um2,3.60302e+06
tethys_demux_140,excepted_endpoints,11960
tethys_demux_140,exceptions,17
tethys_demux_140,hold_slack_ns,0.12755
tethys_demux_140,max_delays_ns,7.143
tethys_demux_140,period_ns,7.143
tethys_demux_140,power_mw,27.9538
tethys_demux_140,setup_slack_ns,0.147422
tethys_demux_140,synth_cells,60378
tethys_demux_140,timed_endpoints,45590
tethys_demux_140,wire_length_um,4.7413e+06
