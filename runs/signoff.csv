name,figure,value
bluebottle_pucch,bench_cycles,30079
bluebottle_pucch,bench_sustained_rate_pct,108
bluebottle_pucch,cell_area_um2,15375
bluebottle_pucch,core_area_um2,59886.5
bluebottle_pucch,die_area_um2,69547.5
bluebottle_pucch,excepted_endpoints,6688
bluebottle_pucch,exceptions,15
bluebottle_pucch,hold_slack_ns,0.011084
bluebottle_pucch,max_delays_ns,11
bluebottle_pucch,period_ns,1
bluebottle_pucch,power_mw,44.4366
bluebottle_pucch,setup_slack_ns,0.041603
bluebottle_pucch,synth_cells,97102
bluebottle_pucch,timed_endpoints,92864
bluebottle_pucch,wire_length_um,688910
