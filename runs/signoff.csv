name,figure,value
callanish_rv,bench_lanes,8
callanish_rv,bench_request_gbps,576
callanish_rv,bench_response_gbps,567.3
callanish_rv,cell_area_um2,16186.3
callanish_rv,core_area_um2,41625.1
callanish_rv,die_area_um2,43421.8
callanish_rv,die_aspect,1.29422
callanish_rv,excepted_endpoints,112
callanish_rv,exceptions,10
callanish_rv,hold_slack_ns,0.001463
callanish_rv,max_delays_ns,0.8889
callanish_rv,period_ns,0.8889
callanish_rv,power_mw,72.6544
callanish_rv,response_gbps_per_lane,70.9125
callanish_rv,setup_slack_ns,0.005058
callanish_rv,synth_cells,89439
callanish_rv,timed_endpoints,85864
callanish_rv,wire_length_um,749203
