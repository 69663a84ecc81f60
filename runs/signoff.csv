name,figure,value
port_partition,bench_link_utilization_permille,778
port_partition,bench_queue_latency_cycles,35
port_partition,cell_area_um2,11618.3
port_partition,core_area_um2,24391.5
port_partition,die_area_um2,25090.6
port_partition,excepted_endpoints,6404
port_partition,exceptions,16
port_partition,hold_slack_ns,0.005851
port_partition,max_delays_ns,1.9
port_partition,period_ns,1
port_partition,power_mw,41.7132
port_partition,setup_slack_ns,0.010528
port_partition,synth_cells,58841
port_partition,timed_endpoints,67432
port_partition,wire_length_um,496997
