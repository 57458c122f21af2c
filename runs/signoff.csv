name,figure,value
gbuffer_writer,bench_backpressure_port_use_pct,100
gbuffer_writer,bench_export_rate_pct,50
gbuffer_writer,bench_raw_mixed_rate_pct,100
gbuffer_writer,bench_raw_off_rate_pct,100
gbuffer_writer,bench_raw_raster_rate_pct,100
gbuffer_writer,bench_raw_rate_pct,100
gbuffer_writer,bench_workload_from_ns,2858.9
gbuffer_writer,bench_workload_to_ns,20258.7
gbuffer_writer,cell_area_um2,13250.9
gbuffer_writer,core_area_um2,33238.8
gbuffer_writer,die_area_um2,34047.7
gbuffer_writer,excepted_endpoints,0
gbuffer_writer,exceptions,7
gbuffer_writer,hold_slack_ns,0.003639
gbuffer_writer,period_ns,0.943
gbuffer_writer,power_mw,81.3313
gbuffer_writer,setup_slack_ns,0.028605
gbuffer_writer,synth_cells,71022
gbuffer_writer,timed_endpoints,130481
gbuffer_writer,wire_length_um,622475
