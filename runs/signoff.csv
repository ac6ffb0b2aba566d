name,figure,value
correlator,bench_epoch_cycles,132826
correlator,cell_area_um2,355947
correlator,core_area_um2,883293
correlator,die_area_um2,895762
correlator,excepted_endpoints,936
correlator,exceptions,20
correlator,hold_slack_ns,0.013893
correlator,max_delays_ns,99.9417
correlator,period_ns,7.5
correlator,power_mw,23.2817
correlator,setup_slack_ns,0.065538
correlator,synth_cells,18587
correlator,timed_endpoints,12120
correlator,wire_length_um,1.12516e+06
refiner,bench_epoch_cycles,132826
refiner,cell_area_um2,629199
refiner,core_area_um2,5.5544e+06
refiner,die_area_um2,5.60196e+06
refiner,excepted_endpoints,2119
refiner,exceptions,19
refiner,hold_slack_ns,-0.444521
refiner,max_delays_ns,47.5
refiner,period_ns,7.5
refiner,power_mw,33.9341
refiner,setup_slack_ns,0.207812
refiner,synth_cells,27366
refiner,timed_endpoints,26020
refiner,wire_length_um,2.5908e+06
