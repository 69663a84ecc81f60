name,figure,value
port_partition,bench_queue_latency_cycles,22
port_partition,cell_area_um2,12443
port_partition,core_area_um2,25435.7
port_partition,die_area_um2,26157.3
port_partition,excepted_endpoints,6476
port_partition,exceptions,16
port_partition,hold_slack_ns,0.00523
port_partition,max_delays_ns,1.9
port_partition,period_ns,1
port_partition,setup_slack_ns,0.000271
port_partition,synth_cells,61335
port_partition,timed_endpoints,72136
port_partition,wire_length_um,531651
