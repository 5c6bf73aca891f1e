name,figure,value
quire_rlm,bench_append_rays_per_cycle,1
quire_rlm,bench_cycles,41224
quire_rlm,bench_drain_rays_per_cycle,0.9942
quire_rlm,cell_area_um2,23986.8
quire_rlm,core_area_um2,63798.7
quire_rlm,die_area_um2,64904
quire_rlm,excepted_endpoints,4078
quire_rlm,exceptions,18
quire_rlm,hold_slack_ns,-0.158189
quire_rlm,max_delays_ns,12.111
quire_rlm,period_ns,1.111
quire_rlm,power_mw,133.482
quire_rlm,setup_slack_ns,-0.620789
quire_rlm,synth_cells,133567
quire_rlm,timed_endpoints,119182
quire_rlm,wire_length_um,1.6532e+06
