name,figure,value
gemm_tile,cell_area_um2,3004.65
gemm_tile,core_area_um2,4928.04
gemm_tile,die_area_um2,5080.84
gemm_tile,excepted_endpoints,0
gemm_tile,exceptions,4
gemm_tile,hold_slack_ns,0.013496
gemm_tile,period_ns,1.25
gemm_tile,power_mw,5.8061
gemm_tile,setup_slack_ns,0.029764
gemm_tile,synth_cells,20033
gemm_tile,timed_endpoints,10556
gemm_tile,wire_length_um,107962
