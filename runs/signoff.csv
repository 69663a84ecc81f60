name,figure,value
port_partition,bench_link_utilization_permille,802
port_partition,bench_queue_latency_cycles,22
port_partition,cell_area_um2,11786.8
port_partition,core_area_um2,24629.3
port_partition,die_area_um2,25332.5
port_partition,excepted_endpoints,6428
port_partition,exceptions,16
port_partition,hold_slack_ns,0.00524
port_partition,max_delays_ns,1.9
port_partition,period_ns,1
port_partition,power_mw,42.7748
port_partition,setup_slack_ns,0.01047
port_partition,synth_cells,59989
port_partition,timed_endpoints,67956
port_partition,wire_length_um,503666
