name,figure,value
narwhal_hst,bench_landed_msps,400
narwhal_hst,bench_readout_cycles,544
narwhal_hst,cell_area_um2,1.08835e+06
narwhal_hst,core_area_um2,3.85195e+06
narwhal_hst,die_area_um2,3.87273e+06
narwhal_hst,die_aspect,1.4
narwhal_hst,excepted_endpoints,15094
narwhal_hst,exceptions,16
narwhal_hst,hold_slack_ns,0.071183
narwhal_hst,max_delays_ns,33
narwhal_hst,period_ns,8.333
narwhal_hst,power_mw,86.5687
narwhal_hst,setup_slack_ns,0.458751
narwhal_hst,synth_cells,55207
narwhal_hst,timed_endpoints,46065
narwhal_hst,wire_length_um,4.13035e+06
narwhal_hst-readback,bench_landed_msps,400
narwhal_hst-readback,bench_readout_cycles,544
narwhal_hst-readback,cell_area_um2,1.08891e+06
narwhal_hst-readback,core_area_um2,3.85195e+06
narwhal_hst-readback,die_area_um2,3.87273e+06
narwhal_hst-readback,die_aspect,1.4
narwhal_hst-readback,excepted_endpoints,15178
narwhal_hst-readback,exceptions,16
narwhal_hst-readback,hold_slack_ns,0.059803
narwhal_hst-readback,max_delays_ns,33
narwhal_hst-readback,period_ns,8.333
narwhal_hst-readback,power_mw,86.7949
narwhal_hst-readback,setup_slack_ns,0.151787
narwhal_hst-readback,synth_cells,55550
narwhal_hst-readback,timed_endpoints,46231
narwhal_hst-readback,wire_length_um,4.22752e+06
narwhal_hst-sat,bench_landed_msps,400
narwhal_hst-sat,bench_readout_cycles,544
narwhal_hst-sat,cell_area_um2,1.0888e+06
narwhal_hst-sat,core_area_um2,3.85195e+06
narwhal_hst-sat,die_area_um2,3.87273e+06
narwhal_hst-sat,die_aspect,1.4
narwhal_hst-sat,excepted_endpoints,15178
narwhal_hst-sat,exceptions,16
narwhal_hst-sat,hold_slack_ns,0.05972
narwhal_hst-sat,max_delays_ns,33
narwhal_hst-sat,period_ns,8.333
narwhal_hst-sat,power_mw,86.7938
narwhal_hst-sat,setup_slack_ns,0.005178
narwhal_hst-sat,synth_cells,55437
narwhal_hst-sat,timed_endpoints,46231
narwhal_hst-sat,wire_length_um,4.22613e+06
