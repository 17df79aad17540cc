name,figure,value
evb,bench_event_cycles,35
evb,bench_window_from_ns,36119
evb,bench_window_to_ns,94450
evb,cell_area_um2,1.40333e+06
evb,core_area_um2,5.04628e+06
evb,die_area_um2,5.1468e+06
evb,excepted_endpoints,25736
evb,exceptions,20
evb,hold_slack_ns,0.029859
evb,max_delays_ns,12
evb,period_ns,8.333
evb,power_mw,50.9032
evb,setup_slack_ns,0.124396
evb,synth_cells,58390
evb,timed_endpoints,78184
evb,wire_length_um,5.05634e+06
