name,figure,value
bluebottle_pucch,bench_cycles,29659
bluebottle_pucch,bench_sustained_rate_pct,109.6
bluebottle_pucch,cell_area_um2,14307.4
bluebottle_pucch,core_area_um2,57002.9
bluebottle_pucch,die_area_um2,66645.8
bluebottle_pucch,excepted_endpoints,6652
bluebottle_pucch,exceptions,15
bluebottle_pucch,hold_slack_ns,0.012389
bluebottle_pucch,max_delays_ns,11
bluebottle_pucch,period_ns,1
bluebottle_pucch,power_mw,44.4171
bluebottle_pucch,setup_slack_ns,0.034135
bluebottle_pucch,synth_cells,84318
bluebottle_pucch,timed_endpoints,91140
bluebottle_pucch,wire_length_um,618900
bluebottle_pucch_eco,bench_cycles,29659
bluebottle_pucch_eco,bench_sustained_rate_pct,109.6
bluebottle_pucch_eco,cell_area_um2,14425
bluebottle_pucch_eco,core_area_um2,57002.9
bluebottle_pucch_eco,die_area_um2,66645.8
bluebottle_pucch_eco,excepted_endpoints,6652
bluebottle_pucch_eco,exceptions,15
bluebottle_pucch_eco,hold_slack_ns,0.010364
bluebottle_pucch_eco,max_delays_ns,11
bluebottle_pucch_eco,period_ns,1
bluebottle_pucch_eco,power_mw,44.5355
bluebottle_pucch_eco,setup_slack_ns,0.046906
bluebottle_pucch_eco,synth_cells,84070
bluebottle_pucch_eco,timed_endpoints,91125
bluebottle_pucch_eco,wire_length_um,616426
