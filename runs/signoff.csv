name,figure,value
onagadori_dsp,bench_cycles,30369
onagadori_dsp,bench_fir_macs_per_cycle,3.9948
onagadori_dsp,bench_mac_lanes,2
onagadori_dsp,cell_area_um2,1.54643e+06
onagadori_dsp,core_area_um2,3.57958e+06
onagadori_dsp,die_area_um2,3.66445e+06
onagadori_dsp,excepted_endpoints,178
onagadori_dsp,exceptions,9
onagadori_dsp,hold_slack_ns,0.058096
onagadori_dsp,mac_efficiency,0.9987
onagadori_dsp,max_delays_ns,8
onagadori_dsp,period_ns,8
onagadori_dsp,power_mw,40.0439
onagadori_dsp,setup_slack_ns,0.292351
onagadori_dsp,synth_cells,94038
onagadori_dsp,timed_endpoints,68173
onagadori_dsp,wire_length_um,5.99768e+06
