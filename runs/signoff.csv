name,figure,value
basanite_xbar,bench_master_read_beats_per_cycle,1
basanite_xbar,bench_master_write_beats_per_cycle,1
basanite_xbar,bench_request_latency_cycles,6
basanite_xbar,bench_single_id_read_beats_per_cycle,0.473
basanite_xbar,bench_slave_read_beats_per_cycle,4
basanite_xbar,bench_slave_write_beats_per_cycle,4
basanite_xbar,cell_area_um2,17547.6
basanite_xbar,core_area_um2,164315
basanite_xbar,die_area_um2,166178
basanite_xbar,excepted_endpoints,0
basanite_xbar,exceptions,3
basanite_xbar,hold_slack_ns,-0.115993
basanite_xbar,period_ns,1
basanite_xbar,power_mw,127.512
basanite_xbar,setup_slack_ns,-0.368769
basanite_xbar,synth_cells,81324
basanite_xbar,timed_endpoints,96445
basanite_xbar,wire_length_um,1.47705e+06
xbar_master,bench_master_read_beats_per_cycle,1
xbar_master,bench_master_write_beats_per_cycle,1
xbar_master,bench_request_latency_cycles,6
xbar_master,bench_single_id_read_beats_per_cycle,0.473
xbar_master,bench_slave_read_beats_per_cycle,4
xbar_master,bench_slave_write_beats_per_cycle,4
xbar_master,cell_area_um2,4547.44
xbar_master,core_area_um2,9805.22
xbar_master,die_area_um2,10251.7
xbar_master,excepted_endpoints,0
xbar_master,exceptions,1
xbar_master,hold_slack_ns,0.004002
xbar_master,period_ns,1
xbar_master,power_mw,11.4455
xbar_master,setup_slack_ns,0.003818
xbar_master,synth_cells,20227
xbar_master,timed_endpoints,36649
xbar_master,wire_length_um,157983
