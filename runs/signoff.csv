name,figure,value
telde_rtx,bench_ack_to_rtx_cycles,8
telde_rtx,bench_bank_run_rate_permille,502
telde_rtx,bench_event_rate_permille,1000
telde_rtx,bench_send_to_grant_cycles,5
telde_rtx,cell_area_um2,9101.42
telde_rtx,core_area_um2,61006.5
telde_rtx,die_area_um2,63160.6
telde_rtx,excepted_endpoints,240
telde_rtx,exceptions,11
telde_rtx,hold_slack_ns,0.014285
telde_rtx,max_delays_ns,1.2
telde_rtx,period_ns,1.2048
telde_rtx,power_mw,93.5072
telde_rtx,setup_slack_ns,0.055967
telde_rtx,synth_cells,60008
telde_rtx,timed_endpoints,45984
telde_rtx,wire_length_um,1.04602e+06
