name,figure,value
dumbleyung_dr,bench_slot_cycles,438
dumbleyung_dr,cell_area_um2,34930.2
dumbleyung_dr,core_area_um2,75803.2
dumbleyung_dr,die_area_um2,78251.2
dumbleyung_dr,excepted_endpoints,1368
dumbleyung_dr,exceptions,5
dumbleyung_dr,hold_slack_ns,-0.359217
dumbleyung_dr,max_delays_ns,10.998
dumbleyung_dr,period_ns,0.998
dumbleyung_dr,power_mw,110.013
dumbleyung_dr,setup_slack_ns,-1.4541
dumbleyung_dr,synth_cells,160361
dumbleyung_dr,timed_endpoints,152440
dumbleyung_dr,wire_length_um,2.82948e+06
