name,figure,value
ide_rx,bench_port_bytes_per_cycle,8
ide_rx,cell_area_um2,5210.79
ide_rx,core_area_um2,152409
ide_rx,die_area_um2,153620
ide_rx,excepted_endpoints,44784
ide_rx,exceptions,14
ide_rx,hold_slack_ns,0.002865
ide_rx,max_delays_ns,26.3
ide_rx,period_ns,1
ide_rx,power_mw,229.301
ide_rx,setup_slack_ns,0
ide_rx,synth_cells,17397
ide_rx,timed_endpoints,83495
ide_rx,wire_length_um,667521
ide_rx_port,bench_port_bytes_per_cycle,8
ide_rx_port,cell_area_um2,13479.3
ide_rx_port,core_area_um2,31306.2
ide_rx_port,die_area_um2,31695.4
ide_rx_port,excepted_endpoints,62313
ide_rx_port,exceptions,5
ide_rx_port,hold_slack_ns,0.009602
ide_rx_port,max_delays_ns,5
ide_rx_port,period_ns,1
ide_rx_port,power_mw,45.4811
ide_rx_port,setup_slack_ns,0.049633
ide_rx_port,synth_cells,63329
ide_rx_port,timed_endpoints,169946
ide_rx_port,wire_length_um,508878
