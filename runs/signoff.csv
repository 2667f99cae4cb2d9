name,figure,value
gemm_engine,bench_cycles,857
gemm_engine,bench_k,8
gemm_engine,bench_macs_per_cycle,512
gemm_engine,bench_stall_cycles,0
gemm_engine,bench_steady_end_ns,942.5
gemm_engine,bench_steady_start_ns,142.5
gemm_engine,cell_area_um2,8828.23
gemm_engine,core_area_um2,119453
gemm_engine,die_area_um2,120201
gemm_engine,excepted_endpoints,0
gemm_engine,exceptions,2
gemm_engine,hold_slack_ns,0.013781
gemm_engine,mac_rate_ratio,1
gemm_engine,period_ns,1.25
gemm_engine,power_mw,156.679
gemm_engine,setup_slack_ns,0.067744
gemm_engine,synth_cells,36310
gemm_engine,timed_endpoints,89563
gemm_engine,wire_length_um,472600
gemm_engine_nop,bench_cycles,857
gemm_engine_nop,bench_k,8
gemm_engine_nop,bench_macs_per_cycle,512
gemm_engine_nop,bench_stall_cycles,0
gemm_engine_nop,bench_steady_end_ns,942.5
gemm_engine_nop,bench_steady_start_ns,142.5
gemm_engine_nop,cell_area_um2,9398.36
gemm_engine_nop,core_area_um2,119453
gemm_engine_nop,die_area_um2,120201
gemm_engine_nop,excepted_endpoints,0
gemm_engine_nop,exceptions,4
gemm_engine_nop,hold_slack_ns,0.009128
gemm_engine_nop,mac_rate_ratio,1
gemm_engine_nop,period_ns,1.25
gemm_engine_nop,power_mw,157.14
gemm_engine_nop,setup_slack_ns,0.05578
gemm_engine_nop,synth_cells,36310
gemm_engine_nop,timed_endpoints,73894
gemm_engine_nop,wire_length_um,466210
gemm_tile,cell_area_um2,2958.59
gemm_tile,core_area_um2,4928.04
gemm_tile,die_area_um2,5080.84
gemm_tile,excepted_endpoints,0
gemm_tile,exceptions,2
gemm_tile,hold_slack_ns,0.014785
gemm_tile,period_ns,1.25
gemm_tile,power_mw,8.39636
gemm_tile,setup_slack_ns,0.056298
gemm_tile,synth_cells,20288
gemm_tile,timed_endpoints,13042
gemm_tile,wire_length_um,105076
