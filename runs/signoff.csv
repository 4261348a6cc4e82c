name,figure,value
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
