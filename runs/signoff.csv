name,figure,value
cowbell_sch,bench_slot_cycles,1274
cowbell_sch,cell_area_um2,8889.24
cowbell_sch,core_area_um2,26981.3
cowbell_sch,die_area_um2,26981.3
cowbell_sch,excepted_endpoints,0
cowbell_sch,exceptions,2
cowbell_sch,hold_slack_ns,0.00249
cowbell_sch,period_ns,1.0172
cowbell_sch,power_mw,33.6
cowbell_sch,setup_slack_ns,0.002219
cowbell_sch,synth_cells,58799
cowbell_sch,timed_endpoints,41768
cowbell_sch,wire_length_um,359645
