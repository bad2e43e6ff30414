name,figure,value
pixel_stripe,bench_frame_cycles,8
pixel_stripe,bench_trigger_latency_cycles,10
pixel_stripe,cell_area_um2,328852
pixel_stripe,core_area_um2,528762
pixel_stripe,die_area_um2,546288
pixel_stripe,excepted_endpoints,0
pixel_stripe,exceptions,2
pixel_stripe,hold_slack_ns,0.149508
pixel_stripe,period_ns,13.333
pixel_stripe,power_mw,18.7535
pixel_stripe,setup_slack_ns,0.000513
pixel_stripe,synth_cells,17430
pixel_stripe,timed_endpoints,27246
pixel_stripe,wire_length_um,1.25773e+06
trig_top,bench_frame_cycles,8
trig_top,bench_trigger_latency_cycles,10
trig_top,cell_area_um2,264044
trig_top,core_area_um2,4.32206e+06
trig_top,die_area_um2,4.35256e+06
trig_top,excepted_endpoints,702
trig_top,exceptions,12
trig_top,hold_slack_ns,0.136348
trig_top,max_delays_ns,13.333
trig_top,period_ns,13.333
trig_top,power_mw,129.179
trig_top,setup_slack_ns,1.27126
trig_top,synth_cells,14592
trig_top,timed_endpoints,20519
trig_top,wire_length_um,1.58266e+06
