name,figure,value
mshr_bank,bench_cycles,1198
mshr_bank,bench_fill_lines_per_cycle,0.5
mshr_bank,bench_fill_words_per_cycle,8
mshr_bank,bench_requests_per_cycle,4
mshr_bank,cell_area_um2,3475.94
mshr_bank,core_area_um2,9704.45
mshr_bank,die_area_um2,9920.23
mshr_bank,excepted_endpoints,0
mshr_bank,exceptions,2
mshr_bank,hold_slack_ns,0.005641
mshr_bank,period_ns,1.111
mshr_bank,power_mw,19.2976
mshr_bank,setup_slack_ns,0.013358
mshr_bank,synth_cells,21530
mshr_bank,timed_endpoints,17886
mshr_bank,wire_length_um,162398
