name,figure,value
stripe,bench_cycles,6035
stripe,bench_link_slot_fill_pct,99.83
stripe,bench_power_from_ns,1776.5
stripe,bench_power_to_ns,5634.5
stripe,bench_rebind_cycles,42
stripe,cell_area_um2,4051.02
stripe,core_area_um2,129638
stripe,die_area_um2,132049
stripe,excepted_endpoints,788
stripe,exceptions,28
stripe,hold_slack_ns,0.004072
stripe,max_delays_ns,1
stripe,period_ns,1
stripe,power_mw,162.192
stripe,setup_slack_ns,0.076145
stripe,synth_cells,14162
stripe,timed_endpoints,28356
stripe,wire_length_um,372591
tile,bench_counting_pass_cycles,990
tile,bench_cycles,5633
tile,bench_power_from_ns,1099
tile,bench_power_to_ns,4999
tile,bench_rebind_cycles,36
tile,cell_area_um2,6271.5
tile,core_area_um2,11054
tile,die_area_um2,11512.8
tile,excepted_endpoints,0
tile,exceptions,4
tile,hold_slack_ns,0.004824
tile,period_ns,1
tile,power_mw,18.7919
tile,setup_slack_ns,0.005641
tile,synth_cells,40035
tile,timed_endpoints,27464
tile,wire_length_um,261304
