name,figure,value
tranent_dpd,bench_chain_cycles,32570
tranent_dpd,bench_period_cycles,30208
tranent_dpd,cell_area_um2,17493.1
tranent_dpd,core_area_um2,51930.7
tranent_dpd,die_area_um2,53972.4
tranent_dpd,die_aspect,1.58246
tranent_dpd,excepted_endpoints,1188
tranent_dpd,exceptions,19
tranent_dpd,hold_slack_ns,-0.090846
tranent_dpd,max_delays_ns,1
tranent_dpd,multicycles,3
tranent_dpd,period_ns,1.01725
tranent_dpd,power_mw,110.363
tranent_dpd,setup_slack_ns,-0.006746
tranent_dpd,sweep_us,1969.07
tranent_dpd,synth_cells,116438
tranent_dpd,timed_endpoints,79564
tranent_dpd,wire_length_um,758756
