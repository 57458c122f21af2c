name,figure,value
gbuffer_writer,bench_backpressure_port_use_pct,100
gbuffer_writer,bench_export_rate_pct,50
gbuffer_writer,bench_raw_mixed_rate_pct,100
gbuffer_writer,bench_raw_off_rate_pct,100
gbuffer_writer,bench_raw_rate_pct,100
gbuffer_writer,bench_workload_from_ns,2873.1
gbuffer_writer,bench_workload_to_ns,20272.9
gbuffer_writer,cell_area_um2,12182.4
gbuffer_writer,core_area_um2,31807.6
gbuffer_writer,die_area_um2,32599
gbuffer_writer,excepted_endpoints,0
gbuffer_writer,exceptions,7
gbuffer_writer,hold_slack_ns,0.003901
gbuffer_writer,period_ns,0.943
gbuffer_writer,power_mw,79.7947
gbuffer_writer,setup_slack_ns,0.029448
gbuffer_writer,synth_cells,67699
gbuffer_writer,timed_endpoints,122304
gbuffer_writer,wire_length_um,556223
