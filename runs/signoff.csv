name,figure,value
ibis_tile,bench_cycles,2215
ibis_tile,bench_data_rate_pm,1000
ibis_tile,bench_snoop_rate_pm,1000
ibis_tile,bench_virus_cl_din_pm,1000
ibis_tile,bench_virus_cl_dout_pm,1000
ibis_tile,bench_virus_cl_req_pm,125
ibis_tile,bench_virus_cl_rpt_pm,1000
ibis_tile,bench_virus_cl_rsp_pm,875
ibis_tile,bench_virus_cl_snp_pm,1000
ibis_tile,bench_virus_counter_hits_per_1000_snoops,1000
ibis_tile,bench_virus_data_slots_ccw_pm,1000
ibis_tile,bench_virus_data_slots_cw_pm,1000
ibis_tile,bench_virus_data_toggle_pm,1000
ibis_tile,bench_virus_gates_open_pm,1000
ibis_tile,bench_virus_run_holes,0
ibis_tile,bench_virus_snoop_slots_pm,1000
ibis_tile,bench_virus_window_holes,0
ibis_tile,bench_window_end_ns,1380.16
ibis_tile,bench_window_start_ns,666.162
ibis_tile,cell_area_um2,6884.47
ibis_tile,core_area_um2,9525.65
ibis_tile,die_area_um2,9996.65
ibis_tile,excepted_endpoints,0
ibis_tile,exceptions,6
ibis_tile,hold_slack_ns,0.005718
ibis_tile,period_ns,0.714
ibis_tile,power_mw,54.4869
ibis_tile,setup_slack_ns,0.005608
ibis_tile,synth_cells,38505
ibis_tile,timed_endpoints,58899
ibis_tile,wire_length_um,307979
ibis_top,bench_cycles,7480
ibis_top,bench_data_rate_pm,1000
ibis_top,bench_snoop_rate_pm,1000
ibis_top,bench_virus_cl_din_pm,1000
ibis_top,bench_virus_cl_dout_pm,1000
ibis_top,bench_virus_cl_req_pm,1001
ibis_top,bench_virus_cl_rpt_pm,1000
ibis_top,bench_virus_cl_rsp_pm,859
ibis_top,bench_virus_cl_snp_pm,1000
ibis_top,bench_virus_counter_hits_per_1000_snoops,7000
ibis_top,bench_virus_data_slots_ccw_pm,1000
ibis_top,bench_virus_data_slots_cw_pm,1000
ibis_top,bench_virus_data_toggle_pm,1000
ibis_top,bench_virus_gates_open_pm,1000
ibis_top,bench_virus_run_holes,1
ibis_top,bench_virus_snoop_slots_pm,1000
ibis_top,bench_virus_window_holes,0
ibis_top,bench_window_end_ns,2953.1
ibis_top,bench_window_start_ns,1525.1
ibis_top,cell_area_um2,11158.8
ibis_top,core_area_um2,107698
ibis_top,die_area_um2,202265
ibis_top,excepted_endpoints,718
ibis_top,exceptions,14
ibis_top,hold_slack_ns,0.004493
ibis_top,max_delays_ns,0.714
ibis_top,period_ns,0.714
ibis_top,power_mw,615.946
ibis_top,setup_slack_ns,0.019928
ibis_top,synth_cells,32664
ibis_top,timed_endpoints,108047
ibis_top,wire_length_um,2.63393e+06
