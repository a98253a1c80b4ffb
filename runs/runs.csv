run,date,commit,level,stage,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,notes
slice-synth-1,2026-12-22,97f1b13+work,rae_slice,synth,100327,24737.7,-63,,,,,"LANES=3; 34631 registers; slack is synthesis's own layout estimate; area is library area with the 18 macros"
slice-place-1,2026-12-22,97f1b13+work,rae_slice,place,107933,28250,-80.96,-5251.18,-7.57,0.098,,"99959-cell netlist of the same RTL a few minutes earlier; no setup repair after global placement; ideal clocks"
slice-place-2,2026-12-22,97f1b13+work,rae_slice,place,108878,28343,-11.54,-27.35,-7.72,0.100,,"setup repair after scan stitching; SS func with 5% OCV and 30 ps uncertainty, ideal clocks; SLVT 0%; outline 223.78 x 207.36 um"
top-synth-1,2026-12-22,97f1b13+work,rae_top,synth,68526,178975.4,-22,,,,,"six slice instances counted as cells and their view area included; 22542 registers; slice timed by its placed slow view"
top-groute-1,2026-12-22,14d18a0+work,rae_top,groute,88515,13423.1,-987.81,-281538.23,,14612,,"cells and area without taps and the six slices; 70 um south band, die 737.48 x 526.77 um; SS func, ideal clocks, slice slow view, global-route parasitics; 0.9% of the die above 100%; scan chains of 1310 flops fail the floorplan check"
slice-synth-2,2026-12-22,5564aef+work,rae_slice,synth,90580,23812.6,-62,,,,,"LANES=3; 34574 registers; no fixed burst ports, forty scan chains; 35 fF on outputs; slack is synthesis's own estimate, on the path from reset_arbiter_n to mem_bready"
slice-place-3a,2026-12-22,5564aef+work,rae_slice,place,97807,27334,0.00,0.00,21.95,,,"port buffers, BUFx12f on outputs; met only after 1827 cells went to SLVT (1.9%); register slices of the memory port about 100 um from their pins; SS func, 5% OCV, 30 ps uncertainty, ideal clocks"
slice-place-3b,2026-12-22,5564aef+work,rae_slice,place,99832,27565,0.00,0.00,8.45,0.097,,"port registers and buffers in a 12 um band on the south edge; worst setup slack +7.8 ps (rae_lane fetch_index to g_prefetch.last); SLVT 0%; hold at FF -13.8 ps at 323 macro pins, ideal clocks; overflow is the placer's density overflow; outline 220.32 x 203.04 um"
top-synth-2,2026-12-22,ffbefb5+work,rae_top,synth,69305,174473.4,-63,,,,,"slice as a black box timed by its placed slow view; 22834 registers; slack is synthesis's own estimate, on u_core_reset_sync.u_stage2 to mem1_bready"
top-place-2,2026-12-22,ffbefb5+work,rae_top,place,88350,15048.9,-21.99,-76.70,,,,"cells and area without taps and the six slices; 84 um south band, die 745.04 x 532.17 um; SS func, 5% OCV, 30 ps uncertainty, ideal clocks, slice slow view; SLVT 4.84%; core chains of at most 988 flops; estimates"
top-groute-2,2026-12-22,ffbefb5+work,rae_top,groute,88350,15048.9,-357.47,-44414.51,,31636,,"global routes of top-place-2 with their own parasitics; 1.9% of the die above 100%; a netlist differing in one register input gave 4149 tracks and -182.03 ps with the same flow"
slice-place-4,2026-12-22,6343736,rae_slice,place,101942,27979,0.00,0.00,8.07,,,"clean build as CI runs it, lane with the R beat queue; synthesis 92067 cells, 35396 registers; SLVT 0%; 40 chains of 884 or 885 flops; die 221.616 x 205.200 um; setup met at SS func and shift, ideal clocks; hold figure is the worst at SS"
top-place-3a,2026-12-22,6343736,rae_top,place,87414,,-243.78,-243.78,,,,"clean build as CI runs it; worst path u_csr.data_address to ahb_hrdata[1]: the CSR's unnamed read-mux gates landed in the south band; SLVT 6.56%; die 751.086 x 536.490 um"
top-groute-3a,2026-12-22,6343736,rae_top,groute,87414,,-447.70,-102727.37,,32883,,"global routes of top-place-3a"
top-place-3b,2026-12-22,0eac118,rae_top,place,88160,,0.00,0.00,,,,"CSR kept as a module in synthesis (69070 cells, 22834 registers), so its 416 cells take the north region; SLVT 4.55%; SS func, ideal clocks, slice slow view"
top-groute-3b,2026-12-22,0eac118,rae_top,groute,88160,,-268.66,-114802.77,,34773,,"global routes of top-place-3b; worst ends are staging-queue entries (-266 ps); fabric_clk met by +425 ps; 3.4% of the die above 100%"
slice-route-1,2026-12-22,bf5f79c,rae_slice,final,,30352,0.00,0.00,4.11,,0,"clean build; clock tree, detailed route, routed repair and fill; flow's own extraction; SS setup, FF hold; 0 wiring faults; utilization 70% before fill; SLVT 0.13%; estimates"
top-route-1,2026-12-22,bf5f79c,rae_top,final,,291391,-146.20,-3204.28,4.00,,0,"slices on the track grid and no rows in the channels; detailed route closed with 0 violations and 0 wiring faults; flow's own extraction, slices by their routed Liberty views; SLVT 4.41%; 23,000 lines from check_setup; estimates"
slice-signoff-1,2026-12-22,bf5f79c,rae_slice,signoff,92049,22599,9.24,,2.80,,,"whole sign-off run: 25 checks pass; ir fails (VSS 1.0153% against 1%), record not yet written, mutants 24 of 30 open; workload 2574 per kcycle; power 155.36 mW; estimates"
top-signoff-1,2026-12-22,bf5f79c,rae_top,signoff,,,-235.88,-13230,,,,"whole sign-off run: fails structure, crossings, electrical (slew, port buffers), slack (SS, TT setup), lvs wells, gatesim (random start), power and ir (configuration); placement, grid, equiv, rtl, bench, coverage, routing, clocks, sdc pass"
slice-route-2,2026-12-22,6e5ee03,rae_slice,final,,30724,0.00,0.00,4.06,,0,"M5 straps at 2.7 um, routed repair 5 ps over setup; 0 wiring faults; utilization 70% before fill; SLVT 0.00%; floorplan to GDS in about 11 minutes on 8 threads; estimates"
top-route-2,2026-12-22,2973235+work,rae_top,route,,,-364.89,,-38.38,,,"port buffers and test-control trees; setup repair after the tree moved back-row bus buffers to the north band (-126.9 ps after the tree); detailed routing stopped at 1639 violations; figures at global route"
top-route-3,2026-12-22,2973235+work,rae_top,route,,,-168.71,,-48.93,,,"no cell moves after the tree (-32.6 ps after the tree); detailed routing held 820 M7 shorts on two pairs of back-row memory nets and was stopped; figures at global route"
top-route-4,2026-12-22,357c87a,rae_top,final,,291297,-102.33,-4480.88,0.54,,0,"bounded detailed routing, nets of shorts routed again; 0 violations, 0 wiring faults; flow's own extraction, slices by their routed views; SLVT 4.53%; 22978 scan-enable pins and 19 unread inputs unconstrained in the flow; estimates"
top-route-5,2026-12-23,1926ea3,rae_top,final,,291567,-148.53,-42558.30,1.48,,0,"rebuild of the top from the committed flow, as CI runs it (8 threads every stage); 0 violations, 0 wiring faults; SLVT 4.16%; the tree stage ended at -119.5 ps setup and -100.6 ps hold; estimates"
slice-signoff-2,2026-12-22,6e5ee03,rae_slice,signoff,92049,22972,5.51,,3.52,,,"whole run with --record: 25 checks pass; failed only on pending rows that no longer failed (ir, mutants, record); the bench changed during the run; estimates"
slice-signoff-3,2026-12-23,d484806+work,rae_slice,signoff,92049,22972,5.51,,3.52,,,"whole run with --record on the layout of slice-route-2: SIGNOFF PASS, 27 checks; power 155.58 mW; workload 2574 per kcycle; estimates"
top-signoff-2,2026-12-23,d484806+work,rae_top,signoff,,,-266.05,-10950,-2.74,,,"whole run on top-route-4 stopped after 98 min with 12 checks passed (crossings 8 of 8, structure, equiv, rtl, bench, coverage); slack group run after it: setup SS -266.1 ps (289 endpoints), TT -62.7 ps, hold FF -2.74 ps (2 endpoints); gatesim 20 of 20; electrical, lvs, drc, power, ir not judged in this pass; estimates"
slice-route-3,2026-12-23,18b45f4,rae_slice,final,,,0.00,0.00,4.06,,0,"the slice closed again with the 70 ps clock edge that the top delivers at its pin; synthesis netlist unchanged by the SDC (compared); 0 violations, 0 wiring faults; SLVT 0.00%; estimates"
top-route-6,2026-12-23,4d7e789,rae_top,final,,,-17.53,-100.36,3.97,1825,0,"make final-top at 4 threads: a fixed buffer under each of the 2910 back-row slice pins; scan_en timed; 0 violations, 0 wiring faults; sign-off SS setup -39.2 ps (288 endpoints, TNS 1.14 ns), TT +121 ps, FF hold -1.26 ps (5), 273 slew pins, IR VSS 2.43%; estimates"
top-rev-route-1,2026-12-23,4d7e789,rae_top_rev,final,,,-41.01,-1497.57,3.76,1239,0,"revised outline, trial: the same scripts with TOP_OUTLINE=revised; its back-row chain pins sat 0.24 um low (fixed in a65b7f7); 0 violations, 0 wiring faults; estimates"
top-route-7a,2026-12-23,127f7d6+work,rae_top,route,,,-103.07,-3215.90,2.10,1047,0,"trial: dense M8/M9 mesh at the floorplan and the back-row wires at twice the M7 width; setup after routed repair -103 ps; stopped, the wider wires dropped"
top-route-7b,2026-12-23,127f7d6,rae_top,final,,,-47.99,-5397.64,5.07,2075,0,"trial: dense M8/M9 mesh at the floorplan, ECO stage with margins; setup -48.0 ps and TNS 5.4 ns against -17.5 ps and 0.1 ns for top-route-6; the dense mesh moved to after routing"
top-rev-route-2,2026-12-23,127f7d6,rae_top_rev,final,,,-120.77,-3110.11,2.54,393,0,"trial as top-route-7b in the revised outline; the ECO's second round traded worst slack for total (-73 to -121 ps)"
top-route-7,2026-12-23,d4b004c,rae_top,final,,,-18.60,-131.66,4.71,1825,0,"top-route-6 carried on through the hold ECO (1765 buffers) and the dense M8/M9 mesh laid after routing; rebuilt the same, figure for figure, by CI on a clean clone at 47bdda6; sign-off SS setup -26.4 ps (266 endpoints, 1.04 ns), TT +121.8 ps, FF hold +2.1 ps, 282 slew pins, IR VDD 1.03% and VSS 1.15%, power pass; estimates"
top-rev-route-3,2026-12-23,d4b004c,rae_top_rev,final,,,-42.57,-1744.94,4.02,1239,0,"revised outline built whole by make, finishing stage of d4b004c; rebuilt the same by CI at 47bdda6; channels 9.94 and 8.64 um; estimates"
top-route-8a,2026-12-23,3d8004f+work,rae_top,final,,,-4.34,-4.34,6.49,,0,"trial: the tree with a 106 ps skew limit, from the placement of top-route-7; registers at 725 ps of insertion (median) against 916; 487 hold ECO buffers; sign-off SS setup -10.2 ps on 2 endpoints (19.6 ps in all), FF hold -0.38 ps on rpl_tready; estimates"
top-rev-route-4a,2026-12-23,3d8004f+work,rae_top_rev,final,,,-50.79,-1015.96,6.66,,0,"trial: the same tree in the revised outline; worst path a batch slot's clock-gate enable, whose gate is clocked 288 ps before the launching register; estimates"
top-eco-1,2026-12-23,3d8004f+work,rae_top,eco,,,-17.51,,4.51,,0,"trial: repair_design on the extracted routed top of top-route-7 before the hold ECO; 110 buffers and 111 resized cells, 170 cells moved up to 34 um; the flow's slew or load violators fell from 95 to 81 only; dropped"
slice-signoff-4,2026-12-23,3d8004f+work,rae_slice,signoff,92049,22972,5.51,,3.52,,,"whole run with --record on slice-route-3 as rebuilt in this pass: SIGNOFF PASS, 28 checks; power 155.58 mW; workload 2574 per kcycle; estimates"
top-route-8,2026-12-23,e712bcf,rae_top,final,,,-4.34,-4.34,6.49,,0,"make final-top from the placement of top-route-7: tree skew limit 106 ps, registers at 725 ps median insertion; 815 hold ECO buffers; SLVT 3.53%; estimates"
top-rev-route-4,2026-12-23,e712bcf,rae_top_rev,final,,,-50.78,-1018.05,6.66,,0,"make final-top-rev from an empty folder; 1953 hold ECO buffers; SLVT 3.82%; sign-off groups: SS setup -81.7 ps (183 endpoints, 1.61 ns), TT +114.0 ps, FF hold +2.0 ps, 292 slew pins, IR 7.55% and 7.34%, frozen logic 22490 changes; estimates"
top-signoff-3,2026-12-23,e712bcf+work,rae_top,signoff,,,-10.22,-19.57,4.4,,,"whole run on top-route-8, not ended at hand-in: crossings (shift, fixed by an entry), electrical (312 slew pins), slack (2 endpoints), lvs wells (5298), ir (7.53% and 7.34%) fail; 17 checks pass; drc and clocks not ended; estimates"
top-route-9a,2026-12-23,e712bcf+work,rae_top,cts,,,-731.16,-558109.08,-112.86,,,"trial: set_signoff_aim -ports 0 in every stage; placement -371 ps; stopped"
top-route-9b,2026-12-23,e712bcf+work,rae_top,route,,,,,,,2056,"trial: back-row wires routed first, held to 1.1 times their span; detailed routing stuck at 2056 violations; stopped"
top-route-9c,2026-12-23,e712bcf+work,rae_top,route,,,-69.86,-694.87,1.51,,,"trial: set_opt_config -keep_logic 1 from placement; figures after routed repair; stopped"
top-route-10,2026-12-23,00967a7,rae_top,final,123471,291526,-30.27,-406.58,4.70,,0,"make final-top: back-row receivers (BUFx12f) and repeaters in the horizontal channel's rows, M7 pair on each slice's centre line, dense M8 at 6 um, LVT taps; routed repair leaves 8 pins past the library's slew limit; SLVT 6.01%; estimates"
top-route-10a,2026-12-23,00967a7+work,rae_top,final,,,-27.35,-336.91,2.06,,2,"trial: the first build of top-route-10, with M8 laid over the slices' straps; two M9 spacing violations where the grid generator filled the vertical channels; dropped"
top-route-10b,2026-12-23,00967a7+work,rae_top,final,,,-44.03,-666.88,,,0,"trial: five rounds of routed repair; round 4 undone; dropped"
top-route-10h,2026-12-23,00967a7+work,rae_top,final,,,-25.94,-244.38,,,0,"trial: channel rows for repeaters, receivers in the band (BUFx4f); sign-off slew 284/247/240 pins, SS setup -28.0 ps on 61 endpoints (0.351 ns); dropped"
top-signoff-4,2026-12-23,00967a7,rae_top,signoff,,,-71.01,-1016,4.4,,,"groups on top-route-10 (all but power, ir, lvs, grid, drc, mutants): 15 pass; electrical (slew 111/64/51 pins) and slack (SS setup, 44 endpoints) open; clocks, sdc, constrained, exceptions, levels, goals see the record; estimates"
top-signoff-4a,2026-12-23,00967a7,rae_top,signoff,,,,,,,,"power, ir, lvs, grid on the same DEF and GDS as top-route-10: power 980.46 mW and grid pass; lvs wells now clean (the pending row must go); ir 2.50% VDD and 2.56% VSS at the slices' centres; estimates"
top-rev-route-5,2026-12-23,00967a7+work,rae_top_rev,route,,,,,,81161,,"trial: receivers in the revised outline's 4.3 um of channel rows; global routing 81,000 tracks short; stopped in detailed routing at 100,000 violations"
top-rev-route-6,2026-12-23,00967a7+work,rae_top_rev,final,,,-32.75,-326.71,,,4,"receivers in the band (no channel rows in this outline); the dense mesh's vias met 311 signal nets and one pass of routing them again left four M7 shorts between back-row pin wires; dropped"
top-rev-route-7,2026-12-23,24720b0,rae_top_rev,final,118850,,-32.74,-326.43,6.47,,2,"make final-top-rev: three passes of routing the grid's shorted nets again leave two M7 shorts between back-row pin wires (pending); SLVT 2.93%; estimates"
top-rev-signoff-2,2026-12-23,24720b0,rae_top_rev,signoff,,,-24.17,-555,4.4,,2,"groups on top-rev-route-7 (all but design, bench, coverage, mutants, drc and the timing audit's checks): 14 pass incl. levels; routing and lvs fail on the 2 router shorts; slack (SS setup, 96 endpoints), electrical (313/282/270 slew pins), ir (2.47%, 2.56%), frozen (22500 changes) open; power 976.84 mW; estimates"
top-signoff-4b,2026-12-23,00967a7,rae_top,signoff,,,,,,,0,"drc alone on top-route-10, rebuilt by make at 48af5bd: 821 of 4104 windows, 6764 s, no marker beyond the stock rules (682455 stock markers); the M9.W.5 pending row named stale"
top-route-11,2026-12-23,48af5bd+work,rae_top,final,,,-35.10,-336.76,6.68,,0,"trial: landing buffers at the end of each channel receiver's run; u_slice2's memory requests leave the worst paths, the batch slots' clock-gate enables lead (-42.8 ps after the tree)"
top-route-13,2026-12-23,48af5bd+work,rae_top,final,,,-24.91,-238.65,7.99,,0,"trial: and clock gates split by 150 um stretch, whole grid at the floorplan; -20.8 ps after the tree; the layout equivalence job on its netlist ends with no answer (2185 registers without partner)"
top-route-14,2026-12-23,48af5bd+work,rae_top,final,,,-32.03,-921.51,5.79,,0,"trial: and ICGx4 for split gates; dropped"
top-route-15,2026-12-23,f5116e8,rae_top,final,,,-6.17,-10.50,7.97,,0,"trial: top-route-13 and the clock-gate skew after the tree (a first build that also delayed port registers' gates missed hold by 94 ps after the tree and was stopped)"
top-route-16,2026-12-23,f5116e8,rae_top,final,,,-1.38,-1.67,7.99,,0,"trial: and the setup ECO (margin 5 ps)"
top-route-17,2026-12-23,036bc61,rae_top,final,124763,291463,0.00,0.00,4.00,,0,"make: landing buffers, gate skew (21 gates, 53 buffers) without the split, grid at the floorplan, setup ECO at 5 ps; worst setup +7.08 ps; 2040 hold ECO buffers; SLVT 2.89%; layout netlist equivalent to the RTL; estimates"
top-rev-route-8,2026-12-23,48af5bd+work,rae_top_rev,final,,,-18.84,-207.38,4.60,,0,"trial: split clock gates, whole grid at the floorplan: the two M7 shorts are gone"
top-rev-route-9,2026-12-23,48af5bd+work,rae_top_rev,final,,,-22.22,-171.82,8.02,,0,"trial: and ICGx4 for split gates; dropped"
top-rev-route-10,2026-12-23,f5116e8,rae_top_rev,final,,,-2.34,-2.34,4.60,,0,"trial: top-rev-route-8 and the clock-gate skew"
top-rev-route-11,2026-12-23,f5116e8,rae_top_rev,final,,,-2.34,-2.34,4.60,,0,"trial: and the setup ECO (margin 5 ps; nothing to swap)"
top-rev-route-12,2026-12-23,036bc61,rae_top_rev,final,115892,290469,-0.42,-0.42,6.99,,0,"make: gate skew (16 gates, 26 buffers) without the split, grid at the floorplan, setup ECO at 5 ps; SLVT 4.28%; estimates"
top-signoff-5,2026-12-23,036bc61,rae_top,signoff,,,-7.84,-14.73,,,,"groups on top-route-17 (size, structure, macros, electrical, parasitics, slack, corners, routing, levels, goals): setup at SS -7.8 ps on 3 endpoints (an input port path behind two hold buffers); hold met; slew 237/215/208 pins (140 landing inputs whose runs the router took round the front row, 88 back-row slice inputs); estimates"
top-rev-signoff-3,2026-12-23,036bc61,rae_top_rev,signoff,,,-1.93,-1.93,,,,"groups on top-rev-route-12 (as top-signoff-5): setup at SS -1.9 ps on 1 endpoint (u_slice0's gather data behind four BUFx2 from the band receiver); hold met; slew 269/241/236 pins (120 band receivers, 88 back-row slice inputs, 38 in the CSR block); estimates"
top-route-18,2026-12-23,036bc61+work,rae_top,final,,,0.00,0.00,3.92,,0,"trial: setup ECO margin 15 ps; its sign-off run stopped for lack of memory; dropped"
top-rev-route-13,2026-12-23,036bc61+work,rae_top_rev,final,,,-4.95,-4.95,6.97,,0,"trial: setup ECO margin 15 ps; sign-off setup at SS -2.3 ps on the same endpoint as top-rev-route-12; dropped"
top-rev-signoff-3a,2026-12-24,db78ba1,rae_top_rev,signoff,,,,,,,,"lvs alone on top-rev-route-12: every item passes (pins, ports, opens, shorts, wells); only the pending row of the two former shorts failed as stale, and is removed"
slice-signoff-5,2026-12-24,db78ba1,rae_slice,signoff,92049,22972,5.51,,3.52,,,"whole run with --record on this machine's rebuild of slice-route-3 (figures equal to runs/signoff.csv): SIGNOFF PASS, 28 checks, 4425 s; power 155.58 mW; workload 2574 per kcycle; estimates"
top-signoff-5b,2026-12-24,db78ba1,rae_top,signoff,,,,,,,,"lvs alone on top-route-17: 7 of 7 items pass (wells clean, no short or open); estimates"
top-signoff-5a,2026-12-23,036bc61,rae_top,signoff,,,,,,,,"grid on top-route-17: 7 of 7 pass; its power and ir ran without the slice's own run on this machine and ran out of memory, superseded by top-signoff-5c"
top-signoff-5c,2026-12-24,b3bfee5,rae_top,signoff,,,,,,,,"power, ir, levels on top-route-17 after slice-signoff-5: power 980.39 mW passes; ir VDD 2.497% at u_slice4, VSS 2.5577% at u_slice3 (tool rows); levels passes, its pending row removed; estimates"
top-route-19,2026-12-24,5b95245+work,rae_top,final,,,-5.70,-5.70,4.51,366,0,"trial: SDC read again after each stage's parasitics, runs over the front row bounded in length; landing detours 57 -> 0; an ECO hold pass on placement estimates put two buffers on a memory input with 74 ps of setup (u_mem_port0.u_r.out_data[231])"
top-route-19b,2026-12-24,5b95245+work,rae_top,final,,,-5.15,-5.15,4.51,366,0,"trial: ECO setup cost counted per hold buffer; same miss, since the later passes still timed on estimates; dropped"
top-route-19c,2026-12-24,5b95245+work,rae_top,final,122578,,0.00,0.00,4.50,366,0,"trial: ECO passes legalized, routed and extracted between passes; 1376 ECO hold buffers; sign-off top-signoff-6: setup SS -4.8 ps on 1 endpoint, slew 356 pins"
top-route-19d,2026-12-24,5b95245+work,rae_top,final,122549,,-3.20,-3.20,4.89,369,0,"trial: clock-gate skew at 30 ps with six buffers; miss on mem0_bvalid to u_mem_port0.u_b after the hold pass"
top-route-19e,2026-12-24,84d093f,rae_top,final,122549,,0.00,0.00,4.89,369,0,"record: and a last SLVT-only setup pass; 1509 ECO hold buffers; SLVT 2.96%; built with the scripts of 84d093f"
top-route-19f,2026-12-24,84d093f+work,rae_top,groute,,,-322.82,,-68.61,6964,,"trial: double width and spacing on M6 and M7 for every run over the front row; global-route overflow, stopped"
top-route-19g,2026-12-24,84d093f+work,rae_top,groute,,,,,,4237,,"trial: double width and spacing on M7 alone, M7 over the front row at full capacity; 1598 runs gave up the rule, M7 overflow 2962; stopped"
top-route-19h,2026-12-24,84d093f+work,rae_top,eco,,,,,,,123682,"trial: ECO giving the rule to the 443 runs over 195 ps in the flow; detailed router at about 124000 violations after five iterations; stopped"
top-route-19i,2026-12-24,84d093f+work,rae_top,groute,,,-174.80,,-69.96,105424,,"trial: every second M7 track over the front-row slices blocked; global routing counted M7 there as full (102535 edges); stopped"
top-route-19j,2026-12-24,84d093f+work,rae_top,final,,,-6.85,-6.85,5.47,1105,0,"trial: top-route-19e's flow without the run bounds, for the slew comparison"
top-rev-route-14,2026-12-24,5b95245+work,rae_top_rev,final,118084,,-4.45,-14.08,5.61,429,0,"trial: as top-route-19"
top-rev-route-14c,2026-12-24,5b95245+work,rae_top_rev,final,117705,,-5.67,-19.64,5.28,429,0,"trial: as top-route-19c; batch slot 3's clock-gate enable, +4.0 ps at the tree"
top-rev-route-14d,2026-12-24,5b95245+work,rae_top_rev,final,117359,,0.00,0.00,4.32,423,0,"trial: clock-gate skew at 30 ps with six buffers"
top-rev-route-14e,2026-12-24,84d093f,rae_top_rev,final,117359,,0.00,0.00,4.32,423,0,"record: and the last SLVT-only setup pass (nothing to swap); 1164 ECO hold buffers; SLVT 4.04%"
top-rev-route-14f,2026-12-24,84d093f+work,rae_top_rev,groute,,,-519.14,,-48.01,3215,,"trial: as top-route-19f; stopped"
top-rev-route-14g,2026-12-24,84d093f+work,rae_top_rev,groute,,,,,,3889,,"trial: as top-route-19g; 1511 runs gave up the rule, M7 overflow 2815; stopped"
top-signoff-6,2026-12-24,5b95245+work,rae_top,signoff,,,-4.84,-4.84,,,,"slack and electrical on top-route-19c: setup SS -4.8 ps on u_mem_port4.u_r.out_data[141] to u_slice4/mem_rdata[134], a run over the front row; slew 356/352/352 pins, worst 0.431 ns at pin_landing30268/A; estimates"
top-rev-signoff-4,2026-12-24,84d093f,rae_top_rev,signoff,,,1.8,,0.1,,,"slack and electrical on top-rev-route-14e: setup func SS +1.8 ps, TT +119.6, FF +184.0, shift SS +3903.8; hold SS +16.9, TT +11.5, FF +0.1 ps in both modes (the setup row is stale and goes); slew 387/385/383 pins, worst 0.876 ns at u_csr/_638_/B2; estimates"
top-signoff-8,2026-12-24,84d093f+work,rae_top,signoff,,,,,,,,"electrical on top-route-19j (no run bounds): slew 205/190/182 pins at SS/TT/FF, worst 0.565 ns at pin_landing28960/A, the detoured runs back; fewer pins than top-route-19e but a worse worst, and the flow's setup missed by 6.85 ps; estimates"
top-signoff-7a,2026-12-24,0ca198e,rae_top,signoff,,,,,,,,"drc alone on top-route-19e: 3 of 3 items pass, 821 of 4104 windows, 706570 markers in 17 rules that stock blocks break too, none beyond them; 4772 s at -j 10"
top-signoff-7b,2026-12-24,0ca198e,rae_top,signoff,,,,,,,,"levels alone on top-route-19e: passes; goals cannot be judged without the other groups' figures (errors), faults N/A"
top-signoff-7,2026-12-24,0ca198e,rae_top,signoff,122549,,5.4,,2.7,,,"whole run on top-route-19e, stopped by hand at 06:46 in its drc (429 of 821 windows, four workers) before its exceptions, goals and record verdicts: clocks 16/16, sdc 21/21, constrained 19/19, mutants, lvs 7/7, routing 6/6, gatesim 22/22, power, bench, coverage, rtl, equiv, crossings, grid, placement, macros, structure, design, size, corners, parasitics and lock pass; slack fails only on the stale setup row (setup SS +5.4, TT +133.4, FF +196.4 ps; hold FF +2.7 ps); electrical open (slew 322/312/309 pins, worst 0.502 ns); ir open (tool rows, 2.497%/2.558%); estimates"
top-rev-signoff-4a,2026-12-24,257fd20,rae_top_rev,signoff,,,,,,,,"lvs and routing on top-rev-route-14e: lvs 7 of 7 and routing 6 of 6 pass; estimates"
slice-route-4,2026-12-24,e7906c4,rae_slice,final,,,0.00,0.00,4.03,,0,"south pins over the whole edge (memory window four M5 tracks a pin, handshakes in its middle); flow setup met, hold +4.03 ps; first try with the handshakes at the east end missed by 6.82 ps (mem_wready); estimates"
slice-signoff-6,2026-12-24,e7906c4,rae_slice,signoff,,,9.4,,2.3,,,"slack and electrical on slice-route-4: 36 of 36 and 13 of 13 pass; estimates"
slice-signoff-7,2026-12-24,e7906c4,rae_slice,signoff,,,9.4,,2.3,,,"whole run on slice-route-4 in a separate work tree, --record: SIGNOFF PASS, 27 passed; lock N/A there (passes on the checkout); estimates"
top-route-20,2026-12-24,e7906c4,rae_top,final,,,0.00,0.00,-19.64,411,0,"make from clean on the spread slice pins; flow hold -19.6 ps on u_mem_port4.u_w scan inputs; estimates"
top-route-20n,2026-12-24,e7906c4+work,rae_top,route,,,-255.04,,,13177,,"trial: double width and spacing on M7 for every run before routing; stopped at detailed route"
top-route-20b,2026-12-24,e7906c4+work,rae_top,final,,,0.00,0.00,-0.68,411,0,"ECO from top-route-20's routed database with hold chains; estimates"
top-route-20c,2026-12-24,e7906c4+work,rae_top,final,,,0.00,0.00,-14.32,411,0,"trial: wider rule as an ECO on 248 runs over 175 ps; default width kept (TAPER), a clock net moved, capture clock of u_mem_port2.u_w 150 ps late; dropped"
top-route-20d,2026-12-24,9c109a6,rae_top,final,,,0.00,0.00,3.64,411,0,"ECO from top-route-20's routed database with hold chains and a 65 ps setup spare; layout of record; estimates"
top-rev-route-15,2026-12-24,e7906c4+work,rae_top_rev,final,,,0.00,0.00,7.08,423,0,"revised outline on the spread slice pins, hold chains with the 100 ps spare; estimates"
top-rev-route-15b,2026-12-24,9c109a6,rae_top_rev,final,,,0.00,0.00,7.08,423,0,"ECO from top-rev-route-15's routed database with the 65 ps spare; revised layout of record; estimates"
top-signoff-9,2026-12-24,a7501c3,rae_top,signoff,,,5.4,,2.7,,,"whole run on top-route-19e to its end (8495 s at -j 10): SIGNOFF FAIL, 26 passed; record fails on stale figures in runs/signoff.csv; ir (tool rows 2.497%/2.558%), electrical (slew 322) and goals (2574) open; drc 3/3, lvs 7/7, exceptions, clocks, constrained, sdc, slack 42/42 pass; estimates"
top-signoff-10,2026-12-24,e7906c4,rae_top,signoff,,,7.0,,-20.2,,,"slack and electrical on top-route-20: slew 62/60/58 pins, worst 0.399 ns; hold -20.2 ps at FF on 13 endpoints; estimates"
top-signoff-11,2026-12-24,e7906c4+work,rae_top,signoff,,,5.9,,-0.5,,,"slack and electrical on top-route-20b: hold -0.5 ps at mem3_arready to u_mem_port3.u_ar.skid_valid; slew 62; estimates"
top-signoff-12,2026-12-24,9c109a6,rae_top,signoff,,,7.4,,4.6,,,"slack and electrical on top-route-20d: slack 42 of 42 pass; slew 62/60/58 pins, worst 0.399 ns; estimates"
top-rev-signoff-5,2026-12-24,e7906c4+work,rae_top_rev,signoff,,,-25.1,,1.9,,,"slack and electrical on top-rev-route-15: setup -25.1 ps (cfg_awprot[1] to u_slice4); slew 110/107/107, worst 0.790 ns; estimates"
top-rev-signoff-6,2026-12-24,9c109a6,rae_top_rev,signoff,,,-25.1,,2.9,,,"slack and electrical on top-rev-route-15b: setup -25.1 ps on 2 endpoints, hold +2.9 ps; slew 110/107/107, worst 0.790 ns; estimates"
flat-20b,2026-12-24,9e90891,rae_top,flat,,,5.72,,4.03,,,"own flat timing on top-route-20b: register and crossing paths pass at SS and FF in both modes; input-port paths -18.35 ps of FF hold against the flat reference register; estimates"
top-signoff-13,2026-12-24,9c109a6,rae_top,signoff,,,,,,,,"lvs and routing on top-route-20d: lvs 7 of 7 and routing 6 of 6 pass, signal wire 3023100 um; estimates"
ci-9c109a6,2026-12-24,9c109a6,all,ci,,,,,,,,"CI on a clean clone with an empty HOME: pass in 2300 s beside an lvs run; slice-route-4, top-route-20d and top-rev-route-15b rebuilt with equal DEFs; equivalence, scan shift, pin check and mutant checks pass"
top-signoff-14,2026-12-24,3c64a65,rae_top,signoff,,,,,,,,"power and ir alone on top-route-20d: slices counted with their Liberty power only (46.2 mW in all), because the slice's own run lay in another folder; the ir pass is no result and the IR rows stay"
slice-route-5,2026-12-24,f24a033,rae_slice,final,91854,,0.00,0.00,4.84,10,0,"RTL freeze 0c00e8b (overflow drain only with every entry open); die 221.184 x 205.2 um; global-route overflow 10, wire 1311880 um; rebuilt at d65d0dd with an equal DEF; estimates"
top-route-21,2026-12-24,f24a033,rae_top,final,69115,,0.00,0.00,8.03,55,0,"RTL freeze 0c00e8b (memory-port readies held through the unit reset); global-route overflow 55 (411 in top-route-20d), wire 3189031 um; SLVT 2.34%; rebuilt at d65d0dd with an equal DEF; estimates"
top-rev-route-16,2026-12-24,f24a033,rae_top_rev,final,,,0.00,0.00,7.99,418,0,"revised die rounded down to 1907 rows (514.890 um, 95.974%); global-route overflow 418, wire 3190393 um; SLVT 3.39%; rebuilt at d65d0dd with an equal DEF; estimates"
slice-signoff-8,2026-12-24,afa59b2,rae_slice,signoff,,,8.6,,3.1,,,"whole run with --record on slice-route-5, with the bench before its steady-state window: SIGNOFF PASS, 28 passed; 155.97 mW; superseded by slice-signoff-9; estimates"
top-signoff-15,2026-12-24,f24a033,rae_top,signoff,,,5.1,,0.18,,,"slack and electrical on top-route-21: slack 42 of 42 pass (TT +139.2, FF +203.6 ps); slew 75/71/70 pins, worst 0.401 ns at load_slew39939/A; estimates"
top-rev-signoff-7,2026-12-24,f24a033,rae_top_rev,signoff,,,-40.9,,4.3,,,"slack and electrical on top-rev-route-16: setup -40.9 ps on 3 endpoints (u_core_config.counter[50] to counter[62]); slew 94/92/91 pins, worst 0.75 ns at u_csr/rebuffer35433/A; estimates"
ci-d65d0dd,2026-12-25,d65d0dd,all,ci,,,,,,,,"CI on a clean clone with an empty HOME: pass in 2194 s beside the slice's whole run; slice-route-5, top-route-21 and top-rev-route-16 rebuilt with equal DEFs; equivalence of three layout netlists, scan shift, pin check; bench 2501 per kcycle; mutants top 27/30 and 19/20, slice 28/30 and 18/20"
slice-signoff-9,2026-12-25,d65d0dd,rae_slice,signoff,,,8.6,,3.1,,,"whole run with --record on slice-route-5 (4957 s at -j 4): SIGNOFF PASS, 28 passed; 157.69 mW; bench 2501 per kcycle in steady state; estimates"
top-rev-signoff-8,2026-12-25,d65d0dd,rae_top_rev,signoff,,,-40.9,,4.3,,,"slack and electrical on the rebuilt top-rev-route-16: the figures of top-rev-signoff-7 (setup -40.9 ps on 3 endpoints, TT +124.9 ps; slew 94/92/91 pins); estimates"
top-signoff-16,2026-12-25,d65d0dd,rae_top,signoff,69109,,5.1,,0.18,,,"whole run with --record on top-route-21 (7321 s at -j 10): SIGNOFF OPEN, 26 passed; open ir (tool rows 2.544%/2.611%), electrical (slew 75/71/70) and goals (2501 against 2976); drc, lvs, routing, clocks, sdc, slack, power (999.05 mW) and mutants pass; estimates"
top-rev-signoff-9,2026-12-25,8c84ada,rae_top_rev,signoff,,,,,,,,"routing and lvs on top-rev-route-16 (1556 s at -j 8): lvs 7 of 7 and routing 6 of 6 pass, signal wire 2935800 um; estimates"
ci-8bb2724,2026-12-25,8bb2724,all,ci,,,,,,,,"CI on a clean clone with an empty HOME: pass in 1842 s on an idle machine; the three DEFs equal to those of record; equivalence, scan shift, pin check, bench, coverage and mutant checks pass"
bench-probe-1,2026-12-25,18c698f,rae_top,bench,,,,,,,,"both simulators on the RTL freeze with a scratch bench patch (runs/bench-probe-1.rst): workload seeds 1 to 20 (and in the two-state sign-off bench build), 2396 to 2614 with the random ready ID, 2268 to 2492 with the oldest ready request first (2457 on the sign-off bench's seed 1, 2501 in the bench's order); 1 to 17 pages into one slice in both orders; every run BENCH PASS"
top-rev-route-17,2026-12-25,b5073dc,rae_top_rev,final,,,0.00,0.00,7.12,261,0,"every u_core_config cell north of the band and its linked logic moved into the band after global placement (152 cells); placement slack 0.0 (was -75.1), after routing -29.3 ps, 2077 hold buffers; wire 2886681 um; SLVT 3.90%; the same DEF at 8 threads and through make at 4; estimates"
top-rev-signoff-10,2026-12-25,8202fb0,rae_top_rev,signoff,69109,,-1.4,,4.5,,,"whole run with --record on top-rev-route-17 (8077 s at -j 10): SIGNOFF OPEN, 25 passed; setup -1.4 ps on 2 staging-queue endpoints, TT +132.2 ps; slew 109 pins; ir 2.519%/2.610% (tool rows); frozen 22684 changes; drc, lvs, routing, power (995.33 mW), clocks, sdc, gatesim and mutants pass; estimates"
top-rev-route-18,2026-12-25,650ab00,rae_top_rev,final,,,0.00,0.00,8.01,388,0,"only the counter bits seed the move (134 cells); placement slack 0.0, after routing -39.7 ps, 1336 hold buffers; global-route wire 3142659 um, routed 2897303 um; SLVT 3.86%; estimates"
top-rev-signoff-11,2026-12-25,8202fb0,rae_top_rev,signoff,,,9.2,,2.9,,,"slack and electrical on top-rev-route-18 (the trial's folder, 804 s at -j 8): setup met at every corner (+9.2 ps at SS, +138.7 ps at TT), hold +2.9 ps at FF; slew 99/97/96 pins; the slack group fails only on the pending row for the old setup miss, removed; estimates"
top-rev-signoff-12,2026-12-25,650ab00,rae_top_rev,signoff,,,,,,,0,"frozen, lvs, routing, power, ir and drc on top-rev-route-18 (the trial's folder, equal DEF; 5956 s at -j 8 beside CI): lvs 7 of 7, routing 6 of 6, power 995.75 mW and drc 3 of 3 pass; ir 2.519%/2.610% (tool rows); frozen 22672 changes; estimates"
