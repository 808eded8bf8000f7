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
cowbell_sch_u64,bench_slot_cycles,1274
cowbell_sch_u64,cell_area_um2,9728.16
cowbell_sch_u64,core_area_um2,29651.5
cowbell_sch_u64,die_area_um2,29651.5
cowbell_sch_u64,excepted_endpoints,0
cowbell_sch_u64,exceptions,2
cowbell_sch_u64,hold_slack_ns,0.005089
cowbell_sch_u64,period_ns,1.0172
cowbell_sch_u64,power_mw,26.9331
cowbell_sch_u64,setup_slack_ns,0.01167
cowbell_sch_u64,synth_cells,63455
cowbell_sch_u64,timed_endpoints,48874
cowbell_sch_u64,wire_length_um,449655
