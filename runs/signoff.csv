name,figure,value
ide_rx_port,bench_port_bytes_per_cycle,8
ide_rx_port,cell_area_um2,14107.9
ide_rx_port,core_area_um2,28352.3
ide_rx_port,die_area_um2,28722.5
ide_rx_port,excepted_endpoints,62310
ide_rx_port,exceptions,5
ide_rx_port,hold_slack_ns,0.007471
ide_rx_port,max_delays_ns,5
ide_rx_port,period_ns,1
ide_rx_port,power_mw,45.8342
ide_rx_port,setup_slack_ns,0.046217
ide_rx_port,synth_cells,63223
ide_rx_port,timed_endpoints,169938
ide_rx_port,wire_length_um,548894
