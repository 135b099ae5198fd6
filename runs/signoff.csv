name,figure,value
dazaifu_mac,bench_limb_products_per_cycle,1
dazaifu_mac,bench_product_cycles,4096
dazaifu_mac,cell_area_um2,9681.95
dazaifu_mac,core_area_um2,57106.9
dazaifu_mac,die_area_um2,59234.5
dazaifu_mac,excepted_endpoints,2
dazaifu_mac,exceptions,6
dazaifu_mac,hold_slack_ns,0.002811
dazaifu_mac,max_delays_ns,0.909
dazaifu_mac,period_ns,0.909
dazaifu_mac,power_mw,169.751
dazaifu_mac,setup_slack_ns,0.009189
dazaifu_mac,synth_cells,62401
dazaifu_mac,timed_endpoints,48472
dazaifu_mac,wire_length_um,648784
