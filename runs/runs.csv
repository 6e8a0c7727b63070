run,date,commit,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,note
lane-synth-1,2026-12-22,d256998,hyx_lane,synthesis,,,,,,9191,"24,757 cells, 4,502 flops, COMPARE_BYTES 16"
lane-place-1,2026-12-22,11e87aa,hyx_lane,placement,79.1,0.0,,,,9682,"SS with OCV and scan flops, ideal clock, 52% placed utilization"
top-synth-1,2026-12-22,389bebf,hyx_top,synthesis,,,,,,9160,"21,330 own cells, 5,367 flops, lanes as black boxes"
top-place-1,2026-12-22,cc15c98,hyx_top,placement,,,,,,,"six clk scan chains of 864 flops, over the 500-flop limit"
top-place-2,2026-12-22,83c4fc1,hyx_top,placement,38.9,0.0,,,,85118,"14 own scan chains of at most 433 flops, on the placed lane's SS view"
