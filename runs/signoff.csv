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
mshr_bank-eco,bench_cycles,1198
mshr_bank-eco,bench_fill_lines_per_cycle,0.5
mshr_bank-eco,bench_fill_words_per_cycle,8
mshr_bank-eco,bench_requests_per_cycle,4
mshr_bank-eco,cell_area_um2,3498.73
mshr_bank-eco,core_area_um2,9704.45
mshr_bank-eco,die_area_um2,9920.23
mshr_bank-eco,eco_cells_added_or_moved,244
mshr_bank-eco,eco_cells_removed,26
mshr_bank-eco,eco_cells_resized,2
mshr_bank-eco,excepted_endpoints,0
mshr_bank-eco,exceptions,2
mshr_bank-eco,hold_slack_ns,0.007364
mshr_bank-eco,period_ns,1.111
mshr_bank-eco,power_mw,19.3227
mshr_bank-eco,setup_slack_ns,0.006574
mshr_bank-eco,synth_cells,21364
mshr_bank-eco,timed_endpoints,17886
mshr_bank-eco,wire_length_um,165926
mshr_bank-ready,bench_cycles,1198
mshr_bank-ready,bench_fill_lines_per_cycle,0.5
mshr_bank-ready,bench_fill_words_per_cycle,8
mshr_bank-ready,bench_requests_per_cycle,4
mshr_bank-ready,cell_area_um2,3537.05
mshr_bank-ready,core_area_um2,9704.45
mshr_bank-ready,die_area_um2,9920.23
mshr_bank-ready,excepted_endpoints,0
mshr_bank-ready,exceptions,2
mshr_bank-ready,hold_slack_ns,0.0081
mshr_bank-ready,period_ns,1.111
mshr_bank-ready,power_mw,19.3288
mshr_bank-ready,setup_slack_ns,0.019013
mshr_bank-ready,synth_cells,21530
mshr_bank-ready,timed_endpoints,17916
mshr_bank-ready,wire_length_um,163888
mshr_bank-ready_eco,bench_cycles,1198
mshr_bank-ready_eco,bench_fill_lines_per_cycle,0.5
mshr_bank-ready_eco,bench_fill_words_per_cycle,8
mshr_bank-ready_eco,bench_requests_per_cycle,4
mshr_bank-ready_eco,cell_area_um2,3537.05
mshr_bank-ready_eco,core_area_um2,9704.45
mshr_bank-ready_eco,die_area_um2,9920.23
mshr_bank-ready_eco,eco_cells_added,0
mshr_bank-ready_eco,eco_cells_moved,0
mshr_bank-ready_eco,eco_cells_removed,0
mshr_bank-ready_eco,eco_cells_resized,0
mshr_bank-ready_eco,excepted_endpoints,0
mshr_bank-ready_eco,exceptions,2
mshr_bank-ready_eco,hold_slack_ns,0.007707
mshr_bank-ready_eco,period_ns,1.111
mshr_bank-ready_eco,power_mw,19.351
mshr_bank-ready_eco,setup_slack_ns,0.017207
mshr_bank-ready_eco,synth_cells,21364
mshr_bank-ready_eco,timed_endpoints,17916
mshr_bank-ready_eco,wire_length_um,167171
purchasel_mshr,bench_cycles,1198
purchasel_mshr,bench_fill_lines_per_cycle,0.5
purchasel_mshr,bench_fill_words_per_cycle,8
purchasel_mshr,bench_requests_per_cycle,4
purchasel_mshr,cell_area_um2,6433.66
purchasel_mshr,core_area_um2,69763.1
purchasel_mshr,die_area_um2,70353.7
purchasel_mshr,excepted_endpoints,0
purchasel_mshr,exceptions,2
purchasel_mshr,hold_slack_ns,0.003484
purchasel_mshr,period_ns,1.111
purchasel_mshr,power_mw,183.056
purchasel_mshr,setup_slack_ns,0.019872
purchasel_mshr,synth_cells,32372
purchasel_mshr,timed_endpoints,35918
purchasel_mshr,wire_length_um,697634
purchasel_mshr-eco,bench_cycles,1198
purchasel_mshr-eco,bench_fill_lines_per_cycle,0.5
purchasel_mshr-eco,bench_fill_words_per_cycle,8
purchasel_mshr-eco,bench_requests_per_cycle,4
purchasel_mshr-eco,cell_area_um2,6433.66
purchasel_mshr-eco,core_area_um2,69763.1
purchasel_mshr-eco,die_area_um2,70353.7
purchasel_mshr-eco,excepted_endpoints,0
purchasel_mshr-eco,exceptions,2
purchasel_mshr-eco,hold_slack_ns,0.003484
purchasel_mshr-eco,period_ns,1.111
purchasel_mshr-eco,power_mw,183.157
purchasel_mshr-eco,setup_slack_ns,0.019872
purchasel_mshr-eco,synth_cells,32372
purchasel_mshr-eco,timed_endpoints,35918
purchasel_mshr-eco,wire_length_um,697634
purchasel_mshr-ready,bench_cycles,1198
purchasel_mshr-ready,bench_fill_lines_per_cycle,0.5
purchasel_mshr-ready,bench_fill_words_per_cycle,8
purchasel_mshr-ready,bench_requests_per_cycle,4
purchasel_mshr-ready,cell_area_um2,6584.71
purchasel_mshr-ready,core_area_um2,69763.1
purchasel_mshr-ready,die_area_um2,70353.7
purchasel_mshr-ready,excepted_endpoints,0
purchasel_mshr-ready,exceptions,2
purchasel_mshr-ready,hold_slack_ns,0.007843
purchasel_mshr-ready,period_ns,1.111
purchasel_mshr-ready,power_mw,183.417
purchasel_mshr-ready,setup_slack_ns,0.027066
purchasel_mshr-ready,synth_cells,32372
purchasel_mshr-ready,timed_endpoints,36002
purchasel_mshr-ready,wire_length_um,698192
purchasel_mshr-ready_eco,bench_cycles,1198
purchasel_mshr-ready_eco,bench_fill_lines_per_cycle,0.5
purchasel_mshr-ready_eco,bench_fill_words_per_cycle,8
purchasel_mshr-ready_eco,bench_requests_per_cycle,4
purchasel_mshr-ready_eco,cell_area_um2,6584.71
purchasel_mshr-ready_eco,core_area_um2,69763.1
purchasel_mshr-ready_eco,die_area_um2,70353.7
purchasel_mshr-ready_eco,eco_cells_added,0
purchasel_mshr-ready_eco,eco_cells_moved,0
purchasel_mshr-ready_eco,eco_cells_removed,0
purchasel_mshr-ready_eco,eco_cells_resized,0
purchasel_mshr-ready_eco,excepted_endpoints,0
purchasel_mshr-ready_eco,exceptions,2
purchasel_mshr-ready_eco,hold_slack_ns,0.007843
purchasel_mshr-ready_eco,period_ns,1.111
purchasel_mshr-ready_eco,power_mw,183.506
purchasel_mshr-ready_eco,setup_slack_ns,0.027066
purchasel_mshr-ready_eco,synth_cells,32372
purchasel_mshr-ready_eco,timed_endpoints,36002
purchasel_mshr-ready_eco,wire_length_um,698192
