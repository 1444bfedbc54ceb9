name,figure,value
rex_engine,bench_cycles,94394
rex_engine,bench_intake_bytes_per_kcycle,3974
rex_engine,bench_lanes,3
rex_engine,bench_long_tagged_bytes_per_kcycle,1970
rex_engine,bench_one_bank_bytes_per_kcycle,989
rex_engine,bench_scan_bytes_per_kcycle,2936
rex_engine,cell_area_um2,10666.9
rex_engine,core_area_um2,36538.1
rex_engine,die_area_um2,37375.8
rex_engine,excepted_endpoints,376
rex_engine,exceptions,8
rex_engine,hold_slack_ns,0.006
rex_engine,max_delays_ns,1.25
rex_engine,period_ns,1.25
rex_engine,power_mw,63.0334
rex_engine,scan_bytes_per_kcycle_per_lane,978.667
rex_engine,setup_slack_ns,0.080892
rex_engine,synth_cells,68889
rex_engine,timed_endpoints,50898
rex_engine,wire_length_um,588590
rex_engine_eco1,bench_cycles,94394
rex_engine_eco1,bench_intake_bytes_per_kcycle,3974
rex_engine_eco1,bench_lanes,3
rex_engine_eco1,bench_long_tagged_bytes_per_kcycle,1970
rex_engine_eco1,bench_one_bank_bytes_per_kcycle,989
rex_engine_eco1,bench_scan_bytes_per_kcycle,2936
rex_engine_eco1,cell_area_um2,10720.9
rex_engine_eco1,core_area_um2,36637.5
rex_engine_eco1,die_area_um2,37476.5
rex_engine_eco1,excepted_endpoints,372
rex_engine_eco1,exceptions,8
rex_engine_eco1,hold_slack_ns,0.004464
rex_engine_eco1,max_delays_ns,1.25
rex_engine_eco1,period_ns,1.25
rex_engine_eco1,power_mw,62.9494
rex_engine_eco1,scan_bytes_per_kcycle_per_lane,978.667
rex_engine_eco1,setup_slack_ns,0.077251
rex_engine_eco1,synth_cells,68931
rex_engine_eco1,timed_endpoints,50872
rex_engine_eco1,wire_length_um,602463
rex_engine_eco2,bench_cycles,94394
rex_engine_eco2,bench_intake_bytes_per_kcycle,3974
rex_engine_eco2,bench_lanes,3
rex_engine_eco2,bench_long_tagged_bytes_per_kcycle,1970
rex_engine_eco2,bench_one_bank_bytes_per_kcycle,989
rex_engine_eco2,bench_scan_bytes_per_kcycle,2936
rex_engine_eco2,cell_area_um2,10720.9
rex_engine_eco2,core_area_um2,36637.5
rex_engine_eco2,die_area_um2,37476.5
rex_engine_eco2,excepted_endpoints,370
rex_engine_eco2,exceptions,8
rex_engine_eco2,hold_slack_ns,0.004411
rex_engine_eco2,max_delays_ns,1.25
rex_engine_eco2,period_ns,1.25
rex_engine_eco2,power_mw,62.9494
rex_engine_eco2,scan_bytes_per_kcycle_per_lane,978.667
rex_engine_eco2,setup_slack_ns,0.077251
rex_engine_eco2,synth_cells,68931
rex_engine_eco2,timed_endpoints,50871
rex_engine_eco2,wire_length_um,602400
rex_engine_eco3,bench_cycles,94394
rex_engine_eco3,bench_intake_bytes_per_kcycle,3974
rex_engine_eco3,bench_lanes,3
rex_engine_eco3,bench_long_tagged_bytes_per_kcycle,1970
rex_engine_eco3,bench_one_bank_bytes_per_kcycle,989
rex_engine_eco3,bench_scan_bytes_per_kcycle,2936
rex_engine_eco3,cell_area_um2,10720.9
rex_engine_eco3,core_area_um2,36637.5
rex_engine_eco3,die_area_um2,37476.5
rex_engine_eco3,excepted_endpoints,366
rex_engine_eco3,exceptions,8
rex_engine_eco3,hold_slack_ns,0.004411
rex_engine_eco3,max_delays_ns,1.25
rex_engine_eco3,period_ns,1.25
rex_engine_eco3,power_mw,62.9493
rex_engine_eco3,scan_bytes_per_kcycle_per_lane,978.667
rex_engine_eco3,setup_slack_ns,0.077251
rex_engine_eco3,synth_cells,69458
rex_engine_eco3,timed_endpoints,50870
rex_engine_eco3,wire_length_um,602401
