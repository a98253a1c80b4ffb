run,date,commit,level,stage,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,notes
slice-synth-1,2026-12-22,97f1b13+work,rae_slice,synth,100327,24737.7,-63,,,,,"LANES=3; 34631 registers; slack is synthesis's own layout estimate; area is library area with the 18 macros"
slice-place-1,2026-12-22,97f1b13+work,rae_slice,place,107933,28250,-80.96,-5251.18,-7.57,0.098,,"99959-cell netlist of the same RTL a few minutes earlier; no setup repair after global placement; ideal clocks"
slice-place-2,2026-12-22,97f1b13+work,rae_slice,place,108878,28343,-11.54,-27.35,-7.72,0.100,,"setup repair after scan stitching; SS func with 5% OCV and 30 ps uncertainty, ideal clocks; SLVT 0%; outline 223.78 x 207.36 um"
top-synth-1,2026-12-22,97f1b13+work,rae_top,synth,68526,178975.4,-22,,,,,"six slice instances counted as cells and their view area included; 22542 registers; slice timed by its placed slow view"
top-groute-1,2026-12-22,14d18a0+work,rae_top,groute,88515,13423.1,-987.81,-281538.23,,14612,,"cells and area without taps and the six slices; 70 um south band, die 737.48 x 526.77 um; SS func, ideal clocks, slice slow view, global-route parasitics; 0.9% of the die above 100%; scan chains of 1310 flops fail the floorplan check"
