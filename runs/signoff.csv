name,figure,value
tsa,bench_spectrum_cycles,256
tsa,cell_area_um2,1.06563e+06
tsa,core_area_um2,2.07718e+06
tsa,die_area_um2,2.16735e+06
tsa,excepted_endpoints,884
tsa,exceptions,32
tsa,hold_slack_ns,0.051129
tsa,max_delays_ns,27.272
tsa,period_ns,7.272
tsa,power_mw,147.06
tsa,setup_slack_ns,0.04515
tsa,synth_cells,47118
tsa,timed_endpoints,38684
tsa,wire_length_um,2.22569e+06
tsa_fast,bench_spectrum_cycles,256
tsa_fast,cell_area_um2,1.07479e+06
tsa_fast,core_area_um2,2.07718e+06
tsa_fast,die_area_um2,2.16735e+06
tsa_fast,excepted_endpoints,890
tsa_fast,exceptions,32
tsa_fast,hold_slack_ns,0.030025
tsa_fast,max_delays_ns,26.666
tsa_fast,period_ns,6.666
tsa_fast,power_mw,160.573
tsa_fast,setup_slack_ns,0.16092
tsa_fast,synth_cells,47443
tsa_fast,timed_endpoints,39698
tsa_fast,wire_length_um,2.23653e+06
tsa_final,bench_spectrum_cycles,256
tsa_final,cell_area_um2,1.12908e+06
tsa_final,core_area_um2,2.07718e+06
tsa_final,die_area_um2,2.16735e+06
tsa_final,excepted_endpoints,990
tsa_final,exceptions,32
tsa_final,hold_slack_ns,0.058116
tsa_final,max_delays_ns,27.272
tsa_final,period_ns,7.272
tsa_final,power_mw,150.366
tsa_final,setup_slack_ns,0.014181
tsa_final,synth_cells,50546
tsa_final,timed_endpoints,40044
tsa_final,wire_length_um,2.42025e+06
tsa_final_m1,bench_spectrum_cycles,256
tsa_final_m1,cell_area_um2,1.12908e+06
tsa_final_m1,core_area_um2,2.07718e+06
tsa_final_m1,die_area_um2,2.16735e+06
tsa_final_m1,excepted_endpoints,990
tsa_final_m1,exceptions,32
tsa_final_m1,hold_slack_ns,0.058116
tsa_final_m1,max_delays_ns,27.272
tsa_final_m1,period_ns,7.272
tsa_final_m1,power_mw,150.379
tsa_final_m1,setup_slack_ns,0.011775
tsa_final_m1,synth_cells,50428
tsa_final_m1,timed_endpoints,40044
tsa_final_m1,wire_length_um,2.43003e+06
tsa_lp,bench_spectrum_cycles,256
tsa_lp,cell_area_um2,1.08052e+06
tsa_lp,core_area_um2,2.07718e+06
tsa_lp,die_area_um2,2.16735e+06
tsa_lp,excepted_endpoints,900
tsa_lp,exceptions,32
tsa_lp,hold_slack_ns,0.030488
tsa_lp,max_delays_ns,27.272
tsa_lp,period_ns,7.272
tsa_lp,power_mw,83.6247
tsa_lp,setup_slack_ns,0.07915
tsa_lp,synth_cells,47744
tsa_lp,timed_endpoints,39246
tsa_lp,wire_length_um,2.26112e+06
