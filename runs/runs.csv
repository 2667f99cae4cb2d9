run,commit,design,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
tile-synth-k2,ed4f911,gemm_tile,synthesis,,,,,,1178.7,9098
tile-synth-k4,ed4f911,gemm_tile,synthesis,,,,,,1659.6,12816
tile-synth-k8,ed4f911,gemm_tile,synthesis,,,,,,2631.9,20033
tile-place-k4,4b31472+wt,gemm_tile,placement,-91.7,-1754.1,27.4,,,1885.7,14415
tile-place-k8,ed4f911,gemm_tile,placement,-105.5,-2541.6,27.2,,,2960.0,22485
tile-place-k8-repair,ed4f911,gemm_tile,placement,23.2,0.0,34.8,,,2954.6,22475
engine-synth,766cc3c+wt,gemm_engine,synthesis,,,,,,6592.3,36651
engine-place-free-scan-en,ed4f911+wt,gemm_engine,placement,-672.6,-181212.4,11.7,,,,
engine-place-multicycle,ed4f911+wt,gemm_engine,placement,-134.8,-18002.3,11.7,,,,
engine-place-no-repair,766cc3c+wt,gemm_engine,placement,40.8,0.0,11.5,,,8918.9,53261
engine-place-repair,766cc3c+wt,gemm_engine,placement,142.5,0.0,20.9,,,8980.0,53261
engine-place-sram-pins,766cc3c+wt,gemm_engine,placement,129.3,0.0,20.7,,,8994.8,53332
engine-place-pins-facing,766cc3c+wt,gemm_engine,placement,109.4,0.0,21.8,,,8832.8,52563
tile-route-k8-hold10,084b9a6+wt,gemm_tile,signoff,33.1,0.0,5.9,0,0,3025.1,22987
tile-route-k8-hold16,084b9a6+wt,gemm_tile,signoff,29.8,0.0,13.5,0,0,3042.5,23251
tile-signoff-pass,002376c,gemm_tile,signoff,29.8,0.0,13.5,0,0,3004.6,22469
engine-cts-gate-nets,a52dfa4+wt,gemm_engine,cts,7.1,0.0,-338.0,,,9753.4,57495
engine-cts-cut-tree,a52dfa4+wt,gemm_engine,cts,12.5,0.0,2.1,,,9507.0,56976
engine-cts-lvt-clones,a52dfa4+wt,gemm_engine,cts,24.4,0.0,6.7,,,9776.4,59456
engine-route-sram-over-tile,a52dfa4+wt,gemm_engine,global route,-4.9,-4.9,4.8,1032,,11152.0,76443
engine-signoff-first,a52dfa4+wt,gemm_engine,signoff,45.9,0.0,7.2,139,0,10869.1,72121
engine-signoff-second,9fdf658+wt,gemm_engine,signoff,90.2,0.0,9.7,3,0,11572.6,80278
engine-cts-scan-reorder,3d9cbd9+wt,gemm_engine,cts,1.9,0.0,12.1,,,9353.3,55592
engine-cts-hold-margin-4,3d9cbd9+wt,gemm_engine,cts,8.6,0.0,8.3,,,9330.6,55327
engine-cts-port-gates-up,3d9cbd9+wt,gemm_engine,cts,14.7,0.0,7.4,,,9576.5,57669
engine-cts-port-latency-skew,3d9cbd9+wt,gemm_engine,cts,5.6,0.0,8.0,,,9529.3,56881
engine-cts-port-gate-flatten,3d9cbd9+wt,gemm_engine,cts,57.6,0.0,8.2,,,9311.7,53263
engine-route-scan-reorder,3d9cbd9+wt,gemm_engine,final,86.7,0.0,14.3,,0,9814.2,60322
engine-cts-port-branch,3d9cbd9+wt,gemm_engine,cts,38.2,0.0,9.3,,,9445.7,56094
engine-cts-delay-cells,3d9cbd9+wt,gemm_engine,cts,13.7,0.0,7.8,,,8834.7,48883
engine-route-delay-cells,3d9cbd9+wt,gemm_engine,final,79.8,0.0,14.3,,0,9462.8,57266
engine-route-no-global-margin,3d9cbd9+wt,gemm_engine,final,76.7,0.0,14.1,,0,9561.7,57861
engine-route-no-edge-repair,3d9cbd9+wt,gemm_engine,final,75.6,0.0,16.1,,0,9117.2,50940
tile-route-scan-reorder,3d9cbd9+wt,gemm_tile,signoff,32.2,0.0,14.3,,0,2976.0,22003
clean-signoff-aca77f6,aca77f6,gemm_engine,signoff,86.8,0.0,14.9,,0,9117.2,50940
clean-signoff-03c55e7,03c55e7,gemm_engine,signoff,35.7,0.0,14.0,,0,9157.5,53889
release-1.0,d17ec8a,gemm_tile,signoff,32.2,0.0,14.3,,0,2976.0,22003
release-1.0,d17ec8a,gemm_engine,signoff,104.4,0.0,13.7,,0,9405.6,54406
tile-power-seed1,d17ec8a,gemm_tile,power,,,,,,2976.0,22003
tile-power-workload,15bb1fc,gemm_tile,power,,,,,,2976.0,22003
tile-activity-workload,51cc27c,gemm_tile,activity,,,,,,,
drop-a0-release,d17ec8a,gemm_engine,drop estimate,,,,,,9405.6,54406
drop-a1b-m9-five,d17ec8a+grid,gemm_engine,drop estimate,,,,,,9405.6,54406
drop-a1-m8,d17ec8a+grid,gemm_engine,drop estimate,,,,,,9405.6,54406
drop-a2-sram,d17ec8a+grid,gemm_engine,drop estimate,,,,,,9405.6,54406
drop-a3-bands,d17ec8a+grid,gemm_engine,drop estimate,,,,,,9405.6,54406
engine-route-grid-1.1,6876fe5,gemm_engine,final,85.2,0.0,14.0,,0,9383.0,54293
drop-routed-1.1,e89eecb,gemm_engine,drop estimate,,,,,,9383.0,54293
clean-signoff-e89eecb,e89eecb,gemm_tile,signoff,32.2,0.0,14.3,,0,2976.0,22003
clean-signoff-e89eecb,e89eecb,gemm_engine,signoff,102.5,0.0,13.8,,0,9383.0,54293
release-runs-6ae2978,6ae2978,gemm_tile,signoff,32.2,0.0,14.3,,0,2976.0,22003
release-runs-6ae2978,6ae2978,gemm_engine,signoff,102.5,0.0,13.8,,0,9383.0,54293
release-1.1,be23cf8,gemm_tile,signoff,32.2,0.0,14.3,,0,2976.0,22003
release-1.1,be23cf8,gemm_engine,signoff,102.5,0.0,13.8,,0,9383.0,54293
power-base-1.1,be23cf8,gemm_tile,final,32.2,0.0,14.3,,0,2976.0,22003
power-base-1.1,be23cf8,gemm_engine,final,85.2,0.0,14.0,,0,9383.0,54293
power-t1-no-input-buffers,a61a81b+place,gemm_tile,final,34.0,0.0,14.8,,0,2990.3,22647
power-t2-tile,3a0b4d2,gemm_tile,final,31.5,0.0,15.9,,0,2983.7,22774
power-e2-top-recovery,3a0b4d2+engine,gemm_engine,final,15.5,0.0,16.7,,0,9338.0,55071
power-e3-top-synthesis,3a0b4d2+engine+synth,gemm_engine,final,27.9,0.0,14.6,,0,9616.2,58711
power-t3-frozen-side,482b27d,gemm_tile,signoff,58.4,0.0,14.7,,0,2980.4,22638
power-e4-clock-gates,482b27d,gemm_engine,final,7.7,0.0,11.9,,0,9327.1,54799
power-cts-move-cluster18,3141315+cts,gemm_engine,clock tree,28.4,0.0,8.0,,,,49777
power-e5-margin30,3141315,gemm_engine,final,10.3,0.0,12.3,,0,9293.9,54294
power-t4-weight2,3141315+synth,gemm_tile,final,31.6,0.0,15.2,,0,2958.4,22145
power-e6-working-build,a2808a1,gemm_engine,signoff,10.6,0.0,13.6,,0,9312.7,53184
clean-signoff-a2808a1,a2808a1,gemm_engine,clock tree,,,,,,,
routed-setup-margin,7a7ea41+route,gemm_engine,final,25.4,0.0,14.7,,0,9261.9,52240
release-1.2,7a7ea41,gemm_tile,signoff,43.6,0.0,14.1,,0,2958.4,22145
release-1.2,7a7ea41,gemm_engine,signoff,22.8,0.0,9.8,,0,9262.0,52240
release-1.2-a75c2a4,a75c2a4,gemm_tile,signoff,43.6,0.0,14.1,,0,2958.4,22145
release-1.2-a75c2a4,a75c2a4,gemm_engine,signoff,22.8,0.0,9.8,,0,9262.0,52240
spares-3,d38185b+spares,gemm_tile,signoff,49.0,0.0,12.1,,,,22346
spares-3,d38185b+spares,gemm_engine,signoff,37.1,0.0,7.0,,,9357.2,53157
spares-7,d38185b+spares,gemm_engine,final,36.3,0.0,15.8,,0,9649.5,59086
spares-8,d38185b+spares+lead,gemm_engine,final,21.7,0.0,15.6,,0,9630.2,58411
spares-9,d38185b+spares+lead,gemm_engine,final,24.1,0.0,15.6,,0,9401.1,55209
spares-10,1a4061b,gemm_tile,signoff,56.3,0.0,14.8,,0,2958.6,22155
spares-10,1a4061b,gemm_engine,signoff,66.6,0.0,6.6,,0,9395.4,54929
spares-11,0adc648,gemm_engine,signoff,55.8,0.0,9.1,,0,9398.4,54941
release-1.3-d7b861f,d7b861f,gemm_tile,signoff,56.3,0.0,14.8,,0,2958.6,22155
release-1.3-d7b861f,d7b861f,gemm_engine,signoff,55.8,0.0,9.1,,0,9398.4,54941
release-1.3,5387895,gemm_tile,signoff,56.3,0.0,14.8,,0,2958.6,22155
release-1.3,5387895,gemm_engine,signoff,55.8,0.0,9.1,,0,9398.4,54941
eco-nop-a,895fced+plan-a,gemm_engine_nop,final,24.2,0.0,10.5,,0,9398.4,54941
eco-nop-b,895fced+plan-a,gemm_engine_nop,route,,,,,,,
eco-nop-c,2267b89,gemm_engine_nop,final,34.6,0.0,10.5,,0,9398.4,54941
eco-nop,a79a8ae,gemm_engine_nop,final,34.6,0.0,10.5,,0,9398.4,54941
release-1.4,744a39d,gemm_tile,signoff,56.3,0.0,14.8,,0,2958.6,22155
release-1.4,744a39d,gemm_engine,signoff,55.8,0.0,9.1,,0,9398.4,54941
release-1.4,744a39d,gemm_engine_nop,signoff,55.8,0.0,9.1,,0,9398.4,54941
trial-2.0-e9ba901,e9ba901,gemm_tile,signoff,56.3,0.0,14.8,,0,2958.6,22155
trial-2.0-e9ba901,e9ba901,gemm_engine,signoff,33.7,0.0,17.7,,0,8979.8,50021
r-5530125,5530125,gemm_engine,final,20.8,0.0,18.9,,,8967.5,49035
signoff-5530125,5530125,gemm_engine,signoff,36.8,0.0,10.4,,0,8967.5,49035
side-1.3-ea6f2dc,ea6f2dc+rtl-1.3,gemm_engine,final,21.3,0.0,14.5,,,,48387
h-e2dbb30,e2dbb30,gemm_engine,final,20.8,0.0,18.9,,,8967.5,49035
slack-e2dbb30,e2dbb30,gemm_engine,signoff-slack,36.8,0.0,10.4,,,8967.5,49035
e1,e2dbb30+hold-grt-50,gemm_engine,final,23.3,0.0,19.3,,,8917.0,48286
e3,e2dbb30+hold-grt-50+inputs-18+routed-8,gemm_engine,final,27.5,0.0,15.5,,,8880.2,47876
e3,e2dbb30+hold-grt-50+inputs-18+routed-8,gemm_engine,signoff-slack,42.2,0.0,14.7,,,8880.2,47876
e4,e2dbb30+hold-grt-50+inputs-18+routed-5,gemm_engine,final,27.5,0.0,14.7,,,8851.0,47371
e4,e2dbb30+hold-grt-50+inputs-18+routed-5,gemm_engine,signoff-slack,42.2,0.0,13.7,,,8851.0,47371
side-1.3-e0f10d4-4t,e0f10d4+rtl-1.3,gemm_engine,final,27.3,0.0,13.7,,,8803.0,46574
release-2.0,518d84b,gemm_tile,signoff,56.3,0.0,14.8,,0,2958.6,22155
release-2.0,518d84b,gemm_engine,signoff,67.7,0.0,13.8,,0,8828.2,47380
release-2.0,518d84b,gemm_engine,final,50.4,0.0,14.5,,,8828.2,47380
second-2.0,518d84b,gemm_engine,final,50.4,0.0,14.5,,,8828.2,47380
top-1.3-rebuild,5387895,gemm_engine,final,34.8,0.0,10.5,,,9398.4,54941
side-1.3-518d84b,518d84b+rtl-1.3,gemm_engine,final,27.3,0.0,13.7,,,8803.0,46574
test-controls,c53a740,gemm_tile,signoff,56.3,0.0,14.8,,0,2958.6,22155
test-controls,c53a740,gemm_engine,signoff,67.7,0.0,13.8,,0,8828.2,47380
