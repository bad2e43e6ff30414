name,figure,value
pixel_stripe,bench_frame_cycles,8
pixel_stripe,bench_trigger_latency_cycles,10
pixel_stripe,cell_area_um2,358008
pixel_stripe,core_area_um2,528762
pixel_stripe,die_area_um2,546288
pixel_stripe,excepted_endpoints,0
pixel_stripe,exceptions,2
pixel_stripe,hold_slack_ns,0.106665
pixel_stripe,period_ns,13.333
pixel_stripe,power_mw,20.1385
pixel_stripe,setup_slack_ns,-0.333909
pixel_stripe,synth_cells,17430
pixel_stripe,timed_endpoints,27246
pixel_stripe,wire_length_um,1.31421e+06
trig_top,bench_frame_cycles,8
trig_top,bench_trigger_latency_cycles,10
trig_top,cell_area_um2,300994
trig_top,core_area_um2,5.19704e+06
trig_top,die_area_um2,5.23048e+06
trig_top,excepted_endpoints,618
trig_top,exceptions,10
trig_top,hold_slack_ns,-0.396939
trig_top,max_delays_ns,13.333
trig_top,period_ns,13.333
trig_top,power_mw,137.777
trig_top,setup_slack_ns,-16.6672
trig_top,synth_cells,15556
trig_top,timed_endpoints,21371
trig_top,wire_length_um,2.4991e+06
