name,figure,value
rud_partition,bench_edge_residual_millidegrees,643
rud_partition,bench_pilot_loop_cycles,26
rud_partition,bench_symbol_cycles,530
rud_partition,bench_symbol_cycles_4x996_punctured,530
rud_partition,bench_symbol_cycles_mru106_26,119
rud_partition,bench_symbol_cycles_mru106_26_dcm,144
rud_partition,bench_symbol_cycles_mru484_242,425
rud_partition,bench_symbol_cycles_mru484_242_dcm,424
rud_partition,bench_symbol_cycles_mru52_26,86
rud_partition,bench_symbol_cycles_mru52_26_dcm,95
rud_partition,bench_symbol_cycles_ru106,102
rud_partition,bench_symbol_cycles_ru106_dcm,94
rud_partition,bench_symbol_cycles_ru242,165
rud_partition,bench_symbol_cycles_ru242_dcm,234
rud_partition,bench_symbol_cycles_ru26,52
rud_partition,bench_symbol_cycles_ru26_dcm,53
rud_partition,bench_symbol_cycles_ru484,363
rud_partition,bench_symbol_cycles_ru484_dcm,362
rud_partition,bench_symbol_cycles_ru52,70
rud_partition,bench_symbol_cycles_ru52_dcm,75
rud_partition,bench_symbol_cycles_ru996,530
rud_partition,bench_symbol_cycles_ru996_dcm,530
rud_partition,cell_area_um2,7309.09
rud_partition,core_area_um2,19647.8
rud_partition,die_area_um2,19956.8
rud_partition,excepted_endpoints,0
rud_partition,exceptions,4
rud_partition,hold_slack_ns,0.015785
rud_partition,period_ns,1.111
rud_partition,power_mw,21.0053
rud_partition,setup_slack_ns,0.03152
rud_partition,synth_cells,43411
rud_partition,timed_endpoints,28856
rud_partition,wire_length_um,310472
rud_partition_1ghz,bench_edge_residual_millidegrees,643
rud_partition_1ghz,bench_pilot_loop_cycles,26
rud_partition_1ghz,bench_symbol_cycles,530
rud_partition_1ghz,bench_symbol_cycles_4x996_punctured,530
rud_partition_1ghz,bench_symbol_cycles_mru106_26,119
rud_partition_1ghz,bench_symbol_cycles_mru106_26_dcm,144
rud_partition_1ghz,bench_symbol_cycles_mru484_242,425
rud_partition_1ghz,bench_symbol_cycles_mru484_242_dcm,424
rud_partition_1ghz,bench_symbol_cycles_mru52_26,86
rud_partition_1ghz,bench_symbol_cycles_mru52_26_dcm,95
rud_partition_1ghz,bench_symbol_cycles_ru106,102
rud_partition_1ghz,bench_symbol_cycles_ru106_dcm,94
rud_partition_1ghz,bench_symbol_cycles_ru242,165
rud_partition_1ghz,bench_symbol_cycles_ru242_dcm,234
rud_partition_1ghz,bench_symbol_cycles_ru26,52
rud_partition_1ghz,bench_symbol_cycles_ru26_dcm,53
rud_partition_1ghz,bench_symbol_cycles_ru484,363
rud_partition_1ghz,bench_symbol_cycles_ru484_dcm,362
rud_partition_1ghz,bench_symbol_cycles_ru52,70
rud_partition_1ghz,bench_symbol_cycles_ru52_dcm,75
rud_partition_1ghz,bench_symbol_cycles_ru996,530
rud_partition_1ghz,bench_symbol_cycles_ru996_dcm,530
rud_partition_1ghz,cell_area_um2,7433.41
rud_partition_1ghz,core_area_um2,19647.8
rud_partition_1ghz,die_area_um2,19956.8
rud_partition_1ghz,excepted_endpoints,0
rud_partition_1ghz,exceptions,4
rud_partition_1ghz,hold_slack_ns,0.008347
rud_partition_1ghz,period_ns,1
rud_partition_1ghz,power_mw,23.4928
rud_partition_1ghz,setup_slack_ns,0.023652
rud_partition_1ghz,synth_cells,46370
rud_partition_1ghz,timed_endpoints,28856
rud_partition_1ghz,wire_length_um,314121
rud_partition_eco,bench_edge_residual_millidegrees,643
rud_partition_eco,bench_pilot_loop_cycles,26
rud_partition_eco,bench_symbol_cycles,530
rud_partition_eco,bench_symbol_cycles_4x996_punctured,530
rud_partition_eco,bench_symbol_cycles_mru106_26,119
rud_partition_eco,bench_symbol_cycles_mru106_26_dcm,144
rud_partition_eco,bench_symbol_cycles_mru484_242,425
rud_partition_eco,bench_symbol_cycles_mru484_242_dcm,424
rud_partition_eco,bench_symbol_cycles_mru52_26,86
rud_partition_eco,bench_symbol_cycles_mru52_26_dcm,95
rud_partition_eco,bench_symbol_cycles_ru106,102
rud_partition_eco,bench_symbol_cycles_ru106_dcm,94
rud_partition_eco,bench_symbol_cycles_ru242,165
rud_partition_eco,bench_symbol_cycles_ru242_dcm,234
rud_partition_eco,bench_symbol_cycles_ru26,52
rud_partition_eco,bench_symbol_cycles_ru26_dcm,53
rud_partition_eco,bench_symbol_cycles_ru484,363
rud_partition_eco,bench_symbol_cycles_ru484_dcm,362
rud_partition_eco,bench_symbol_cycles_ru52,70
rud_partition_eco,bench_symbol_cycles_ru52_dcm,75
rud_partition_eco,bench_symbol_cycles_ru996,530
rud_partition_eco,bench_symbol_cycles_ru996_dcm,530
rud_partition_eco,cell_area_um2,7328.07
rud_partition_eco,core_area_um2,19647.8
rud_partition_eco,die_area_um2,19956.8
rud_partition_eco,eco_cells,117
rud_partition_eco,excepted_endpoints,0
rud_partition_eco,exceptions,4
rud_partition_eco,hold_slack_ns,0.015785
rud_partition_eco,period_ns,1.111
rud_partition_eco,power_mw,21.0205
rud_partition_eco,setup_slack_ns,0.03152
rud_partition_eco,synth_cells,43879
rud_partition_eco,timed_endpoints,28896
rud_partition_eco,wire_length_um,311994
ternion_rud,bench_edge_residual_millidegrees,643
ternion_rud,bench_pilot_loop_cycles,26
ternion_rud,bench_symbol_cycles,530
ternion_rud,bench_symbol_cycles_4x996_punctured,530
ternion_rud,bench_symbol_cycles_mru106_26,119
ternion_rud,bench_symbol_cycles_mru106_26_dcm,144
ternion_rud,bench_symbol_cycles_mru484_242,425
ternion_rud,bench_symbol_cycles_mru484_242_dcm,424
ternion_rud,bench_symbol_cycles_mru52_26,86
ternion_rud,bench_symbol_cycles_mru52_26_dcm,95
ternion_rud,bench_symbol_cycles_ru106,102
ternion_rud,bench_symbol_cycles_ru106_dcm,94
ternion_rud,bench_symbol_cycles_ru242,165
ternion_rud,bench_symbol_cycles_ru242_dcm,234
ternion_rud,bench_symbol_cycles_ru26,52
ternion_rud,bench_symbol_cycles_ru26_dcm,53
ternion_rud,bench_symbol_cycles_ru484,363
ternion_rud,bench_symbol_cycles_ru484_dcm,362
ternion_rud,bench_symbol_cycles_ru52,70
ternion_rud,bench_symbol_cycles_ru52_dcm,75
ternion_rud,bench_symbol_cycles_ru996,530
ternion_rud,bench_symbol_cycles_ru996_dcm,530
ternion_rud,cell_area_um2,5679.07
ternion_rud,core_area_um2,225172
ternion_rud,die_area_um2,226153
ternion_rud,excepted_endpoints,336
ternion_rud,exceptions,12
ternion_rud,hold_slack_ns,0.017593
ternion_rud,max_delays_ns,11.111
ternion_rud,period_ns,1.111
ternion_rud,power_mw,183.729
ternion_rud,setup_slack_ns,0.058685
ternion_rud,synth_cells,23174
ternion_rud,timed_endpoints,26624
ternion_rud,wire_length_um,756984
ternion_rud_1ghz,bench_edge_residual_millidegrees,643
ternion_rud_1ghz,bench_pilot_loop_cycles,26
ternion_rud_1ghz,bench_symbol_cycles,530
ternion_rud_1ghz,bench_symbol_cycles_4x996_punctured,530
ternion_rud_1ghz,bench_symbol_cycles_mru106_26,119
ternion_rud_1ghz,bench_symbol_cycles_mru106_26_dcm,144
ternion_rud_1ghz,bench_symbol_cycles_mru484_242,425
ternion_rud_1ghz,bench_symbol_cycles_mru484_242_dcm,424
ternion_rud_1ghz,bench_symbol_cycles_mru52_26,86
ternion_rud_1ghz,bench_symbol_cycles_mru52_26_dcm,95
ternion_rud_1ghz,bench_symbol_cycles_ru106,102
ternion_rud_1ghz,bench_symbol_cycles_ru106_dcm,94
ternion_rud_1ghz,bench_symbol_cycles_ru242,165
ternion_rud_1ghz,bench_symbol_cycles_ru242_dcm,234
ternion_rud_1ghz,bench_symbol_cycles_ru26,52
ternion_rud_1ghz,bench_symbol_cycles_ru26_dcm,53
ternion_rud_1ghz,bench_symbol_cycles_ru484,363
ternion_rud_1ghz,bench_symbol_cycles_ru484_dcm,362
ternion_rud_1ghz,bench_symbol_cycles_ru52,70
ternion_rud_1ghz,bench_symbol_cycles_ru52_dcm,75
ternion_rud_1ghz,bench_symbol_cycles_ru996,530
ternion_rud_1ghz,bench_symbol_cycles_ru996_dcm,530
ternion_rud_1ghz,cell_area_um2,5850.66
ternion_rud_1ghz,core_area_um2,225172
ternion_rud_1ghz,die_area_um2,226153
ternion_rud_1ghz,excepted_endpoints,336
ternion_rud_1ghz,exceptions,12
ternion_rud_1ghz,hold_slack_ns,0.017734
ternion_rud_1ghz,max_delays_ns,11
ternion_rud_1ghz,period_ns,1
ternion_rud_1ghz,power_mw,205.332
ternion_rud_1ghz,setup_slack_ns,0.01888
ternion_rud_1ghz,synth_cells,24214
ternion_rud_1ghz,timed_endpoints,26624
ternion_rud_1ghz,wire_length_um,737928
ternion_rud_eco,bench_edge_residual_millidegrees,643
ternion_rud_eco,bench_pilot_loop_cycles,26
ternion_rud_eco,bench_symbol_cycles,530
ternion_rud_eco,bench_symbol_cycles_4x996_punctured,530
ternion_rud_eco,bench_symbol_cycles_mru106_26,119
ternion_rud_eco,bench_symbol_cycles_mru106_26_dcm,144
ternion_rud_eco,bench_symbol_cycles_mru484_242,425
ternion_rud_eco,bench_symbol_cycles_mru484_242_dcm,424
ternion_rud_eco,bench_symbol_cycles_mru52_26,86
ternion_rud_eco,bench_symbol_cycles_mru52_26_dcm,95
ternion_rud_eco,bench_symbol_cycles_ru106,102
ternion_rud_eco,bench_symbol_cycles_ru106_dcm,94
ternion_rud_eco,bench_symbol_cycles_ru242,165
ternion_rud_eco,bench_symbol_cycles_ru242_dcm,234
ternion_rud_eco,bench_symbol_cycles_ru26,52
ternion_rud_eco,bench_symbol_cycles_ru26_dcm,53
ternion_rud_eco,bench_symbol_cycles_ru484,363
ternion_rud_eco,bench_symbol_cycles_ru484_dcm,362
ternion_rud_eco,bench_symbol_cycles_ru52,70
ternion_rud_eco,bench_symbol_cycles_ru52_dcm,75
ternion_rud_eco,bench_symbol_cycles_ru996,530
ternion_rud_eco,bench_symbol_cycles_ru996_dcm,530
ternion_rud_eco,cell_area_um2,5687.37
ternion_rud_eco,core_area_um2,225172
ternion_rud_eco,die_area_um2,226153
ternion_rud_eco,excepted_endpoints,336
ternion_rud_eco,exceptions,12
ternion_rud_eco,hold_slack_ns,0.017593
ternion_rud_eco,max_delays_ns,11.111
ternion_rud_eco,period_ns,1.111
ternion_rud_eco,power_mw,183.733
ternion_rud_eco,setup_slack_ns,0.058639
ternion_rud_eco,synth_cells,23486
ternion_rud_eco,timed_endpoints,26632
ternion_rud_eco,wire_length_um,757917
