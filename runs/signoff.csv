name,figure,value
lbm_quarter,bench_cells_per_kcycle,1000
lbm_quarter,bench_credit_cells_per_kcycle,1000
lbm_quarter,bench_steady_end_ns,10160.5
lbm_quarter,bench_steady_start_ns,3566.5
lbm_quarter,cell_area_um2,15610.1
lbm_quarter,core_area_um2,34862.9
lbm_quarter,die_area_um2,35674.9
lbm_quarter,excepted_endpoints,12
lbm_quarter,exceptions,4
lbm_quarter,hold_slack_ns,-0.007465
lbm_quarter,max_delays_ns,14
lbm_quarter,period_ns,1
lbm_quarter,power_mw,50.849
lbm_quarter,setup_slack_ns,-0.213209
lbm_quarter,synth_cells,95740
lbm_quarter,timed_endpoints,119568
lbm_quarter,wire_length_um,905521
lbm_tile,bench_cells_per_kcycle,999.3
lbm_tile,bench_steady_end_ns,10164.5
lbm_tile,bench_steady_start_ns,3566.5
lbm_tile,cell_area_um2,9359.27
lbm_tile,core_area_um2,182418
lbm_tile,die_area_um2,191970
lbm_tile,excepted_endpoints,478
lbm_tile,exceptions,10
lbm_tile,hold_slack_ns,-0.639362
lbm_tile,max_delays_ns,1
lbm_tile,period_ns,1
lbm_tile,power_mw,244.015
lbm_tile,setup_slack_ns,-2.58172
lbm_tile,synth_cells,48814
lbm_tile,timed_endpoints,69536
lbm_tile,wire_length_um,2.09763e+06
