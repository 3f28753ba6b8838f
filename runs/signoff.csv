name,figure,value
erica_pb,bench_cycles,10000
erica_pb,bench_read_latency_cycles,7
erica_pb,bench_served_read_pct,99.27
erica_pb,bench_write_accept_pct,100
erica_pb,cell_area_um2,8739.05
erica_pb,core_area_um2,34643.2
erica_pb,die_area_um2,35548.2
erica_pb,excepted_endpoints,224
erica_pb,exceptions,8
erica_pb,hold_slack_ns,0.001855
erica_pb,max_delays_ns,1.176
erica_pb,period_ns,1.176
erica_pb,power_mw,108.91
erica_pb,setup_slack_ns,0.014086
erica_pb,synth_cells,61832
erica_pb,timed_endpoints,41333
erica_pb,wire_length_um,984084
