name,figure,value
quire_rlm,bench_append_rays_per_cycle,1
quire_rlm,bench_cycles,41230
quire_rlm,bench_drain_rays_per_cycle,0.9964
quire_rlm,cell_area_um2,24436.9
quire_rlm,core_area_um2,64441.5
quire_rlm,die_area_um2,65552.3
quire_rlm,excepted_endpoints,4186
quire_rlm,exceptions,19
quire_rlm,hold_slack_ns,0.00262
quire_rlm,max_delays_ns,12.111
quire_rlm,period_ns,1.111
quire_rlm,power_mw,143.584
quire_rlm,setup_slack_ns,0.000454
quire_rlm,synth_cells,136366
quire_rlm,timed_endpoints,125454
quire_rlm,wire_length_um,1.60247e+06
