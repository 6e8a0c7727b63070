run,date,commit,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,note
lane-synth-1,2026-12-22,d256998,hyx_lane,synthesis,,,,,,9191,"24,757 cells, 4,502 flops, COMPARE_BYTES 16"
lane-place-1,2026-12-22,11e87aa,hyx_lane,placement,79.1,0.0,,,,9682,"SS with OCV and scan flops, ideal clock, 52% placed utilization"
top-synth-1,2026-12-22,389bebf,hyx_top,synthesis,,,,,,9160,"21,330 own cells, 5,367 flops, lanes as black boxes"
top-place-1,2026-12-22,cc15c98,hyx_top,placement,,,,,,,"six clk scan chains of 864 flops, over the 500-flop limit"
top-place-2,2026-12-22,83c4fc1,hyx_top,placement,38.9,0.0,,,,85118,"14 own scan chains of at most 433 flops, on the placed lane's SS view"
lane-cts-1,2026-12-22,f3a3549,hyx_lane,clock tree,0.6,0.0,4.9,,,10098,"own SRAM leaf buffers; SS mean clock arrival 356 ps; hold margin 5 ps; hold buffers 5.25%"
lane-route-1,2026-12-22,f3a3549,hyx_lane,detailed route,,,,39,4,,"tap net jogs on M4 over the RAM band; 4 shorts on the tap net left after 64 iterations (42 min)"
lane-cts-2,2026-12-22,1d8f51a,hyx_lane,clock tree,35.8,0.0,4.2,,,10097,"tap net drives the root gate directly; SS mean clock arrival 310 ps; hold buffers 4.93%"
lane-route-2,2026-12-22,159d248,hyx_lane,global route,23.6,0.0,-6.4,39,,,"hold repaired again on global-route parasitics; hold buffers 5.15%; tap net guided up M5"
lane-route-2,2026-12-22,159d248,hyx_lane,detailed route,,,,,0,,"tap net guided up M5; 0 markers after 7 iterations; 34 min for both global routes and the detailed route"
lane-signoff-1,2026-12-22,159d248,hyx_lane,signoff,24.8,0.0,-10.6,,0,10030,"whole signoff run on lane-route-2: FAIL on hold at scan inputs, scan_en slew, one clock pin slew, one register in the RTL check, mutants 25/30 (bench since improved); IR drop 0.40%; utilization 54.5%; insertion 282 ps; skew 74 ps"
lane-cts-3,2026-12-22,ceab37c,hyx_lane,clock tree,18.9,0.0,3.6,,,10152,"scan_en buffered and every input buffered after the tree; hold buffers 4.68%"
lane-route-3,2026-12-22,ceab37c,hyx_lane,detailed route,5.6,0.0,3.1,39,0,,"figures at global route after repair; hold buffers 4.85%; 36 min on 6 threads"
lane-signoff-2,2026-12-22,ceab37c,hyx_lane,signoff,19.3,0.0,-5.3,,0,3906,"timing and layout groups only: hold misses of 5 ps (77 endpoints at FF), 5 pins over the slew limit; clocks, DRC, LVS, routing pass; latency 279 ps, skew 68 ps, utilization 54.8%"
lane-route-4,2026-12-23,ad9c3a4,hyx_lane,detailed route,,,,,0,,"end record literal count alone in registers; hold buffers 4.79% after the tree; 0 markers; 33 min on 8 threads"
lane-signoff-3,2026-12-23,ad9c3a4,hyx_lane,signoff,2.8,0.0,-4.8,,,,"rtl, equiv, slack, electrical and clocks only: rtl and equiv pass; hold -1.0 ps at SS (scan_in[2]), -4.8 ps at FF (16 endpoints); 7 pins over 320 ps slew; latency 272 ps, skew 70 ps"
lane-signoff-4,2026-12-23,d862500,hyx_lane,signoff,2.8,0.0,-4.8,,0,3886,"whole run on lane-route-4, SIGNOFF OPEN: 25 checks pass; open hold (1.0 ps SS, 4.8 ps FF on 16 endpoints) and slew on 7 pins; IR 0.40%; power 55.8 mW; utilization 54.9%; latency 272 ps; skew 70 ps"
lane-eco-1,2026-12-23,43d06e2,hyx_lane,ECO,4.9,0.0,1.6,,0,3972,"repair_design and hold repair to 10 ps at SS and FF on the routed lane, all signal wires routed again; 0 markers; 33 min on 8 threads; hold buffers 8.58%"
lane-signoff-5,2026-12-23,43d06e2,hyx_lane,signoff,3.8,0.0,2.6,,0,3972,"whole run on lane-eco-1: SIGNOFF PASS, 27 checks; utilization 55.3%; latency 272 ps; skew 69 ps; IR 0.40%; power 55.8 mW"
top-cts-1,2026-12-23,6acff47,hyx_top,clock tree,52.8,0.0,4.4,,,4055,"scripted H-tree on the previous lane's views: taps 305.0 to 307.7 ps at SS (spread 2.7 ps); top registers 4.8 ps before the lanes' mean; hold buffers 6.42%"
top-grt-1,2026-12-23,6acff47,hyx_top,global route,-87.6,-599.0,-50.1,7,,,"global-route parasitics broken (EST-0026 missing routes), so these slacks are not trusted; hold -24.4 ps SS, -50.1 ps FF; 7 gcells of overflow at the central arm; lane sequence hold -12.7 ps at FF; 36 min on 4 threads"
top-cts-2,2026-12-23,9f3635c,hyx_top,clock tree,-18.1,-28.6,4.3,,,4028,"routed lane views, vertical arm 60.48 um: taps 219.0 to 219.9 ps at SS (spread 0.9 ps); top registers 4.1 ps after the lanes' mean; 64 lane output buffers at the arm's edge; setup misses on lane scan_out to the south edge; hold buffers 6.39%"
top-grt-2,2026-12-23,9f3635c,hyx_top,global route,-7.1,-10.0,-4.0,0,,4084,"H-tree pass 14 s, global route and repair 90 s on 8 threads, no overflow, no EST-0026; before repair setup -22.7 ps SS and hold -34.2 ps FF; hold buffers 7.01%"
top-route-1,2026-12-23,9f3635c,hyx_top,detailed route,,,,0,0,4084,"detailed route of top-grt-2 in 8.5 min on 8 threads, 0 markers"
top-signoff-1,2026-12-23,9f3635c,hyx_top,signoff,16.2,,-25.4,,,4084,"top-route-1 without ECO: FAIL; H-tree nets named like their buffers stopped every netlist check; 79 slew misses at SS (input wires 147 um from a row); hold -25.4 ps at FF on 68 endpoints; lanes 1 to 3 off their places in the GDS"
top-route-2,2026-12-23,4734d55,hyx_top,detailed route,-28.6,-148.8,-39.3,0,0,4170,"rows in the horizontal arm, 613 lane output buffers, unique H-tree net names; 0 markers in 10 min; extracted before ECO, hold -39.3 ps SS and -28.1 ps FF"
top-eco-1,2026-12-23,4734d55,hyx_top,ECO,,,,,,,"hold margin 10 ps: stopped on the limit, hold buffers 10.18% of cell area"
top-eco-2,2026-12-23,4734d55,hyx_top,ECO,-16.8,-16.8,-1.3,,0,4184,"one round, hold margin 3 ps: hold buffers 8.57%; 6 slew misses left by the reroute"
top-signoff-2,2026-12-23,4734d55,hyx_top,signoff,-16.4,-16.4,-1.2,,540563,4184,"top-eco-2: FAIL, 21 passed (gatesim, rtl, equiv, power 266.6 mW, bench, coverage, mutants); IR 18.1% VDD and 12.8% VSS; clock slew 76 ps at TT; GDS lanes off their places (the DRC count rests on that); crossings and structure entries missing"
top-eco-3,2026-12-23,4734d55+,hyx_top,ECO,19.9,0.0,-2.6,,0,4189,"two rounds at 3 ps (working tree between 4734d55 and b3aee4f): slew clean; 4 hold misses at FF after the second reroute; hold buffers 8.59%"
top-route-4,2026-12-23,b3aee4f-,hyx_top,detailed route,,,,0,29,,"denser grid with the M6 pairs at offset 2.0 um (b3aee4f has 4.1): 29 markers after 37 min at the south edge of lanes 1 and 2; stopped"
top-route-5,2026-12-23,b3aee4f,hyx_top,detailed route,,,,0,0,,"denser grid, M6 pairs 1.5 um clear of the lanes' edges: 0 markers in 14 min on 8 threads"
top-eco-5,2026-12-23,9dc34b3,hyx_top,ECO,8.4,0.0,-0.8,,0,4294,"two rounds on top-route-5 at 5 ps: 4 clock leaves split; 1 hold miss at FF (-0.8 ps); no slew miss; hold buffers 10.71% (10.48% before the ECO), over the 10% limit; 0 markers after each reroute"
top-signoff-3,2026-12-23,9dc34b3,hyx_top,signoff,8.8,0.0,-0.8,,,4294,"top-eco-5, without the function checks and drc: 19 passed (lvs, routing, gatesim, rtl, equiv, structure, crossings, electrical, placement, grid, power 266.6 mW); failed: hold -0.82 ps at FF on 1 endpoint, port skew 65.3 ps at SS (limit 50), IR 4.71% VDD and 5.27% VSS; idle run 252.2 mW; idle ratio 4.34%; flat timing func SS setup +8.8 ps, hold -18.2 ps"
top-signoff-4,2026-12-23,8254aa1,hyx_top,signoff,8.8,0.0,-0.8,,10,4294,"whole run of top-eco-5, verdict OPEN: 25 passed (mutants, bench, coverage, gatesim, lvs, routing, levels, goals); open: hold -0.82 ps at FF, port skew 65.3 ps at SS, IR 4.71% and 5.27% (lumped lane load), drc 10 M6.W.3 at the H-tree's double-width M6 ends, record; flat timing hold -18.2 ps SS and -19.3 ps FF in both modes; scan shift of the final top passes"
top-eco-6,2026-12-23,8254aa1+,hyx_top,ECO,12.7,0.0,-24.6,,0,4230,"working tree: tree balanced in both rounds on the extracted wires, hold buffers of the earlier stages taken out and repaired again: hold buffers 9.30%, but the second balance left its moved clock nets without parasitics, and 6 scan paths missed hold by up to 24.6 ps at SS after the reroute; discarded"
top-route-6,2026-12-23,c64efde,hyx_top,detailed route,-14.1,-14.1,-10.4,0,0,4276,"H-tree at three times the minimum width and twice the spacing (M6.W.3): 0 markers in 13 min on 8 threads; extracted figures before the ECO"
top-eco-7,2026-12-23,c64efde,hyx_top,ECO,8.5,0.0,-4.3,,0,4227,"first round: groups padded by 13 pads and unpadded by 8 on the extracted wires, 4,391 earlier hold buffers taken out and 3,788 put back, lanes' arcs 10% earlier for the hold repair; second round repairs only (43 hold buffers); 1 hold miss at FF (-4.3 ps); hold buffers 9.25%"
top-signoff-5,2026-12-23,c64efde,hyx_top,signoff,9.0,0.0,-4.3,,0,4227,"whole run of top-eco-7 with --record, SIGNOFF FAIL only on the stale pending rows for drc and record (DRC clean, figures recorded); open: hold -4.26 ps at FF on 1 endpoint, port skew 60.8 ps at SS, IR 4.71% and 5.27% (tool); flat timing setup +14.1 ps, hold +4.0 ps SS and -4.26 ps FF; make ir-top 0.75% and 0.73%; idle ratio 4.33%"
top-signoff-6,2026-12-23,c64efde,hyx_top,signoff,9.0,0.0,-4.3,,0,4227,"whole run of top-eco-7 with --record after the two rows were removed: SIGNOFF OPEN, 26 passed (drc, lvs, routing, gatesim, mutants, coverage, levels); open: ir (tool), slack, clocks"
lane-synth-2,2026-12-23,a791a90,hyx_lane,synthesis,,,,,,8958,"22,681 cells (22,675 standard cells and 6 macros), 4,302 flops, COMPARE_BYTES 8"
top-synth-2,2026-12-23,a791a90,hyx_top,synthesis,,,,,,9160,"21,336 cells with the lanes as black boxes (21,329 own standard cells), COMPARE_BYTES 8"
lane-place-2,2026-12-23,20ff06a,hyx_lane,placement,24.2,0.0,,,,9438,"outline fixed at 136.728 x 137.160 um; expected routed utilization 52.6%"
lane-tree-t1,2026-12-23,9db0b77-,hyx_lane,clock tree,,,,,,,"trial on the placed lane: late gates hoisted a level each pass; 96 hoists loaded the upper nets and left the registers at 406 to 597 ps; discarded"
lane-tree-t2,2026-12-23,9db0b77-,hyx_lane,clock tree,,,,,,,"trial: leaf buffers balanced after the groups, late leaves upsized or hoisted; oscillated and ended with leaves at 307 to 487 ps; discarded"
lane-tree-t3,2026-12-23,9db0b77-,hyx_lane,clock tree,,,,,,,"trial: target with the narrowest predicted spread; 30.9 ps against 29.1 ps for the latest gated group; discarded"
lane-cts-4,2026-12-23,9db0b77,hyx_lane,clock tree,1.2,0.0,5.9,,,,"groups balanced after the tree builder: estimated leaf spread 59.4 ps as built, 29.1 ps balanced (314.8 to 343.8 ps at SS); hold buffers 6.54% after repair"
lane-route-5,2026-12-23,9db0b77,hyx_lane,detailed route,23.5,0.0,-4.6,,0,,"61 min on 8 threads beside other runs, 0 markers; extracted leaf spread 51.7 ps (295.6 to 347.3 ps at SS, make figures); hold buffers 6.73%"
lane-eco-2,2026-12-24,9db0b77,hyx_lane,ECO,20.3,0.0,-4.4,,0,,"repair_design and hold repair to 10 ps at SS and FF, all signal wires routed again in 50 min; 31 hold misses at FF and 5 slew misses at SS left by the reroute; hold buffers 9.01%"
top-trial-1,2026-12-24,9db0b77+,hyx_top,trial,4.9,0.0,3.5,,,,"whole top flow on the rebuilt lane's pre-ECO views in a build folder of its own: registers balanced by group and moved about 45 ps after the lanes for the scan outputs; after two ECO rounds setup +4.9 ps, hold +3.5 ps at FF, hold buffers 8.89%; extracted top leaf spread 85.3 ps, insertion up to 625.4 ps (limit 595), skew over both levels 85.3 ps"
lane-hold-1,2026-12-24,9db0b77+,hyx_lane,ECO,,,,,,,"delay cells on 53 endpoints under 3 ps (31 seq_data and link_out ports at FF) and a slew repair (27 buffers in 34 nets), touched nets routed alone: the detailed router stopped twice with DRT-1231 on u_receive/write_data[192] SE; stopped"
lane-hold-2,2026-12-24,9db0b77+,hyx_lane,ECO,,,,,,,"delay cells alone on the same 53 endpoints: 391 and 356 markers after two iterations, then DRT-1231 on the same SE pin; the retry that reroutes that pin's net was stopped for the session's time, and the lane's flow keeps lane-eco-2"
lane-signoff-6,2026-12-24,9db0b77,hyx_lane,signoff,20.3,0.0,-4.1,,0,3752,"whole run of lane-eco-2 with --record: SIGNOFF FAIL, 26 passed (drc, lvs, routing, ir 0.40%, power 56.0 mW, gatesim, mutants, coverage, bench with block_cycles 7,681); failed: slack (output hold -4.1 ps at FF on 28 of 211 ports) and electrical (slew 0.356 ns on 5 pins), whose pending rows were added during the run; make figures on its database: leaf spread 52.8 ps, insertion 296.9 to 349.7 ps, utilization 53.72%"
top-trial-2,2026-12-24,f41e126,hyx_top,trial,-27.5,-27.5,-0.4,,,,"whole top flow at f41e126 in a clone of its own on lane-eco-2's views: after the second ECO round setup -30.5 ps at SS on u_lane2/scan_out[10] to scan_out[42] (the balance asked 35.5 ps of pads in front of the H-tree root and the lanes moved 61.1 ps), hold -0.4 ps at SS on s_axis_tuser[33]; extracted taps 228.1 to 231.3 ps, top registers 507.9 to 574.7 ps (66.8 ps), both levels 96.2 ps; the delay-cell stage stopped on its first pin endpoint (insert_buffer renames its cell)"
lane-hold-3,2026-12-24,f41e126+,hyx_lane,ECO,20.4,0.0,5.9,,0,3757,"delay-cell stage on lane-eco-2's extracted wires: 76 cells on output ports under 6 ps (49 HB1xp67 on seq_data, 27 BUFx2 on link_out), 9 stronger drivers on 11 pins within 90% of the slew limit, every signal net routed again with no violation (53 min on 8 threads); hold +11.0 ps at SS and +5.9 ps at FF; run again in a clone with the pin-endpoint fix of the script: byte-identical database; the rename of the port delay cells' input nets was added after and applied by the stage's own loop to the routed database (72 nets; the views came out byte-identical); the stage has not been run whole with that last change"
lane-signoff-7,2026-12-24,f11e5b4,hyx_lane,signoff,20.4,0.0,6.0,,0,3757,"whole run of lane-hold-3 with --record and the lane's pending rows removed: SIGNOFF PASS, 28 passed (drc, lvs, ir 0.40% VDD and 0.33% VSS, power 56.0 mW, gatesim, equiv, structure, mutants, coverage, bench with block_cycles 7,681); an earlier run before the port nets were renamed read 72 loops through the delay cells and was stopped; make figures: leaf spread 53.1 ps, insertion 297.0 to 350.1 ps, hold buffers 9.13%, SLVT 9.14%, utilization 53.75%"
top-place-3,2026-12-24,f11e5b4,hyx_top,placement,,,,,,,"floorplan and placement again, since the top's clock settings gained the repeater settings (84 s and 565 s)"
top-cts-3,2026-12-24,f11e5b4,hyx_top,CTS,-8.5,-8.5,-0.1,,,,"tree stage on lane-hold-3's views: registers +23.8 ps from the lanes, 514.4 to 546.5 ps estimated; repair: 639 lane output buffers, 114 port repeaters on 83 nets; setup -8.5 ps on u_lane2/scan_out[1] on estimates"
top-route-7,2026-12-24,f11e5b4,hyx_top,route,-187.1,-5080.2,-11.0,0,,,"global route 763 s, detailed route 1,843 s; stream inputs -187.1 ps through three HB4xp67 each, left by the tree stage's hold repair and cleared by the ECO's first round"
top-eco-8,2026-12-24,f11e5b4,hyx_top,ECO,-11.5,-15.8,4.1,,,,"two rounds; balance at measured pad delays moved 54 drivers, lanes +4.4 ps against the register mean (port slack out 28.4 ps); after the first round taps 224.4 to 224.9 ps, top registers 533.0 to 593.3 ps; after the second setup -11.5 ps at SS on two endpoints, hold +7.4 ps SS and +4.1 ps FF, hold buffers 9.00%"
top-hold-1,2026-12-24,f11e5b4,hyx_top,ECO,-10.9,-15.6,4.0,,,,"delay-cell stage: no hold endpoint under 3 ps, 81 drivers made stronger on pins within 90% of the slew limit, 162 touched nets routed with no violation (973 s); make figures: tap spread 0.80 ps, top leaf spread 63.1 ps, insertion 531.7 to 594.8 ps, skew across both levels 74.9 ps, hold buffers 8.99%, SLVT 8.81%: PASS"
top-signoff-7,2026-12-24,f11e5b4,hyx_top,signoff,-10.8,-15.5,4.0,,12,4232,"whole run of top-hold-1 with --record: SIGNOFF FAIL, 26 passed; failed: routing (12 M6 spacing violations between htree_root_net and seg_data nets routed again by the delay-cell stage); open: slack (setup -10.8 ps at SS on two endpoints), ir (tool: 4.73% VDD, 5.29% VSS); power 266.6 mW; flat timing: FF passes, SS setup -4.76 ps and hold -2.31 ps; make ir-top 0.75% and 0.70%; idle ratio 4.28%; scan shift and four-state pass"
lane-hold-4,2026-12-24,10b39f9,hyx_lane,ECO,20.4,0.0,5.9,,0,3757,"make lane-hold with the stage script of 10b39f9 (rename inside the stage; setup step off in the lane's flow): 76 delay cells, 9 stronger drivers, 0 setup swaps, every signal net routed again with no violation (3,101 s on 8 threads); 5_3_hold.odb byte-identical to lane-hold-3's renamed database, so the final database, GDS, views and lane-signoff-7 stand"
top-hold-2,2026-12-24,10b39f9,hyx_top,ECO,1.8,0.0,4.5,,0,4233,"delay-cell stage on top-eco-8 with SETUP_MARGIN=8 HOLD_MARGIN=5 HOLD_REROUTE=all: 8 HB1xp67 on endpoints under 5 ps, 81 stronger drivers, 6 cells swapped on 4 setup endpoints (s_axis_tvalid path -11.5 to +82.0 ps, u_regs/_1712_ ENA -4.3 to +12.9 ps), every signal net routed again with no violation (1,922 s); extracted setup +1.8 ps SS, hold +8.9 ps SS and +4.5 ps FF; make figures: tap spread 0.43 ps, top leaf spread 64.6 ps, insertion 529.6 to 594.2 ps, skew across both levels 74.6 ps, hold buffers 9.00%, SLVT 8.82%: PASS"
top-signoff-8,2026-12-24,10b39f9,hyx_top,signoff,1.8,0.0,4.5,,0,4233,"whole run of top-hold-2 with --record and the slack row taken out of signoff/pending: SIGNOFF OPEN, 28 passed; open: ir (tool: 4.73% VDD, 5.29% VSS, 150 lines of ir/VDD.current.csv end on y = 79.38 um); routing passes (nets with a non-default rule held to the LEF's spacing); drc 224 sampled windows (3,395 s); power 266.6 mW; flat timing: FF passes (hold +4.51 ps), SS setup +1.82 ps, SS hold -3.45 ps on scan_in[66] in both modes"
lane-release-1,2026-12-24,0160545,hyx_lane,signoff,20.4,0.0,6.0,,0,3757,"signoff run --release -j 4 on lane-hold-3's database (the build of lane-signoff-7; no lane input changed since), into a folder of its own, not recorded: SIGNOFF PASS hyx_lane, 29 passed (goals among them: die area 18,754 um2 against 18,760); not applicable: frozen, antenna, rebuilt, levels, faults; 2,810 s. Not the release build, which is a clean-checkout make signoff"
top-sdc-1,2026-12-24,2ae885d,hyx_top,signoff,1.8,0.0,4.5,,,,"signoff run --only timing -j 4 on top-hold-2's database with the top's constraint files of 2ae885d (top_mean_arrival, rst_n from its pin): SIGNOFF PARTIAL, 8 timing checks pass, setup +1.822 ps and hold +4.512 ps as in top-signoff-8; rst_n noted as timed by set_max_delay alone; flat timing on top-signoff-8's and lane-signoff-7's files with those constraints passes: hold +8.88 ps at SS and +4.51 ps at FF in both modes, setup +1.82 ps (func), rst_n +627.6 ps; the flat reference is the top register u_distributor/block_history[38] at 556.6 ps, the top's own run picks u_blockbuf/access_swap"
top-run-9,2026-12-24,0160545,hyx_top,route,,,,0,0,,"make top-final on 8 threads after the constraint change of 2ae885d (floorplan 95 s, placement 516 s, tree 233 s, repair 276 s, global route 831 s; detailed route not run again, since its input 5_1_grt came out byte-identical; two ECO rounds 1,906 and 1,999 s): 2_floorplan, 3_place, 4_cts, 5_1_grt, 5_2_eco and 5_3_eco are byte-identical to the databases of top-place-3 to top-eco-8, since the top read alone picks the same reference register"
top-hold-3,2026-12-24,0160545,hyx_top,ECO,7.2,0.0,1.1,,0,4233,"delay-cell stage with SETUP_MARGIN=15 (was 8), 1,956 s: 8 HB1xp67 on endpoints under 5 ps, 81 stronger drivers, 9 cells swapped on 5 setup endpoints (u_regs/_1712_ ENA -4.3 to +19.0 ps, scan_out[5] +2.7 to +14.2, scan_out[3] +7.7 to +13.3, u_rescan/test_equal[28] +14.8 to +32.9, the s_axis_tvalid path -11.5 to +82.0), every signal net routed again with no violation; extracted: setup +7.2 ps at SS, hold +10.2 ps at SS and +1.1 ps at FF (the reroute took 3.9 ps of the 5 ps hold margin); make figures: latest register 595.26 ps, over the 595 ps limit"
top-signoff-9,2026-12-24,0160545,hyx_top,signoff,7.2,0.0,1.1,,0,4233,"whole run of top-hold-3 with --record: SIGNOFF OPEN, 28 passed; open: ir (tool, 4.73% VDD, 5.29% VSS); setup +7.20 ps, hold +1.10 ps, drc 3,510 s, power 266.6 mW; superseded by the insertion stage, and its runs/signoff.csv lines were not kept"
top-insertion-1,2026-12-24,e2486b8,hyx_top,ECO,7.2,0.0,1.1,,,4233,"new stage flow/hyx_top/insertion.tcl on top-hold-3 (100 s): 3 registers over 594 ps at SS, all on the leaf of clkbuf_split_08630, whose BUFx8 took its SLVT twin; latest register 593.84 ps (u_regs/clear); setup +7.2 ps at SS and hold +10.2 ps at SS and +1.1 ps at FF unchanged"
top-signoff-10,2026-12-24,e2486b8,hyx_top,signoff,7.2,0.0,1.1,,0,4233,"whole run of top-insertion-1 with --record: SIGNOFF OPEN, 28 passed; open: ir (tool: 4.73% VDD, 5.29% VSS, 150 lines of ir/VDD.current.csv end on y = 79.38 um); drc 224 sampled windows (3,613 s); power 266.6 mW; clk mean 520.2, 389.7, 315.5 ps at SS, TT, FF; flat timing passes (SS setup +7.20 ps, SS hold +10.17 ps, FF hold +1.10 ps); make figures passes (latest register 593.84 ps, skew across both levels 71.8 ps); ir-top 0.75%/0.70%; idle ratio 4.28%; handoff 24 views"
release-lane-build,2026-12-24,6705e31,hyx_lane,build,20.4,0.0,5.9,,0,3757,"make lane-final lane-views in a clean clone with an empty build folder, 97 min on 8 threads (5,820 s of stages); every stage figure as before (cts leaf spread 59.4 ps as built, eco setup +20.3 and hold -4.4 ps at FF, delay-cell stage setup +20.4 and hold +11.0/+5.9 ps, 3,757.4 um2)"
release-top-build,2026-12-25,e6210b0,hyx_top,build,7.2,0.0,1.1,0,0,4233,"top stages inside make signoff on release-lane-build's views, 89 min on 8 threads (5,316 s); figures as top-hold-3 and top-insertion-1 (9 setup swaps, 8 delay cells, clkbuf_split_08630 made SLVT, latest register 593.84 ps)"
lane-signoff-8,2026-12-25,e6210b0,hyx_lane,signoff,20.4,0.0,6.0,,0,3757,"whole run inside make signoff, --record, 4 cores beside the top's stages: SIGNOFF PASS hyx_lane, 27 passed (lock not applicable in the clone); recorded figures identical to lane-signoff-7"
lane-release-2,2026-12-25,e6210b0,hyx_lane,signoff,20.4,0.0,6.0,,0,3757,"signoff run --release -j 4 on the same build, folder of its own: SIGNOFF PASS hyx_lane, 28 passed"
top-signoff-11,2026-12-25,e6210b0,hyx_top,signoff,7.2,0.0,1.1,,0,4233,"whole run inside make signoff, --record, 14 cores: SIGNOFF OPEN hyx_top, 27 passed, open: ir (tool: 4.73% VDD, 5.29% VSS; 150 lines of ir/VDD.current.csv end on y = 79.38 um); drc 224 sampled windows 1,183 s; recorded figures identical to top-signoff-10"
release-checks,2026-12-25,e6210b0,both,checks,7.2,0.0,1.1,,,,"the project's checks inside make signoff: four-state, scan shift, figures (tap spread 0.46 ps, skew across both levels 71.84 ps, leaf spreads 53.10 and 62.56 ps), flat timing (setup +7.20 ps, hold +1.10 ps at FF), idle ratio 4.279%, ir-top 0.75%/0.70%: all PASS, every figure as before"
top-release-1,2026-12-25,e6210b0,hyx_top,signoff,7.2,0.0,1.1,,0,4233,"signoff run --release -j 8 on the same build, folder of its own, beside the project's checks: SIGNOFF FAIL hyx_top, 28 passed, failed: ir (the release bars allow no open item; the IR tool item as in top-signoff-11)"
release-lane-build-2,2026-12-25,e54a809,hyx_lane,build,20.4,0.0,5.9,,0,3757,"make lane-final lane-views in a clean clone with an empty build folder on the flow that serves both levels from one file for each procedure, 103 min on 8 threads (6,198 s of stages; CI and trial sessions beside it); every database and view byte-identical to release-lane-build, GDS but for its date records"
release-top-build-2,2026-12-25,56e3de8,hyx_top,build,7.2,0.0,1.1,0,0,4233,"top stages inside make signoff on release-lane-build-2's views, 81 min on 8 threads (4,832 s); every database byte-identical to release-top-build, GDS but for its date records; delay-cell stage's hold-buffer line now 3,736 cells, 9.00%"
lane-signoff-9,2026-12-25,56e3de8,hyx_lane,signoff,20.4,0.0,6.0,,0,3757,"whole run inside make signoff, --record, 4 cores beside the top's stages: SIGNOFF PASS hyx_lane, 27 passed (lock not applicable in the clone); runs/signoff.csv unchanged"
lane-release-3,2026-12-25,56e3de8,hyx_lane,signoff,20.4,0.0,6.0,,0,3757,"signoff run --release -j 4 on the same build, folder of its own: SIGNOFF PASS hyx_lane, 28 passed"
top-signoff-12,2026-12-25,56e3de8,hyx_top,signoff,7.2,0.0,1.1,,0,4233,"whole run inside make signoff, --record, 14 cores: SIGNOFF OPEN hyx_top, 27 passed, open: ir (tool: 4.73% VDD, 5.29% VSS; 150 lines of ir/VDD.current.csv end on y = 79.38 um); drc 224 sampled windows 995 s; runs/signoff.csv unchanged"
release-checks-2,2026-12-25,56e3de8,both,checks,7.2,0.0,1.1,,,,"the project's checks inside make signoff: four-state, scan shift, figures (tap spread 0.46 ps, skew across both levels 71.84 ps, leaf spreads 53.10 and 62.56 ps), flat timing (setup +7.20 ps, hold +1.10 ps at FF), idle ratio 4.279%, ir-top 0.75%/0.70%: all PASS, every figure as release-checks; make top-figures after it: setup +7.2 and hold +10.2 ps at SS, hold +1.1 ps at FF"
top-release-2,2026-12-25,56e3de8,hyx_top,signoff,7.2,0.0,1.1,,0,4233,"signoff run --release -j 8 on the same build, folder of its own, beside the project's checks: SIGNOFF FAIL hyx_top, 28 passed, failed: ir (the release bars allow no open item; the IR tool item as in top-signoff-12)"
lane-drc-seeds-1,2026-12-25,56e3de8,hyx_lane,drc,,,,,0,,"signoff run --only drc --seed 1 and --seed 2, -j 3 each, folders of their own: PASS, 40 of 196 windows each (the draws may overlap each other and the sign-off run's)"
top-drc-seed-1,2026-12-25,56e3de8,hyx_top,drc,,,,,0,,"signoff run --only drc --seed 1 -j 8, folder of its own: PASS, 224 of 1,116 windows (the draw may overlap the sign-off run's)"
hold-classes-1,2026-12-25,6573dee+,both,report,,,,,,,"make hold-classes (flow/lib/hold_classes.tcl) on the release 1.0 build: lane 6_final 3,389 hold buffers (9.13%): scan inputs between clock groups 1,893 (5.14%), SRAM inputs 569 (1.55%), seg_* and seq_ready port registers 398 (1.08%), functional between groups 183, other 241 (76 delay-cell stage), scan within a group 105; top 6_final 3,736 (9.00%): scan between groups 2,410 (5.81%), port registers 625 (1.51%), SRAM inputs 368 (0.89%), functional between groups 265, scan within a group 51, other 17; totals equal report_hold_share; SRAM leaves needed 7.5 to 47.8 ps (lane) and 34.4 to 56.6 ps (top) earlier at FF; also lane 5_2_eco and both 4_1_tree"
lane-scan-1,2026-12-25,6573dee+,both,place,,,,,,,"stitch by clock group (flow/lib/scan.tcl) run again on release 1.0's 3_1_gplace databases: links between clock gates 2,125 to 56 of 4,286 (lane) and 2,690 to 57 of 5,354 (top, clk); last flops 2.1 to 12.0 um from their lane scan_out pins (15 to 24 um at the top)"
lane-cts-5,2026-12-25,6573dee+,hyx_lane,cts,7.9,0.0,-2.0,,,3512,"chains by clock group, seg_* and seq_ready at -30 ps, scan_out 750 ps, rst_n from its pin, SRAM leaves at the registers' mean: hold buffers 965, 2.80% after the tree's repair (2,339, 6.54% on release 1.0)"
lane-cts-6,2026-12-25,6573dee+,hyx_lane,cts,2.4,0.0,-4.3,,,3464,"as lane-cts-5 with the SRAM leaves 90 ps ahead (balanced 233.9 to 241.8 ps against a target of 322.7 ps, 24 inputs hoisted): hold buffers 465, 1.37%; the release build repeats this database byte for byte"
lane-route-6,2026-12-25,6573dee+,hyx_lane,route,33.7,0.0,-7.9,0,0,3467,"on lane-cts-6, 31.6 min on 8 threads; global route overflow on the tap net alone (37 gcells), as before; extracted: 60 hold misses at FF, 484 endpoints under 10 ps (1,170 on release 1.0); hold buffers 491, 1.45%"
lane-eco-3,2026-12-25,6573dee+,hyx_lane,ECO,18.2,0.0,-7.6,,0,3500,"ECO on lane-route-6 with the full reroute: 317 hold buffers added, 808 in all, 2.36% (3,313, 9.01% on release 1.0); 48 hold misses at FF left to the delay-cell stage (31 on release 1.0)"
top-cts-4,2026-12-25,6573dee+,hyx_top,cts,-11.1,-11.9,-0.2,,,3872,"chains by clock group and SRAM leaves 100 ps ahead, on release 1.0's lane views (folder of its own): hold buffers 431, 1.14% after the tree's repair (2,230, 5.61% on release 1.0); routed in 26 min on 4 threads and stopped in its first ECO round, since the 1.0 lane views still carry the long scan_out paths"
top-trial-3,2026-12-25,d8e374a+,hyx_top,ECO,,,,,,,"the ECO's balance on top-cts-4's routed database with the lanes' register arrivals and the 580 ps cap (no database written): port slack out -7.3 ps on the 1.0 lane views held the lanes 32 ps before the register mean, so no target kept every register within 580 ps (latest 595.2 ps); taps 153.2 to 153.6 ps extracted"
lane-hold-5,2026-12-25,6573dee+,hyx_lane,ECO,20.2,0.0,6.0,,0,3757,"delay-cell stage on release 1.0's 5_2_eco with the touched nets and the 12 nets that the router had split on a scan-flop pin (split_pin_nets): 111 nets, 0 violations after 4 iterations, 30 min on 4 threads; figures as the full reroute's (SS setup 20.4, FF hold 5.9 ps); the touched nets alone stopped on DRT-1231 (reproduced), and with net2013 alone removed as well routed clean"
lane-hold-6,2026-12-25,3cc8a5e,hyx_lane,ECO,18.6,0.0,5.3,,0,3506,"delay-cell stage on lane-eco-3 with the touched nets and those split on a pin: 94 delay cells, 11 stronger drivers, 146 nets routed (11 split on a pin), 0 violations, 1,198 s on 8 threads; extracted hold at FF +5.3 ps; make hold-classes: 902 hold buffers, 2.53% (scan between groups 86, SRAM 24, port registers 260, functional between groups 128, scan within a group 140, other 264)"
release-lane-build-3,2026-12-25,a17ec6f,hyx_lane,build,19.2,0.0,6.4,,0,3506,"first release 1.1 candidate: make signoff in a clean clone, stopped and restarted on later commits before each stage that they changed (every stage input equal to da86b37's); lane stages 45/35/279/75/85/1963/51/1759/45/1098/48/46/6 s, views 31/28/27 s; hold buffers 902 (2.53%); views-session registers 277.4 to 321.7 ps at SS (leaf spread 44.3 ps), SRAM clock pins 199.5 to 212.3 ps; not a release: its sign-off failed clocks"
lane-signoff-10,2026-12-25,a17ec6f,hyx_lane,signoff,19.2,0.0,6.4,,0,3506,"whole run inside make signoff on release-lane-build-3, --record, 4 cores: SIGNOFF FAIL hyx_lane, 26 passed, failed: clocks (slew at TT 63.1 ps against 60 ps on u_match/stage_start[26] CLK, an upsized SDFHx2 on clkbuf_leaf_66_gclk_regs, 73.3 ps at SS); skew 42.1 ps, port skew 20.9 ps, utilization 52.80%, power 56.03 mW, IR 0.43%, shift setup +948.7 ps"
release-top-build-3,2026-12-25,da86b37,hyx_top,build,,,,,,,"top stages of the same candidate on release-lane-build-3's views, ended during the delay-cell stage's full reroute when the machine stopped: scan crossings 56 (clk) and 0 (hclk); tree stage port slack out +90.7 ps, 488 hold buffers (1.28%) after the tree's repair; clkbuf_3_7_0_core_clk_regs (161 registers, 60 to 90 ps early) left out of the tree stage's balance, the cause of 2ef36ca; first ECO round: leaf spread 78.2 ps, every register within 580 ps; 1,202 hold buffers (3.09%) after round 2 with SS setup -28.3 ps, mended to +15.5 ps by 17 swaps in the delay-cell stage"
lane-eco-4,2026-12-25,2ef36ca,hyx_lane,ECO,16.9,0.0,-7.7,,,,"ECO with split_clock_leaves on release-lane-build-3's routed database (scratch clone): 2 clock nets split (clknet_2_0__leaf_u_match/_05343_, 7 sinks; clknet_leaf_66, 1 sink), 808 hold buffers, 48 hold misses at FF left to the delay-cell stage; its later stages and the clock check were not run before the machine stopped"
top-trial-4,2026-12-25,508041b+,hyx_top,ECO,,,,,,,"the ECO's balance with the 580 ps cap on a trial top of the new lane's views (scratch clone, no database kept): no target kept every register within 580 ps; one leaf of u_distributor/_2424_ lay 43 ps after its group's mean, at 589.4 ps, and that group has no pads of its own to lose; cause of a17ec6f (insertion stage acts over 580 ps, fails only over 595 ps)"
release-lane-build-4,2026-12-25,d978613,hyx_lane,build,18.9,0.0,5.5,,0,3507,"second release 1.1 candidate: make signoff in a clean clone, 84 min of lane stages on 8 threads (5_route 1,861 s, 5_2_eco 1,620 s, 5_3_hold 1,067 s); ECO split 2 clock nets (7 sinks of clknet_2_0__leaf_u_match/_05343_, 1 of clknet_leaf_66_gclk_regs); delay-cell stage 96 cells, 11 drivers, 142 nets routed (touched), 0 violations; hold buffers 904 (2.53%); views session: registers 277.6 to 337.6 ps at SS (leaf spread 60.0 ps; the latest, u_match/stage_start[26], alone behind the split's BUFx8), SRAM pins 199.1 to 212.3 ps"
lane-signoff-11,2026-12-25,d978613,hyx_lane,signoff,18.9,0.0,5.5,,0,3507,"whole run inside make signoff on release-lane-build-4, --record, 4 cores: SIGNOFF FAIL hyx_lane, 26 passed, failed: electrical (slew 340.5 ps at SS and 322.4 ps at TT, limit 320, on u_match/match_length[0] SI at the end of the 66 um scan link u_match/_00021_, whose driver the delay-cell stage had made SDFHx4, the strongest of its family; 391 ps on the ECO's wires); clocks passed (clock slew 51.2 ps, skew 57.5 ps, port skew 20.3 ps); utilization 52.81%, power 56.03 mW, IR 0.43%; cause of 2770baa"
release-top-build-4,2026-12-25,d978613,hyx_top,build,,,,,,,"top stages of the second candidate on release-lane-build-4's views, stopped in the first ECO round when the lane failed sign-off: tree stage and route done; first ECO balance: spread 77.5 ps expected from 128.9 ps, lanes +33.8 ps against the register mean (port slack out 129.8 ps), every register within 580 ps, 55 drivers moved; 657 hold buffers (1.73%) on the routed database"
release-lane-build-5,2026-12-25,33e27fd,hyx_lane,build,18.0,0.0,5.6,,0,3507,"the release 1.1 lane: the clean clone of release-lane-build-4 pulled to 2770baa and 33e27fd (runs/release-1.1.rst, section 1); stages before 5_3_hold current by their checksums; 5_3_hold 96 delay cells, 11 drivers, 1 slew buffer (BUFx4 before u_match/match_length[0] SI), 142 nets routed (touched), 0 violations, no pin over the slew or capacitance limit at SS or FF; hold buffers 904 (2.53%); views session registers 277.6 to 337.7 ps at SS; make figures: SLVT 10.07%, utilization 52.39%, insertion 296.34 to 356.44 ps, leaf spread 60.10 ps; make hold-classes: scan between groups 87, SRAM 24, port registers 260; make scan-shift: 16 chains, longest 269, 0 errors"
lane-signoff-12,2026-12-25,33e27fd,hyx_lane,signoff,18.0,0.0,5.6,,0,3507,"whole run inside make signoff on release-lane-build-5, --record, 4 cores beside the top's stages: SIGNOFF PASS hyx_lane, 27 passed (lock not applicable in the clone); setup +18.0 ps SS, hold +5.56 ps FF, shift setup +948.7 ps; clock skew 57.6 ps, port skew 20.1 ps, clock slew 51.2 ps; utilization 52.81%; power 56.03 mW; IR 0.43% VDD, 0.32% VSS; drc 40 sampled windows"
release-top-build-5,2026-12-25,33e27fd,hyx_top,build,,,,,,,"top stages of the release 1.1 build on release-lane-build-5's views, from the floorplan: tree stage registers 515.9 to 543.4 ps estimated, +5.7 ps from the lanes, port slack out 92.7 ps, 488 hold buffers (1.28%) after the tree's repair; global route: setup -77.1 ps SS, hold -46.1 ps FF (651 endpoints); the hold repair (repair_timing -hold) then ran for over an hour on one core inside incremental global routing after each inserted buffer (a gdb backtrace: RepairHold::makeHoldDelay, EstimateParasitics::updateParasitics, FastRouteCore::mazeRouteMSMD) with no progress line after iteration 0; stopped after about 100 min (the stage started at 19:15 and was stopped at 20:57) to free the cores for the IR runs"
release-1.0-rebuild,2026-12-25,6573dee,both,build,20.4,0.0,1.1,,0,,"release 1.0's databases built again from a clean clone of 6573dee (make lane-final lane-views, make top-final, 8 threads, at low priority beside the release 1.1 build), for the before-and-after figures: the top's insertion stage again made one leaf driver SLVT with the latest register at 593.84 ps, hold buffers 3,389 (lane) and 3,736 (top) as release 1.0; make hold-classes with the script of f37f4b2 repeats hold-classes-1 with areas; signoff run --only slack,clocks,placement,size on both levels (folders of their own): lane setup +20.4 ps SS, hold +5.95 ps FF, skew 51.8 ps, port skew 18.5 ps, utilization 54.16%; top setup +7.2 ps, hold +1.10 ps FF, skew 60.0 ps, port skew 30.2 ps"
ir-retry-1,2026-12-25,6573dee,hyx_top,signoff,,,,,,,"signoff run --only ir -j 4 on release-1.0-rebuild's top (folder of its own), with no lane run in the clone's build folder: PASS, drop/VDD 0.72443%, drop/VSS 0.67743%, and the note that nothing fails under the pending row hyx_top:ir; the lanes' power was left out without the lane's own run (see top-signoff-13 and top-signoff-14), so this was no pass of the design; the row, removed in 6d89d2c on this reading, is restored"
top-signoff-13,2026-12-25,6573dee+,hyx_top,signoff,7.2,0.0,1.1,,0,4233,"whole run -j 12 on release-1.0-rebuild's top with the IR row removed, folder of its own and no lane run in the clone's build folder: SIGNOFF FAIL, 27 passed (ir among them, at 0.72% and 0.68%, with the lanes' power left out); failed: levels (hyx_lane: no run of its own has judged this GDS) and record (power_mw 42.657 against 266.62 recorded: the lanes' power comes from the lane's own run); both from the missing lane run, which lane-signoff-13 then made"
lane-signoff-13,2026-12-25,6573dee+,hyx_lane,signoff,20.4,0.0,6.0,,0,3757,"whole run -j 12 on release-1.0-rebuild's lane (clone of 6573dee, pending emptied as in 6d89d2c), not recorded: SIGNOFF PASS hyx_lane, 28 passed, record 18 of 18 (every figure equals release 1.0's recorded one)"
top-signoff-14,2026-12-25,6573dee+,hyx_top,signoff,7.2,0.0,1.1,,0,4233,"whole run -j 12 on release-1.0-rebuild's top after lane-signoff-13, with the IR row removed, not recorded: SIGNOFF FAIL hyx_top, 28 passed (levels and record 18 of 18 among them: every figure equals release 1.0's), failed: ir (drop/VDD 4.7279%, 33.1 mV at u_lane3 (277.164, 79.38); drop/VSS 5.2903%, as at release): the IR tool item stands, and its row is restored"
lane-hold-7,2026-12-25,82ec5cc,hyx_lane,ECO,16.8,0.0,6.0,,0,3507,"delay-cell stage and its extraction with the hold margin set once (82ec5cc), on a copy of release-lane-build-5's 5_2_eco in a folder of its own, 8 threads: 5_3_hold.odb identical (cmp) to release-lane-build-5's and the same figure lines, so the release 1.1 lane stands for this commit too"
top-grt-3,2026-12-25,33e27fd,hyx_top,global route,-77.1,-174.1,-46.1,0,,,"release-top-build-5's 5_1_grt run again on its 4_cts.odb in a folder of its own (8 threads): the same lines as the build (setup -77.1 ps SS, hold -46.1 ps FF, 651 hold endpoints, first line of the hold repair only); two gdb backtraces 5 s apart both in RepairHold::makeHoldDelay, EstimateParasitics::updateParasitics, GlobalRouter::updateDirtyRoutes, FastRouteCore::run, mazeRouteMSMD; stopped about 4 minutes into the hold repair"
top-grt-4,2026-12-25,33e27fd,hyx_top,global route,-77.1,-174.1,-46.1,0,,,"probe on release-top-build-5's 4_cts.odb (4 threads, folder of its own): global route, global-route parasitics, hold paths read at FF and SS, no repair. Worst FF hold path u_rescan/read_word[0] to u_blockbuf/cmd_swap: clock at the launch flop 275.4 ps, at the capture flop 370.3 ps, data 50.0 ps; the 651 FF hold endpoints by unit pair: u_stitch to u_stitch 446, u_stats to u_regs 46, u_rescan to u_rescan 24, u_stitch to u_outq 20, the rest 115; the tree stage's placement estimate had read hold -3.0 ps at FF after its repair. The global-route stage's hold buffers are all taken out by the ECO's first round (flow/hyx_top/eco.tcl), so the stage need not repair hold"
top-trial-5,2026-12-25,73973de,hyx_top,ECO,26.6,0.0,1.7,,,,"top stages from 5_1_grt on release-top-build-5's 4_cts.odb (release 1.1 lane views of 33e27fd), 6 threads, folder of its own: 5_1_grt 87 s (setup repair alone, SS setup +0.1 ps after it), 5_2_route 784 s and 0 violations, first ECO round 986 hold buffers (2.55%), second 1,091 (2.81%; SS setup -12.8 ps, hold -13.7 SS / -14.3 FF ps on its extraction), 5_5_hold 971 s; 5_7_insertion failed: 9 registers over 580 ps at SS, latest u_distributor/in_last 602.2 ps, all behind the ECO's clock-split buffers clkbuf_split_0 (8 far sinks of a port-register leaf) and clkbuf_split_3 (1); with both made SLVT the latest stayed at 595.07 ps, over 595 ps; setup +26.6 ps SS, hold +7.4 SS / +1.7 FF ps"
top-trial-6,2026-12-26,ad34393,hyx_top,insertion,14.5,0.0,-1.0,,,,"top-trial-5's folder from its routed database on with ad34393's ECO (clock-split buffer in parallel with a buffer leaf driver), 6 threads: first ECO round split 4 leaves, all 4 put in parallel with their drivers, 915 hold buffers (2.37%); second round 1,049 (2.71%), setup -160.0 ps at SS on its extraction on s_axis_tlast to u_power/s_axis_tready through 4 of the round's delay cells; 5_5_hold setup +14.5 ps SS, hold +7.4 SS / -1.0 FF ps (its full reroute), 1,315 hold buffers (3.11%); 5_7_insertion: 1 register over 580 ps (580.04 ps), one split buffer made SLVT and kept, latest register 579.65 ps, hold at FF -1.0 ps as before it"
release-lane-build-6,2026-12-25,73973de,hyx_lane,build,18.0,0.0,5.56,,0,3507,"release 1.1 build from a clean clone of 73973de with an empty build folder, make signoff SIGNOFF_FLAGS=--record TOP_SIGNOFF_JOBS=12 on 8 threads (22:44): lane stages to its views, the same figures as release-lane-build-5 (lane-signoff-14)"
lane-signoff-14,2026-12-26,73973de,hyx_lane,signoff,18.0,0.0,5.56,,0,3507,"inside make signoff with --record, 4 cores beside the top's stages: SIGNOFF PASS hyx_lane, 27 passed; setup_slack_ns 0.018006, hold_slack_ns 0.005559, power 56.035 mW, cell area 3,506.7 um2, as lane-signoff-12"
release-top-build-6,2026-12-26,ad34393,hyx_top,build,17.6,0.0,3.7,0,,3988,"top stages of the same build: through 5_1_grt at 73973de (global route 95 s, setup repair alone: SS setup -66.7 -> +14.5 ps), then git pull to ad34393 (flow/hyx_top/eco.tcl, an input of the ECO rounds and later only) before the ECO: split buffers put in parallel with their buffer drivers (4 in the first round, 1 in the second, which has no balance), hold buffers 1,152 (2.97%) and 1,193 (3.07%) after the rounds, 1,406 (3.37%) after 5_5_hold; 5_5_hold SS setup +17.6, hold +8.9 SS / +3.7 FF ps, one pin over the slew limit on its extraction; 5_7_insertion: 2 registers over 580 ps (582.05 ps) behind the second round's split buffer, made SLVT, latest register 572.46 ps"
top-signoff-15,2026-12-26,ad34393,hyx_top,signoff,17.6,0.0,3.72,,0,3988,"inside make signoff, -j 12, --record, on release-top-build-6: SIGNOFF FAIL hyx_top (not signed off): 26 passed; failed: electrical; open: ir. slew/func/SS and slew/shift/SS: 1 pin over, wire2822/A 0.3345 ns (at most 0.32): the net from input port scan_in[39] at (182.5, 0.2) um to its first buffer at (216.4, 152.1) um, 231.1 ps at SS on 5_3_eco's extraction and 334.5 ps after the delay-cell stage's full reroute; ir open as before (4.7316% VDD, 5.2944% VSS at u_lane3); power 266.78 mW; make was stopped after the run, before its checks"
release-top-build-7,2026-12-26,2ca7f7c,hyx_top,build,17.0,0.0,0.1,0,,3988,"the same build after git pull to 2ca7f7c (flow/lib/hold.tcl and flow/top.mk: SLEW_FIX_PORTS): the lane's 5_3_hold ran again and gave its database byte for byte, so no later lane stage and no top stage before 5_5_hold ran; 5_5_hold put BUFx4 buffers on scan_in[39], [61], [47] and [45] from their pins, 1,406 hold buffers (3.37%); on its extraction setup +17.0 ps SS, hold +0.1 SS / +0.7 FF ps, no pin over the slew limit; 5_7_insertion: 4 registers over 580 ps (584.06 ps) behind the second ECO round's split buffer, made SLVT, latest register 573.43 ps"
lane-signoff-15,2026-12-26,2ca7f7c,hyx_lane,signoff,18.0,0.0,5.56,,0,3507,"inside make signoff with --record, 4 cores: SIGNOFF PASS hyx_lane, 27 passed, the same figures as lane-signoff-14"
top-signoff-16,2026-12-26,2ca7f7c,hyx_top,signoff,17.0,0.0,-0.23,,0,3988,"inside make signoff, -j 12, --record, on release-top-build-7: SIGNOFF FAIL hyx_top (not signed off): 26 passed; failed: slack; open: ir. electrical passed (13 of 13); hold/func/SS and hold/shift/SS -0.000234 ns, scan_in[73] to u_stitch/fetch_offset[0] SI, 1 of 12,345 endpoints; make was stopped after the run, before its checks"
release-top-build-8,2026-12-26,32be5d5,hyx_top,build,16.8,0.0,3.7,0,,3989,"the same build after git pull to 32be5d5 (flow/top.mk: 5_8_hold, the last delay-cell stage, touched nets routed alone): 5_7_extract 54 s, 5_8_hold 450 s (2 delay cells, 46 nets routed, 0 violations), setup +16.8 ps SS, hold +10.3 SS / +3.7 FF ps on its extraction, 1,408 hold buffers (3.37%); one pin over the slew limit: slew_fix_07550/Y 321.4 ps at SS, the stage's second BUFx4 (then BUFx5) behind the TIELO on u_lane0's 129 link_in pins, which the slew step had buffered in 5_5_hold and again here; make stopped before the top's sign-off run"
release-top-build-9,2026-12-26,9b86eb4,hyx_top,build,16.6,0.0,3.7,0,,3989,"the same build after git pull to 9b86eb4 (flow/lib/hold.tcl: the slew step leaves a tie cell's net alone): the lane's 5_3_hold byte for byte again; the top from 5_5_hold (740 s): setup +16.8 ps SS, hold +8.9 SS / +3.7 FF ps, no pin over the slew limit; 5_7_insertion: 4 registers over 580 ps (585.57 ps) behind the second ECO round's split buffer, made SLVT, latest register 576.81 ps; 5_8_hold (397 s): no hold endpoint under 3 ps, 10 drivers resized and 1 buffer by the slew step, 45 nets routed (touched and split on a pin), setup +16.6 ps SS, hold +7.5 SS / +3.7 FF ps, no pin over slew or capacitance; 1,406 hold buffers, 134.4 um2 of 3,988.9 um2 (3.37%)"
lane-signoff-16,2026-12-26,9b86eb4,hyx_lane,signoff,18.0,0.0,5.56,,0,3507,"release 1.1 lane sign-off, inside make signoff with --record, 4 cores beside the top's stages: SIGNOFF PASS hyx_lane, 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record; the same figures as lane-signoff-12"
top-signoff-17,2026-12-26,9b86eb4,hyx_top,signoff,16.6,0.0,3.73,,0,3989,"release 1.1 top sign-off, inside make signoff, -j 12, --record, on release-top-build-9: SIGNOFF OPEN hyx_top (not signed off): 27 passed; open: ir; setup +16.6 ps SS / +204.1 FF func, +817.9 ps SS shift; hold +7.76 ps SS, +3.73 ps FF; clock skew 55.1 ps, port skew 35.1 ps, clock slew 46.0 ps TT; power 266.78 mW; ir 4.7316% VDD, 5.2944% VSS at u_lane3 (tool item); drc 224 of 1,116 windows"
release-checks-3,2026-12-26,9b86eb4,both,checks,,,,,,,"the project's checks in the same make signoff on release-lane-build-6 and release-top-build-9: four-state PASS; scan-shift lane PASS (16 chains, 1,410 bits), top FAIL (chain 65, 36 of 2,794 bits wrong); figures lane PASS (SLVT 10.07%, hold buffers 2.53%, utilization 52.39%, 296.34 to 356.44 ps, leaf spread 60.10 ps), top FAIL (insertion_max_both_levels 598.41 ps over 595; top registers 519.54 to 576.78 ps, leaf spread 57.24 ps, tap spread 0.48 ps, skew both levels 78.86 ps, hold buffers 3.37%, SLVT 9.14%, utilization 78.74%); flat-timing func-SS FAIL (setup -12.89 ps on scan_in[56] into u_lane3, hold +8.39 ps), the other three sessions not run; idle-ratio PASS 4.296%; ir-top PASS 0.75% VDD, 0.84% VSS; top-figures written; hold-classes PASS at both levels"
release-checks-4,2026-12-26,9b86eb4,both,checks,,,3.61,,,,"make flat-timing-func-FF, flat-timing-shift-SS and flat-timing-shift-FF on the same build after make signoff, which had stopped the flat-timing check at its failing func-SS session: all three PASS; hold at FF +3.61 ps in func and shift (links +68.15, sequences +23.25, segment inputs into the lanes +58.66, control +18.64, scan +51.27 ps); shift setup at SS +716.26 ps, hold +8.39 ps"
scan-shift-probe-1,2026-12-26,9b86eb4,hyx_top,checks,,,,,,,"the top's scan-shift bench compiled again by hand from release-checks-3's files (build/checks/scan_hyx_top: the stitched netlist, the lane stub and chains.hex) with iverilog and vvp: with the stock kit models 36 errors on chain 65, as the check; with the kit's SEQ model changed in a copy under /tmp so that QN follows the flop by 1 ns (buf #1), nothing else changed, 14 chains and 2,794 bits with 0 errors. Clock-path depth in cells from clk: chain 65 links u_rescan/current[88] (10) to u_power/lane_en[1] (18); no other top chain link has its capture flop more than 3 cells deeper"
flat-probe-1,2026-12-26,01f04b2,hyx_top,checks,,,,,,,"the func-SS flat-timing session of scripts/flat_timing.tcl in a copy under /tmp with one added query, on release-checks-3's sign-off runs: the 80 worst setup paths through the lanes' scan_in pins; -12.89 (scan_in[56], behind slew_fix_97542), +7.42 (scan_in[52], slew_fix_107543), +22.40 (scan_in[59], slew_fix_87541), +23.19 (scan_in[23]), +27.56 (scan_in[35]), +35.47 ps (scan_in[44]); the next at +42.72 ps; 7 of the 30 worst pass a slew-step buffer, all BUFx4"
lane-views-probe-1,2026-12-26,ca37d83,hyx_lane,views,,,,,,,"flow/lib/views.tcl of ca37d83, CORNER=SS, on release-lane-build-6's 6_final.odb in a scratch folder: final SS registers 277.6 to 337.7 ps (mean 295.9) as before, driven SS (the SDC's BUFx4 on clk, set after the view is written) 296.3 to 356.4 ps (mean 314.7), the figures of make figures on that lane; the top's figures.tcl read both lines back and failed on a corner with no driven line"
scan-shift-probe-2,2026-12-26,ca37d83,both,checks,,,,,,,"scripts/scan_shift.py with the wrappers of ca37d83 (flop and latch outputs 0.01 ns after the kit model) on release-checks-3's final databases: hyx_top PASS (14 chains, 2,794 bits, 0 errors; chain 65 failed there with the zero-delay wrappers), hyx_lane PASS (16 chains, 1,410 bits); on a copy of the top's stitched netlist with u_power/lane_en[1]'s SI moved to u_rescan/current[88]'s SI net (--netlist), FAIL: chain 65: net u_rescan/_00467_ after 67 flops reaches two flops"
