name,figure,value
onagadori_dsp,bench_cycles,30369
onagadori_dsp,bench_fir_macs_per_cycle,3.9948
onagadori_dsp,bench_mac_lanes,2
onagadori_dsp,cell_area_um2,1.55756e+06
onagadori_dsp,core_area_um2,3.57958e+06
onagadori_dsp,die_area_um2,3.66445e+06
onagadori_dsp,excepted_endpoints,178
onagadori_dsp,exceptions,9
onagadori_dsp,hold_slack_ns,0.048641
onagadori_dsp,mac_efficiency,0.9987
onagadori_dsp,max_delays_ns,8
onagadori_dsp,period_ns,8
onagadori_dsp,power_mw,40.5964
onagadori_dsp,setup_slack_ns,0.416517
onagadori_dsp,synth_cells,94143
onagadori_dsp,timed_endpoints,68334
onagadori_dsp,wire_length_um,6.129e+06
onagadori_dsp_eco,bench_cycles,30369
onagadori_dsp_eco,bench_fir_macs_per_cycle,3.9948
onagadori_dsp_eco,bench_mac_lanes,2
onagadori_dsp_eco,cell_area_um2,1.68477e+06
onagadori_dsp_eco,core_area_um2,3.57958e+06
onagadori_dsp_eco,die_area_um2,3.66445e+06
onagadori_dsp_eco,excepted_endpoints,178
onagadori_dsp_eco,exceptions,9
onagadori_dsp_eco,hold_slack_ns,0.044481
onagadori_dsp_eco,mac_efficiency,0.9987
onagadori_dsp_eco,max_delays_ns,8
onagadori_dsp_eco,period_ns,8
onagadori_dsp_eco,power_mw,41.2895
onagadori_dsp_eco,setup_slack_ns,0.06236
onagadori_dsp_eco,synth_cells,94143
onagadori_dsp_eco,timed_endpoints,68334
onagadori_dsp_eco,wire_length_um,6.37272e+06
onagadori_dsp_l4,bench_cycles,30373
onagadori_dsp_l4,bench_fir_macs_per_cycle,7.9896
onagadori_dsp_l4,bench_mac_lanes,4
onagadori_dsp_l4,cell_area_um2,2.07536e+06
onagadori_dsp_l4,core_area_um2,4.33148e+06
onagadori_dsp_l4,die_area_um2,4.42483e+06
onagadori_dsp_l4,excepted_endpoints,178
onagadori_dsp_l4,exceptions,9
onagadori_dsp_l4,hold_slack_ns,0.076
onagadori_dsp_l4,mac_efficiency,0.9987
onagadori_dsp_l4,max_delays_ns,8
onagadori_dsp_l4,period_ns,8
onagadori_dsp_l4,power_mw,47.0064
onagadori_dsp_l4,setup_slack_ns,0.427764
onagadori_dsp_l4,synth_cells,117886
onagadori_dsp_l4,timed_endpoints,80294
onagadori_dsp_l4,wire_length_um,7.74924e+06
