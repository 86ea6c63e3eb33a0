name,figure,value
efmd_chip,bench_channel_mbps,418.85
efmd_chip,bench_cycles,326622
efmd_chip,bench_idle_percent,1.22
efmd_chip,bench_power_from_ns,121719
efmd_chip,bench_power_to_ns,3.07725e+06
efmd_chip,cell_area_um2,569107
efmd_chip,core_area_um2,8.1617e+06
efmd_chip,core_power_mw,14.8983
efmd_chip,die_area_um2,1.28164e+07
efmd_chip,excepted_endpoints,9088
efmd_chip,exceptions,19
efmd_chip,hold_slack_ns,0.070939
efmd_chip,max_delays_ns,49.433
efmd_chip,period_ns,9.433
efmd_chip,power_mw,18.9663
efmd_chip,setup_slack_ns,0.455073
efmd_chip,synth_cells,23892
efmd_chip,timed_endpoints,46922
efmd_chip,wire_length_um,2.92031e+06
