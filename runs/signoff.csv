name,figure,value
cowbell_sch,bench_slot_cycles,1274
cowbell_sch,cell_area_um2,8206.28
cowbell_sch,core_area_um2,26981.3
cowbell_sch,die_area_um2,26981.3
cowbell_sch,excepted_endpoints,0
cowbell_sch,exceptions,2
cowbell_sch,hold_slack_ns,0.004003
cowbell_sch,period_ns,1.0172
cowbell_sch,power_mw,24.5282
cowbell_sch,setup_slack_ns,0.01634
cowbell_sch,synth_cells,53444
cowbell_sch,timed_endpoints,41960
cowbell_sch,wire_length_um,358433
