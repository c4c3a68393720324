name,figure,value
ddc_rx,bench_carrier_rate_pct,100
ddc_rx,bench_cycles,40354
ddc_rx,bench_window_end_ns,469208
ddc_rx,bench_window_start_ns,104648
ddc_rx,cell_area_um2,754731
ddc_rx,core_area_um2,6.87551e+06
ddc_rx,die_area_um2,6.9878e+06
ddc_rx,excepted_endpoints,8038
ddc_rx,exceptions,13
ddc_rx,hold_slack_ns,0.036006
ddc_rx,max_delays_ns,63.0208
ddc_rx,period_ns,13.0208
ddc_rx,power_mw,207.431
ddc_rx,setup_slack_ns,0.345107
ddc_rx,synth_cells,48466
ddc_rx,timed_endpoints,41433
ddc_rx,wire_length_um,3.29685e+06
ddc_rx_revb,bench_carrier_rate_pct,100
ddc_rx_revb,bench_cycles,40354
ddc_rx_revb,bench_window_end_ns,469208
ddc_rx_revb,bench_window_start_ns,104648
ddc_rx_revb,cell_area_um2,755322
ddc_rx_revb,core_area_um2,6.87551e+06
ddc_rx_revb,die_area_um2,6.9878e+06
ddc_rx_revb,excepted_endpoints,8064
ddc_rx_revb,exceptions,13
ddc_rx_revb,hold_slack_ns,0.036006
ddc_rx_revb,max_delays_ns,63.0208
ddc_rx_revb,period_ns,13.0208
ddc_rx_revb,power_mw,207.496
ddc_rx_revb,setup_slack_ns,0.345826
ddc_rx_revb,synth_cells,48576
ddc_rx_revb,timed_endpoints,41511
ddc_rx_revb,wire_length_um,3.29853e+06
