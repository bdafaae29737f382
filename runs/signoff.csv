name,figure,value
btag_top,bench_event_cycles,257
btag_top,cell_area_um2,5099.53
btag_top,core_area_um2,84509.8
btag_top,die_area_um2,84657.9
btag_top,excepted_endpoints,348
btag_top,exceptions,14
btag_top,hold_slack_ns,0.008393
btag_top,max_delays_ns,1
btag_top,period_ns,1
btag_top,power_mw,158.491
btag_top,setup_slack_ns,0.001908
btag_top,synth_cells,20901
btag_top,timed_endpoints,33444
btag_top,wire_length_um,500896
cone_engine,bench_event_cycles,257
cone_engine,cell_area_um2,5598.08
cone_engine,core_area_um2,14866
cone_engine,die_area_um2,15041.9
cone_engine,excepted_endpoints,0
cone_engine,exceptions,2
cone_engine,hold_slack_ns,0.005362
cone_engine,period_ns,1
cone_engine,power_mw,32.7825
cone_engine,setup_slack_ns,0.009062
cone_engine,synth_cells,35669
cone_engine,timed_endpoints,23008
cone_engine,wire_length_um,204850
