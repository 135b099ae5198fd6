name,figure,value
dazaifu_mac,bench_limb_products_per_cycle,1
dazaifu_mac,bench_product_cycles,4096
dazaifu_mac,cell_area_um2,9630.09
dazaifu_mac,core_area_um2,57106.9
dazaifu_mac,die_area_um2,59234.5
dazaifu_mac,excepted_endpoints,2
dazaifu_mac,exceptions,6
dazaifu_mac,hold_slack_ns,0.008078
dazaifu_mac,max_delays_ns,0.909
dazaifu_mac,period_ns,0.909
dazaifu_mac,power_mw,169.159
dazaifu_mac,setup_slack_ns,0.01222
dazaifu_mac,synth_cells,62261
dazaifu_mac,timed_endpoints,48528
dazaifu_mac,wire_length_um,645842
dazaifu_mac_1g2,bench_limb_products_per_cycle,1
dazaifu_mac_1g2,bench_product_cycles,4096
dazaifu_mac_1g2,cell_area_um2,9631.39
dazaifu_mac_1g2,core_area_um2,57106.9
dazaifu_mac_1g2,die_area_um2,59234.5
dazaifu_mac_1g2,excepted_endpoints,2
dazaifu_mac_1g2,exceptions,6
dazaifu_mac_1g2,hold_slack_ns,0.008085
dazaifu_mac_1g2,max_delays_ns,0.833
dazaifu_mac_1g2,period_ns,0.833
dazaifu_mac_1g2,power_mw,184.35
dazaifu_mac_1g2,setup_slack_ns,0.00605
dazaifu_mac_1g2,synth_cells,62261
dazaifu_mac_1g2,timed_endpoints,48528
dazaifu_mac_1g2,wire_length_um,646159
