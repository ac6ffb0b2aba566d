name,figure,value
correlator,bench_epoch_cycles,132823
correlator,cell_area_um2,333209
correlator,core_area_um2,838362
correlator,die_area_um2,850533
correlator,excepted_endpoints,1524
correlator,exceptions,22
correlator,hold_slack_ns,0.011142
correlator,max_delays_ns,146.334
correlator,period_ns,6.667
correlator,power_mw,17.1595
correlator,setup_slack_ns,0.051919
correlator,synth_cells,17620
correlator,timed_endpoints,16297
correlator,wire_length_um,1.13653e+06
refiner,bench_epoch_cycles,132823
refiner,cell_area_um2,657718
refiner,core_area_um2,5.3751e+06
refiner,die_area_um2,5.42148e+06
refiner,excepted_endpoints,4252
refiner,exceptions,24
refiner,hold_slack_ns,0.069033
refiner,max_delays_ns,97.5594
refiner,period_ns,6.667
refiner,power_mw,85.198
refiner,setup_slack_ns,0.232545
refiner,synth_cells,27288
refiner,timed_endpoints,39695
refiner,wire_length_um,2.63135e+06
refiner_exponent,bench_epoch_cycles,132826
refiner_exponent,cell_area_um2,638455
refiner_exponent,core_area_um2,5.55661e+06
refiner_exponent,die_area_um2,5.60419e+06
refiner_exponent,excepted_endpoints,2161
refiner_exponent,exceptions,19
refiner_exponent,hold_slack_ns,0.067066
refiner_exponent,max_delays_ns,47.5
refiner_exponent,period_ns,7.5
refiner_exponent,power_mw,128.681
refiner_exponent,setup_slack_ns,0.413521
refiner_exponent,synth_cells,27425
refiner_exponent,timed_endpoints,26100
refiner_exponent,wire_length_um,2.50974e+06
refiner_multipath_off,bench_epoch_cycles,132826
refiner_multipath_off,cell_area_um2,647463
refiner_multipath_off,core_area_um2,5.3751e+06
refiner_multipath_off,die_area_um2,5.42148e+06
refiner_multipath_off,excepted_endpoints,2189
refiner_multipath_off,exceptions,19
refiner_multipath_off,hold_slack_ns,0.071365
refiner_multipath_off,max_delays_ns,47.5
refiner_multipath_off,period_ns,7.5
refiner_multipath_off,power_mw,74.2655
refiner_multipath_off,setup_slack_ns,0.544654
refiner_multipath_off,synth_cells,26900
refiner_multipath_off,timed_endpoints,26282
refiner_multipath_off,wire_length_um,2.66583e+06
