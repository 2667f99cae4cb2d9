run,commit,design,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
tile-synth-k2,ed4f911,gemm_tile,synthesis,,,,,,1178.7,9098
tile-synth-k4,ed4f911,gemm_tile,synthesis,,,,,,1659.6,12816
tile-synth-k8,ed4f911,gemm_tile,synthesis,,,,,,2631.9,20033
tile-place-k4,4b31472+wt,gemm_tile,placement,-91.7,-1754.1,27.4,,,1885.7,14415
tile-place-k8,ed4f911,gemm_tile,placement,-105.5,-2541.6,27.2,,,2960.0,22485
tile-place-k8-repair,ed4f911,gemm_tile,placement,23.2,0.0,34.8,,,2954.6,22475
