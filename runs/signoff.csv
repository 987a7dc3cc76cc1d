name,figure,value
chubut_fhbb,bench_cycles,49662
chubut_fhbb,bench_sample_throughput_pct,100
chubut_fhbb,cell_area_um2,1.13408e+06
chubut_fhbb,core_area_um2,2.99077e+06
chubut_fhbb,die_area_um2,3.14784e+06
chubut_fhbb,excepted_endpoints,18032
chubut_fhbb,exceptions,30
chubut_fhbb,hold_slack_ns,0.021585
chubut_fhbb,max_delays_ns,101.944
chubut_fhbb,period_ns,6.944
chubut_fhbb,power_mw,93.6449
chubut_fhbb,setup_slack_ns,0.022985
chubut_fhbb,synth_cells,122931
chubut_fhbb,timed_endpoints,49926
chubut_fhbb,wire_length_um,3.7216e+06
chubut_fhbb-eco1,bench_cycles,49662
chubut_fhbb-eco1,bench_sample_throughput_pct,100
chubut_fhbb-eco1,cell_area_um2,1.13478e+06
chubut_fhbb-eco1,core_area_um2,2.99077e+06
chubut_fhbb-eco1,die_area_um2,3.14784e+06
chubut_fhbb-eco1,excepted_endpoints,18044
chubut_fhbb-eco1,exceptions,30
chubut_fhbb-eco1,hold_slack_ns,0.007869
chubut_fhbb-eco1,max_delays_ns,101.944
chubut_fhbb-eco1,period_ns,6.944
chubut_fhbb-eco1,power_mw,93.7125
chubut_fhbb-eco1,setup_slack_ns,0.010039
chubut_fhbb-eco1,synth_cells,122877
chubut_fhbb-eco1,timed_endpoints,49962
chubut_fhbb-eco1,wire_length_um,3.73675e+06
