name,figure,value
fabric_router,bench_latency_cycles,7
fabric_router,bench_port_slots_per_cycle,1
fabric_router,cell_area_um2,12032.6
fabric_router,core_area_um2,33361.5
fabric_router,die_area_um2,34226.3
fabric_router,excepted_endpoints,0
fabric_router,exceptions,6
fabric_router,hold_slack_ns,0.014099
fabric_router,period_ns,1.111
fabric_router,power_mw,91.5393
fabric_router,setup_slack_ns,0.04699
fabric_router,synth_cells,65712
fabric_router,timed_endpoints,63512
fabric_router,wire_length_um,610119
fabric_router-2.0,bench_latency_cycles,7
fabric_router-2.0,bench_port_slots_per_cycle,1
fabric_router-2.0,cell_area_um2,12162.7
fabric_router-2.0,core_area_um2,33361.5
fabric_router-2.0,die_area_um2,34226.3
fabric_router-2.0,excepted_endpoints,0
fabric_router-2.0,exceptions,6
fabric_router-2.0,hold_slack_ns,0.012271
fabric_router-2.0,period_ns,1.111
fabric_router-2.0,power_mw,91.5056
fabric_router-2.0,setup_slack_ns,0.030899
fabric_router-2.0,synth_cells,65846
fabric_router-2.0,timed_endpoints,63512
fabric_router-2.0,wire_length_um,597040
fabric_router-2.1,bench_latency_cycles,7
fabric_router-2.1,bench_port_slots_per_cycle,1
fabric_router-2.1,cell_area_um2,12162.7
fabric_router-2.1,core_area_um2,33361.5
fabric_router-2.1,die_area_um2,34226.3
fabric_router-2.1,excepted_endpoints,0
fabric_router-2.1,exceptions,6
fabric_router-2.1,hold_slack_ns,0.012271
fabric_router-2.1,period_ns,1.111
fabric_router-2.1,power_mw,91.5117
fabric_router-2.1,setup_slack_ns,0.030683
fabric_router-2.1,synth_cells,66195
fabric_router-2.1,timed_endpoints,63516
fabric_router-2.1,wire_length_um,597826
fabric_router-2.2,bench_latency_cycles,7
fabric_router-2.2,bench_port_slots_per_cycle,1
fabric_router-2.2,cell_area_um2,12243
fabric_router-2.2,core_area_um2,33361.5
fabric_router-2.2,die_area_um2,34226.3
fabric_router-2.2,excepted_endpoints,0
fabric_router-2.2,exceptions,6
fabric_router-2.2,hold_slack_ns,0.014215
fabric_router-2.2,period_ns,1.111
fabric_router-2.2,power_mw,91.7258
fabric_router-2.2,setup_slack_ns,0.037043
fabric_router-2.2,synth_cells,65592
fabric_router-2.2,timed_endpoints,63772
fabric_router-2.2,wire_length_um,605768
fabric_router-3.0,bench_latency_cycles,7
fabric_router-3.0,bench_port_slots_per_cycle,1
fabric_router-3.0,cell_area_um2,12289.6
fabric_router-3.0,core_area_um2,33361.5
fabric_router-3.0,die_area_um2,34226.3
fabric_router-3.0,excepted_endpoints,0
fabric_router-3.0,exceptions,6
fabric_router-3.0,hold_slack_ns,0.013187
fabric_router-3.0,period_ns,1
fabric_router-3.0,power_mw,99.5935
fabric_router-3.0,setup_slack_ns,0.042666
fabric_router-3.0,synth_cells,66152
fabric_router-3.0,timed_endpoints,63516
fabric_router-3.0,wire_length_um,607265
fabric_router-3.1,bench_latency_cycles,7
fabric_router-3.1,bench_port_slots_per_cycle,1
fabric_router-3.1,cell_area_um2,12468.4
fabric_router-3.1,core_area_um2,33361.5
fabric_router-3.1,die_area_um2,34226.3
fabric_router-3.1,excepted_endpoints,0
fabric_router-3.1,exceptions,6
fabric_router-3.1,hold_slack_ns,0.013776
fabric_router-3.1,period_ns,1
fabric_router-3.1,power_mw,99.9516
fabric_router-3.1,setup_slack_ns,0.043797
fabric_router-3.1,synth_cells,67024
fabric_router-3.1,timed_endpoints,63772
fabric_router-3.1,wire_length_um,613083
fabric_router-rev1,bench_latency_cycles,7
fabric_router-rev1,bench_port_slots_per_cycle,1
fabric_router-rev1,cell_area_um2,12033.1
fabric_router-rev1,core_area_um2,33361.5
fabric_router-rev1,die_area_um2,34226.3
fabric_router-rev1,excepted_endpoints,0
fabric_router-rev1,exceptions,6
fabric_router-rev1,hold_slack_ns,0.014099
fabric_router-rev1,period_ns,1.111
fabric_router-rev1,power_mw,91.528
fabric_router-rev1,setup_slack_ns,0.011714
fabric_router-rev1,synth_cells,65846
fabric_router-rev1,timed_endpoints,63512
fabric_router-rev1,wire_length_um,610208
