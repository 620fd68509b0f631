name,figure,value
rotorua_ude,bench_alt_dma_beats_per_kcycle,1000
rotorua_ude,bench_alt_rx_beats_per_kcycle,1000
rotorua_ude,bench_cycles,11992
rotorua_ude,bench_dma_beats_per_kcycle,1000
rotorua_ude,bench_mcast16_4k_write_port_cycles,2080
rotorua_ude,bench_mcast16_cycles,182
rotorua_ude,bench_mcast16_port_bound,160
rotorua_ude,bench_mcast16_write_port_cycles,160
rotorua_ude,bench_mcast1_cycles,32
rotorua_ude,bench_ring_index_flood_cycles,9
rotorua_ude,bench_ring_index_idle_cycles,7
rotorua_ude,bench_rx_beats_per_kcycle,1000
rotorua_ude,bench_tx_beats_per_kcycle,1000
rotorua_ude,bench_tx_burst_cycles_32_headers,64
rotorua_ude,cell_area_um2,8469.14
rotorua_ude,core_area_um2,56094.9
rotorua_ude,die_area_um2,56162.6
rotorua_ude,excepted_endpoints,624
rotorua_ude,exceptions,10
rotorua_ude,hold_slack_ns,0.004122
rotorua_ude,max_delays_ns,1.176
rotorua_ude,period_ns,1.176
rotorua_ude,power_mw,98.474
rotorua_ude,setup_slack_ns,0.138368
rotorua_ude,synth_cells,40945
rotorua_ude,timed_endpoints,56373
rotorua_ude,wire_length_um,578467
rotorua_ude_1000,bench_alt_dma_beats_per_kcycle,1000
rotorua_ude_1000,bench_alt_rx_beats_per_kcycle,1000
rotorua_ude_1000,bench_cycles,12471
rotorua_ude_1000,bench_dma_beats_per_kcycle,1000
rotorua_ude_1000,bench_mcast16_4k_write_port_cycles,2080
rotorua_ude_1000,bench_mcast16_cycles,182
rotorua_ude_1000,bench_mcast16_port_bound,160
rotorua_ude_1000,bench_mcast16_write_port_cycles,160
rotorua_ude_1000,bench_mcast1_cycles,32
rotorua_ude_1000,bench_ring_index_flood_cycles,8
rotorua_ude_1000,bench_ring_index_idle_cycles,7
rotorua_ude_1000,bench_rx_beats_per_kcycle,1000
rotorua_ude_1000,bench_tx_beats_per_kcycle,1000
rotorua_ude_1000,bench_tx_burst_cycles_32_headers,64
rotorua_ude_1000,cell_area_um2,8463.54
rotorua_ude_1000,core_area_um2,56094.9
rotorua_ude_1000,die_area_um2,56162.6
rotorua_ude_1000,excepted_endpoints,624
rotorua_ude_1000,exceptions,10
rotorua_ude_1000,hold_slack_ns,0.004971
rotorua_ude_1000,max_delays_ns,1
rotorua_ude_1000,period_ns,1
rotorua_ude_1000,power_mw,114.939
rotorua_ude_1000,setup_slack_ns,0.089676
rotorua_ude_1000,synth_cells,41353
rotorua_ude_1000,timed_endpoints,56375
rotorua_ude_1000,wire_length_um,578982
rotorua_ude_1000_mtu,bench_alt_dma_beats_per_kcycle,1000
rotorua_ude_1000_mtu,bench_alt_rx_beats_per_kcycle,1000
rotorua_ude_1000_mtu,bench_cycles,12471
rotorua_ude_1000_mtu,bench_dma_beats_per_kcycle,1000
rotorua_ude_1000_mtu,bench_mcast16_4k_write_port_cycles,2080
rotorua_ude_1000_mtu,bench_mcast16_cycles,182
rotorua_ude_1000_mtu,bench_mcast16_port_bound,160
rotorua_ude_1000_mtu,bench_mcast16_write_port_cycles,160
rotorua_ude_1000_mtu,bench_mcast1_cycles,32
rotorua_ude_1000_mtu,bench_ring_index_flood_cycles,8
rotorua_ude_1000_mtu,bench_ring_index_idle_cycles,7
rotorua_ude_1000_mtu,bench_rx_beats_per_kcycle,1000
rotorua_ude_1000_mtu,bench_tx_beats_per_kcycle,1000
rotorua_ude_1000_mtu,bench_tx_burst_cycles_32_headers,64
rotorua_ude_1000_mtu,cell_area_um2,8463.54
rotorua_ude_1000_mtu,core_area_um2,56094.9
rotorua_ude_1000_mtu,die_area_um2,56162.6
rotorua_ude_1000_mtu,excepted_endpoints,624
rotorua_ude_1000_mtu,exceptions,10
rotorua_ude_1000_mtu,hold_slack_ns,0.005175
rotorua_ude_1000_mtu,max_delays_ns,1
rotorua_ude_1000_mtu,period_ns,1
rotorua_ude_1000_mtu,power_mw,114.947
rotorua_ude_1000_mtu,setup_slack_ns,0.0446
rotorua_ude_1000_mtu,synth_cells,41181
rotorua_ude_1000_mtu,timed_endpoints,56375
rotorua_ude_1000_mtu,wire_length_um,581077
rotorua_ude_ah512,bench_alt_dma_beats_per_kcycle,1000
rotorua_ude_ah512,bench_alt_rx_beats_per_kcycle,1000
rotorua_ude_ah512,bench_cycles,11992
rotorua_ude_ah512,bench_dma_beats_per_kcycle,1000
rotorua_ude_ah512,bench_mcast16_4k_write_port_cycles,2080
rotorua_ude_ah512,bench_mcast16_cycles,182
rotorua_ude_ah512,bench_mcast16_port_bound,160
rotorua_ude_ah512,bench_mcast16_write_port_cycles,160
rotorua_ude_ah512,bench_mcast1_cycles,32
rotorua_ude_ah512,bench_ring_index_flood_cycles,9
rotorua_ude_ah512,bench_ring_index_idle_cycles,7
rotorua_ude_ah512,bench_rx_beats_per_kcycle,1000
rotorua_ude_ah512,bench_tx_beats_per_kcycle,1000
rotorua_ude_ah512,bench_tx_burst_cycles_32_headers,64
rotorua_ude_ah512,cell_area_um2,7881.36
rotorua_ude_ah512,core_area_um2,56094.9
rotorua_ude_ah512,die_area_um2,56162.6
rotorua_ude_ah512,excepted_endpoints,624
rotorua_ude_ah512,exceptions,10
rotorua_ude_ah512,hold_slack_ns,0.002562
rotorua_ude_ah512,max_delays_ns,1.176
rotorua_ude_ah512,period_ns,1.176
rotorua_ude_ah512,power_mw,65.1719
rotorua_ude_ah512,setup_slack_ns,0.081835
rotorua_ude_ah512,synth_cells,32091
rotorua_ude_ah512,timed_endpoints,54349
rotorua_ude_ah512,wire_length_um,551198
rotorua_ude_eco,bench_alt_dma_beats_per_kcycle,1000
rotorua_ude_eco,bench_alt_rx_beats_per_kcycle,1000
rotorua_ude_eco,bench_cycles,11992
rotorua_ude_eco,bench_dma_beats_per_kcycle,1000
rotorua_ude_eco,bench_mcast16_4k_write_port_cycles,2080
rotorua_ude_eco,bench_mcast16_cycles,182
rotorua_ude_eco,bench_mcast16_port_bound,160
rotorua_ude_eco,bench_mcast16_write_port_cycles,160
rotorua_ude_eco,bench_mcast1_cycles,32
rotorua_ude_eco,bench_ring_index_flood_cycles,9
rotorua_ude_eco,bench_ring_index_idle_cycles,7
rotorua_ude_eco,bench_rx_beats_per_kcycle,1000
rotorua_ude_eco,bench_tx_beats_per_kcycle,1000
rotorua_ude_eco,bench_tx_burst_cycles_32_headers,64
rotorua_ude_eco,cell_area_um2,8475.44
rotorua_ude_eco,core_area_um2,56094.9
rotorua_ude_eco,die_area_um2,56162.6
rotorua_ude_eco,eco_cells_added_or_moved,54
rotorua_ude_eco,excepted_endpoints,624
rotorua_ude_eco,exceptions,10
rotorua_ude_eco,hold_slack_ns,0.004131
rotorua_ude_eco,max_delays_ns,1.176
rotorua_ude_eco,period_ns,1.176
rotorua_ude_eco,power_mw,98.4777
rotorua_ude_eco,setup_slack_ns,0.125583
rotorua_ude_eco,synth_cells,41841
rotorua_ude_eco,timed_endpoints,56375
rotorua_ude_eco,wire_length_um,583748
rotorua_ude_lp,bench_alt_dma_beats_per_kcycle,1000
rotorua_ude_lp,bench_alt_rx_beats_per_kcycle,1000
rotorua_ude_lp,bench_cycles,11992
rotorua_ude_lp,bench_dma_beats_per_kcycle,1000
rotorua_ude_lp,bench_mcast16_4k_write_port_cycles,2080
rotorua_ude_lp,bench_mcast16_cycles,182
rotorua_ude_lp,bench_mcast16_port_bound,160
rotorua_ude_lp,bench_mcast16_write_port_cycles,160
rotorua_ude_lp,bench_mcast1_cycles,32
rotorua_ude_lp,bench_ring_index_flood_cycles,9
rotorua_ude_lp,bench_ring_index_idle_cycles,7
rotorua_ude_lp,bench_rx_beats_per_kcycle,1000
rotorua_ude_lp,bench_tx_beats_per_kcycle,1000
rotorua_ude_lp,bench_tx_burst_cycles_32_headers,64
rotorua_ude_lp,cell_area_um2,7913.02
rotorua_ude_lp,core_area_um2,56094.9
rotorua_ude_lp,die_area_um2,56162.6
rotorua_ude_lp,excepted_endpoints,624
rotorua_ude_lp,exceptions,10
rotorua_ude_lp,hold_slack_ns,0.005328
rotorua_ude_lp,max_delays_ns,1.176
rotorua_ude_lp,period_ns,1.176
rotorua_ude_lp,power_mw,62.5149
rotorua_ude_lp,setup_slack_ns,0.075344
rotorua_ude_lp,synth_cells,32711
rotorua_ude_lp,timed_endpoints,54111
rotorua_ude_lp,wire_length_um,544297
rotorua_ude_rect,bench_alt_dma_beats_per_kcycle,1000
rotorua_ude_rect,bench_alt_rx_beats_per_kcycle,1000
rotorua_ude_rect,bench_cycles,11992
rotorua_ude_rect,bench_dma_beats_per_kcycle,1000
rotorua_ude_rect,bench_mcast16_4k_write_port_cycles,2080
rotorua_ude_rect,bench_mcast16_cycles,182
rotorua_ude_rect,bench_mcast16_port_bound,160
rotorua_ude_rect,bench_mcast16_write_port_cycles,160
rotorua_ude_rect,bench_mcast1_cycles,32
rotorua_ude_rect,bench_ring_index_flood_cycles,9
rotorua_ude_rect,bench_ring_index_idle_cycles,7
rotorua_ude_rect,bench_rx_beats_per_kcycle,1000
rotorua_ude_rect,bench_tx_beats_per_kcycle,1000
rotorua_ude_rect,bench_tx_burst_cycles_32_headers,64
rotorua_ude_rect,cell_area_um2,7889.47
rotorua_ude_rect,core_area_um2,38001.5
rotorua_ude_rect,die_area_um2,38054.2
rotorua_ude_rect,excepted_endpoints,624
rotorua_ude_rect,exceptions,10
rotorua_ude_rect,hold_slack_ns,0.00128
rotorua_ude_rect,max_delays_ns,1.176
rotorua_ude_rect,period_ns,1.176
rotorua_ude_rect,power_mw,62.636
rotorua_ude_rect,setup_slack_ns,0.135782
rotorua_ude_rect,synth_cells,32711
rotorua_ude_rect,timed_endpoints,54111
rotorua_ude_rect,wire_length_um,544314
