name,figure,value
ide_rx,bench_port_bytes_per_cycle,8
ide_rx,cell_area_um2,5111.53
ide_rx,core_area_um2,135147
ide_rx,die_area_um2,136299
ide_rx,excepted_endpoints,44770
ide_rx,exceptions,13
ide_rx,hold_slack_ns,0.003473
ide_rx,max_delays_ns,26
ide_rx,period_ns,1
ide_rx,power_mw,229.288
ide_rx,setup_slack_ns,0
ide_rx,synth_cells,17418
ide_rx,timed_endpoints,83478
ide_rx,wire_length_um,657321
ide_rx_port,bench_port_bytes_per_cycle,8
ide_rx_port,cell_area_um2,13619.8
ide_rx_port,core_area_um2,31306.2
ide_rx_port,die_area_um2,31695.4
ide_rx_port,excepted_endpoints,62310
ide_rx_port,exceptions,5
ide_rx_port,hold_slack_ns,0.00877
ide_rx_port,max_delays_ns,5
ide_rx_port,period_ns,1
ide_rx_port,power_mw,45.5977
ide_rx_port,setup_slack_ns,0.036736
ide_rx_port,synth_cells,63223
ide_rx_port,timed_endpoints,169931
ide_rx_port,wire_length_um,527336
