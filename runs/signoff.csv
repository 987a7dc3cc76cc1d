name,figure,value
chubut_fhbb,bench_cycles,49662
chubut_fhbb,bench_sample_throughput_pct,100
chubut_fhbb,cell_area_um2,1.13005e+06
chubut_fhbb,core_area_um2,2.99077e+06
chubut_fhbb,die_area_um2,3.14784e+06
chubut_fhbb,excepted_endpoints,18026
chubut_fhbb,exceptions,29
chubut_fhbb,hold_slack_ns,0.023946
chubut_fhbb,max_delays_ns,101.944
chubut_fhbb,period_ns,6.944
chubut_fhbb,power_mw,80.0601
chubut_fhbb,setup_slack_ns,0.043725
chubut_fhbb,synth_cells,123097
chubut_fhbb,timed_endpoints,58183
chubut_fhbb,wire_length_um,3.77057e+06
