name,figure,value
ibis_tile,bench_cycles,2209
ibis_tile,bench_data_rate_pm,1000
ibis_tile,bench_snoop_rate_pm,1000
ibis_tile,cell_area_um2,6876.38
ibis_tile,core_area_um2,9464.11
ibis_tile,die_area_um2,9933.82
ibis_tile,excepted_endpoints,0
ibis_tile,exceptions,6
ibis_tile,hold_slack_ns,0.003256
ibis_tile,period_ns,0.714
ibis_tile,power_mw,41.7168
ibis_tile,setup_slack_ns,0.00566
ibis_tile,synth_cells,38735
ibis_tile,timed_endpoints,58449
ibis_tile,wire_length_um,314075
