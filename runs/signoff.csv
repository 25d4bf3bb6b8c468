name,figure,value
acl_bank-func,bench_latency_cycles,33
acl_bank-func,bench_mpps,531.35
acl_bank-func,bench_shift_from_ns,18970.3
acl_bank-func,bench_shift_to_ns,20470.3
acl_bank-func,bench_stream_from_ns,18733
acl_bank-func,bench_stream_to_ns,22464.1
acl_bank-func,cell_area_um2,3637.81
acl_bank-func,core_area_um2,50385.3
acl_bank-func,die_area_um2,51232.1
acl_bank-func,excepted_endpoints,0
acl_bank-func,exceptions,2
acl_bank-func,hold_slack_ns,0.005712
acl_bank-func,period_ns,0.941
acl_bank-func,power_mw,70.2322
acl_bank-func,setup_slack_ns,0.019726
acl_bank-func,synth_cells,17088
acl_bank-func,timed_endpoints,58822
acl_bank-func,wire_length_um,345848
acl_bank-shift,power_mw,20.367
acl_slice-func,bench_latency_cycles,33
acl_slice-func,bench_mpps,531.35
acl_slice-func,bench_shift_from_ns,18970.3
acl_slice-func,bench_shift_to_ns,20470.3
acl_slice-func,bench_stream_from_ns,18733
acl_slice-func,bench_stream_to_ns,22464.1
acl_slice-func,cell_area_um2,1856.49
acl_slice-func,core_area_um2,578087
acl_slice-func,die_area_um2,579730
acl_slice-func,excepted_endpoints,6
acl_slice-func,exceptions,10
acl_slice-func,hold_slack_ns,0.001332
acl_slice-func,max_delays_ns,0.941
acl_slice-func,period_ns,0.941
acl_slice-func,power_mw,336.219
acl_slice-func,setup_slack_ns,0.005115
acl_slice-func,synth_cells,7634
acl_slice-func,timed_endpoints,18489
acl_slice-func,wire_length_um,381940
acl_slice-shift,power_mw,13.9391
