name,figure,value
port_partition,bench_class_mix_a_latency_ns,110.8
port_partition,bench_class_mix_a_tlps_per_flit,4.48
port_partition,bench_class_mix_b_latency_ns,118
port_partition,bench_class_mix_b_tlps_per_flit,4.94
port_partition,bench_class_mix_c_latency_ns,234.6
port_partition,bench_class_mix_c_tlps_per_flit,4.69
port_partition,bench_class_mix_completions_alone_latency_ns,91.6
port_partition,bench_class_mix_completions_alone_tlps_per_flit,4.12
port_partition,bench_class_mix_reads_alone_latency_ns,85.8
port_partition,bench_class_mix_reads_alone_tlps_per_flit,4.52
port_partition,bench_queue_latency_cycles,22
port_partition,cell_area_um2,12513.4
port_partition,core_area_um2,25538
port_partition,die_area_um2,26254.8
port_partition,excepted_endpoints,6448
port_partition,exceptions,16
port_partition,hold_slack_ns,0.002544
port_partition,max_delays_ns,1.9
port_partition,period_ns,1
port_partition,power_mw,41.9884
port_partition,setup_slack_ns,0.011549
port_partition,synth_cells,62079
port_partition,timed_endpoints,72394
port_partition,wire_length_um,538932
