run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
synth-first,2026-12-25,3fc1a16-dirty,synthesis,2,0,,,,54755,8764,first synthesis of the full RTL (ROWS = 4); slack by the layout estimate; macros add 29927 um2
synth-second,2026-12-25,3fc1a16-dirty,synthesis,4,0,,,,54959,8807,later RTL; hints written for the equivalence check
place-first-norepair,2026-12-25,3fc1a16-dirty,4_place_detail,-58.9,-343.8,-5.0,,,59169,10116,first netlist (54737 cells); repair_design only; ideal clocks at SS
place-first,2026-12-25,3fc1a16-dirty,4_place_detail,26.1,0.0,-4.7,,,58607,9950,same placement with repair_timing -setup before detailed placement
place-second-netlist,2026-12-25,3fc1a16-dirty,4_place_detail,18.9,0.0,-5.5,,,59059,10016,netlist of 54941 cells; starting utilization 53.1%
