name,figure,value
port_partition,bench_link_utilization_permille,789
port_partition,bench_queue_latency_cycles,42
port_partition,cell_area_um2,11611.7
port_partition,core_area_um2,24293.6
port_partition,die_area_um2,24997.4
port_partition,excepted_endpoints,6232
port_partition,exceptions,16
port_partition,hold_slack_ns,0.006499
port_partition,max_delays_ns,1.9
port_partition,period_ns,1
port_partition,power_mw,41.8148
port_partition,setup_slack_ns,0.008894
port_partition,synth_cells,58385
port_partition,timed_endpoints,67242
port_partition,wire_length_um,494605
