run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
synth-first,2026-12-25,3fc1a16-dirty,synthesis,2,0,,,,54755,8764,first synthesis of the full RTL (ROWS = 4); slack by the layout estimate; macros add 29927 um2
synth-second,2026-12-25,3fc1a16-dirty,synthesis,4,0,,,,54959,8807,later RTL; hints written for the equivalence check
place-first-norepair,2026-12-25,3fc1a16-dirty,4_place_detail,-58.9,-343.8,-5.0,,,59169,10116,first netlist (54737 cells); repair_design only; ideal clocks at SS
place-first,2026-12-25,3fc1a16-dirty,4_place_detail,26.1,0.0,-4.7,,,58607,9950,same placement with repair_timing -setup before detailed placement
place-second-netlist,2026-12-25,3fc1a16-dirty,4_place_detail,18.9,0.0,-5.5,,,59059,10016,netlist of 54941 cells; starting utilization 53.1%
cts-sram-at-pin,2026-12-25,a683ca0-dirty,5_1_cts,19.2,0.0,10.0,,,,,each SRAM clock buffer at its pin and fed from the nearest leaf; SRAMs up to 162 ps after the registers; 5207 hold cells; placement estimates; hold is the worse of SS and FF
route-first,2026-12-25,a683ca0-dirty,5_4_route_detail,27.3,0.0,-2.1,2796,2,,,25% global route reserve on M2 to M7 (overflow counts tracks over the reserve; none over the track count); extracted; FF hold before the ECO
route-delay-cells,2026-12-25,a683ca0-dirty,6_final,23.1,0.0,9.1,319,2,,,M6 without reserve; hold repair with the kit's delay cells left 4 slew violations on hold cells after the ECO
route-final,2026-12-25,a683ca0-dirty,6_final,26.6,0.0,9.9,358,2,66896,10790,delay cells left out of hold repair; port buffers; ECO took one axil_clk delay buffer out (crossing registers -7.4 ps at SS and -10.1 at FF); both DRC markers at the abutting ray grid banks
signoff-slack,2026-12-25,a683ca0-dirty,6_final,34.6,0.0,6.6,,,,,sign-off slack electrical and clocks passed on the route before the ECO's new match; clock slew 31.2 ps at TT
signoff-first,2026-12-25,5260312,6_final,29.7,0.0,2.4,,2,66925,10753,whole sign-off: FAIL on 2 M4 spacing markers at the abutted ray grid banks and the missing record; everything else passed
signoff-second,2026-12-25,b9115d3,6_final,36.0,0.0,7.9,373,0,66949,10812,whole sign-off: routing clean (the pending row for the grid markers fails as stale) and record open; everything else passed; check-clocks fails on 2 SRAM clock pins at TT (62.3 ps)
cts-sram-wires,2026-12-25,cb9a810-dirty,6_final,35.9,0.0,6.5,357,0,66946,,0.16 um rule on M6 and M7 for the four SRAM clock wires over 50 um; worst slew at any clock tree pin at TT 62.3 to 40.4 ps; flow extraction
signoff-third,2026-12-25,e057e5d,6_final,45.1,0.0,5.8,357,0,66946,10860,whole sign-off from a fresh clone with --record: SIGNOFF PASS; every project check passes; runs/signoff.csv written
coupling-first,2026-12-25,f81bc23,6_final,36.8,0.0,6.0,,,66946,,flow extraction with a 32 nm wire on every reserved M7 track, coupling grounded: passes; bound with coupling x2 late and x0 early: setup -5.6 ps and hold -23.2 ps
grid-dense,2026-12-25,e057e5d-dirty,6_final,27.3,0.0,10.4,438,0,,,M8 pitch 5.4 um and M9 pitch 10.8 um; IR drop VDD 2.95% to 0.87% (signoff --only ir); flow figures
signoff-fourth,2026-12-25,56b3ce9,6_final,33.8,0.0,10.3,,0,67520,10843,whole sign-off on the halved M8/M9 pitches: SIGNOFF PASS with IR 0.87%; make signoff failed on check-clocks (bank 6 SRAM clock pin 102.3 ps at TT); grid reverted
cts-sram-edge-block,2026-12-25,07a49dd-dirty,6_final,21.2,0.0,10.1,,0,,,M6 obstruction over the bank edges with the 0.16 um rule; halved M8/M9 pitches; worst clock tree pin 43.0 ps at TT; not kept
cts-sram-edge-block-current,2026-12-25,07a49dd-dirty,6_final,15.7,0.0,4.9,,0,,,same rule on the current grid: bank 5 SRAM clock pin 83.5 ps at TT (73 um on M4); not kept
cts-channel-rows-open,2026-12-26,4f75be1-dirty,5_5_eco,26.0,0.0,2.8,1555,166,,,channel rows left open after the clock trees: 320 hold buffers went into them and routed wire grew from 604k to 747k um; the ECO reroute left shorts; not kept
cts-channel-rows,2026-12-26,1866819,6_final,32.6,0.0,7.8,,0,,,channel rows with a BUFx12 per far bank and the rest blocked; M8/M9 10.8/21.6 um; worst SRAM clock pin 20.6 ps at TT; check-clocks pass in both modes; coupling bound +30.2 ps setup +1.9 ps hold
coupling-m6-clocks,2026-12-26,4f75be1-dirty,5_5_eco,17.4,0.0,7.8,,240,,,clocks on M4-M6 but signals still on M7: bound setup -33.0 ps hold -15.3 ps; 1719 nets touched in one ECO round and the router left 240 violations; led to signals below M7
coupling-third,2026-12-26,14152f5,6_final,32.6,0.0,7.9,,0,66898,10821,signals M2-M6; bound with chip wires +30.1 ps setup +3.2 ps hold and with tracks empty +30.5/+2.2 ps in both modes; ECO 3 rounds 559 nets
ir-crossings-old-grid,2026-12-26,e057e5d,6_final,,,,,,,,signoff --only ir fed at the chip's crossings every 21.6 um on the layout of signoff-third (M9 21.6 um): 4.11% VDD at grid bank 0; fails
ir-crossings-dense,2026-12-26,4f75be1-dirty,6_final,,,,,,,,signoff --only ir fed at the crossings every 21.6 um on M8/M9 5.4/10.8 um: 0.90% worst rail; passes
ir-strap-ends,2026-12-26,14152f5,6_final,,,,,,,,make ir-strap-ends (ends of the M9 straps only): 4.56% VDD 4.61% VSS at grid bank 2; over the 3% limit; reported only
signoff-fifth,2026-12-26,14152f5,6_final,39.8,0.0,7.0,,0,66898,10821,whole make signoff --record from a fresh clone beside the locked limits: SIGNOFF PASS with lock judged; every project check passes; IR 0.69%/0.90%; pending empty
signoff-release,2026-12-26,14152f5,6_final,39.8,0.0,7.0,,0,66898,10821,signoff run --release on the build of signoff-fifth in the same clone: SIGNOFF PASS with the release bars; record 17 of 17 figures unchanged
synth-grade-1200,2026-12-26,28296fa,synthesis,-7,,,,,56768,8985,the 1.0 RTL synthesized at 833 ps; the layout estimate misses by 7 ps on a port path that layout buffers; 14.1% SLVT
place-grade-1200,2026-12-26,9c500b9,4_place_detail,23.6,0.0,-2.5,,,61993,10268,the grade at detailed placement with ideal clocks at SS; the 20 worst endpoints are all multiplier products; 1.0 on the same scripts +26.8 ps
grade-first,2026-12-26,81ff4ee,6_final,36.5,0.0,9.4,,0,69110,10981,the grade on the release's flow unchanged: sign-off passes every check but record (no row); 228 pins moved against 1.0; coupling hold -0.7 ps at FF
grade-pins,2026-12-26,e02b6c4,6_final,16.5,0.0,8.5,,0,,,flow figures; pins from 1.0's floorplan; coupling bound setup -53.5 ps at ten bank-bus and scan_out endpoints that the ECO can't repair
grade-wirecap,2026-12-26,9c500b9,6_final,41.3,0.0,6.9,,0,,,flow figures; repairs before routing at 1.5 times the kit's wire capacitance; coupling bound +2.5 ps setup and +1.0 ps hold
grade-1200-signoff,2026-12-26,9c500b9,6_final,43.7,0.0,5.9,,0,69791,11039,make GRADE=1200 signoff --record in the working tree: SIGNOFF PASS; every project check passes; IR 0.78%/1.02%; 16.7% SLVT
release-1.1-tce,2026-12-26,e31ca65,6_final,39.8,0.0,7.0,,0,66898,10821,make signoff from a fresh clone beside the locked limits and bench: SIGNOFF PASS with lock judged; every project check passes; record unchanged; then signoff run --release: SIGNOFF PASS
release-1.1-tce_1200,2026-12-26,e31ca65,6_final,43.7,0.0,5.9,,0,69791,11039,make GRADE=1200 signoff --record from the same clone: SIGNOFF PASS; every project check and the drop-in check pass; rows equal to grade-1200-signoff; then signoff run --release: SIGNOFF PASS
point-timing-released,2026-12-26,c7563b3,rtl,,,,,,,,point stream timing check on release 1.0's RTL: workload passes; drop fails the stall rule (29 beats late by up to 14 cycles); empty line frame leaves tvalid low 104 cycles with tready high; all four patterns pass with the flush fix
eco1-empty-patch,2026-12-26,805d8fb,6_final,,,,,,,,ECO layout stage with an empty patch on both releases: final DEFs byte-identical to the releases'; grade's coupling bound +2.5 setup / +1.0 hold; frozen check refuses a start equal to the final layout
eco1-first-grade,2026-12-26,b9540b8,6_final,41.1,0.0,7.4,,0,69824,11043,ECO layout stage on the grade after five versions: one repair round against the coupling bound; 49 cells added; bound +3.8 setup / +0.6 hold in the stage's own timing
eco1-signoff-tce,2026-12-26,43d72b4,6_final,39.8,0.0,7.0,,0,66931,10825,make eco-signoff --record: SIGNOFF PASS tce_eco1; frozen 13/13; 47 cells added, 14 removed, 0 moved, 135 nets rerouted; coupling bound +10.9/+2.2; every project check passes
eco1-signoff-tce_1200,2026-12-26,43d72b4,6_final,40.6,0.0,5.9,,0,69824,11043,make GRADE=1200 eco-signoff --record: SIGNOFF PASS tce_1200_eco1; frozen 13/13; 49 cells added, 16 removed, 0 moved, 123 nets rerouted; coupling bound +2.5/+0.6; every project check passes; bus report ran after a fix of its target
ci-eco1,2026-12-26,587a151,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME and the machine idle: 26 passed, 0 failed in 736 s (12.3 min); the ECO's four steps 33 s
eco1-rebuild,2026-12-26,67098db,6_final,,,,,,,,fresh clone with empty build and HOME: make GRADE=1200 check-dropin builds both abstracts and passes; both releases rebuild to release 1.1's SHA-256; make eco for both grades rebuilds the signed-off ECO DEFs byte for byte
eco1-release-runs,2026-12-26,1f57fc8,6_final,,,,,,,,signoff run --release on tce_eco1 and tce_1200_eco1 on the working build: SIGNOFF PASS each; record 17 of 17
release-1.2-tce,2026-12-26,d6bd720,6_final,39.8,0.0,7.0,,0,66898,10821,fresh clone beside the lock with empty build and HOME: make signoff SIGNOFF_FLAGS=--record: SIGNOFF PASS tce; every project check passes; check-release-hashes OK against release 1.1; rows equal to runs/signoff.csv
release-1.2-tce_eco1,2026-12-26,d6bd720,6_final,39.8,0.0,7.0,,0,66931,10825,same make signoff: SIGNOFF PASS tce_eco1 (frozen 13/13; goals 6/6); every project check and check-point-timing pass; final DEF e5faea87de49 as in eco1-signoff; then signoff run --release: SIGNOFF PASS; record 17 of 17
release-1.2-tce_1200,2026-12-26,d6bd720,6_final,43.7,0.0,5.9,,0,69791,11039,second fresh clone: make GRADE=1200 signoff SIGNOFF_FLAGS=--record: SIGNOFF PASS tce_1200; every project check and drop-in pass (release 1.0's abstract built in the same run); check-release-hashes OK
release-1.2-tce_1200_eco1,2026-12-26,d6bd720,6_final,40.6,0.0,5.9,,0,69824,11043,same make GRADE=1200 signoff: SIGNOFF PASS tce_1200_eco1 (frozen 13/13; goals 6/6); every project check and check-point-timing pass; final DEF ca5d006f25cd; then signoff run --release: SIGNOFF PASS; record 17 of 17; eco-handoff at d6bd720 stopped at the grade's integration tables (fixed by make eco-tables in 4a952ca)
ci-release-1.2-loaded,2026-12-26,4a952ca,ci,,,,,,,,.ci/run on a fresh clone beside two signoff --release runs: 26 passed, 1 failed (formal: tce_accum_sva reached its 100 s timeout, 101 s clock for 25 s process time)
ci-release-1.2,2026-12-26,23e6d5b,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME and the machine idle: 27 passed, 0 failed in 700 s (11.7 min)
rev2-power-prediction,2026-12-26,ea531ff,power,,,,,,,,power of the four release 1.2 layouts by group and macro (rev2/power_breakdown.py); clk pin energy 51.35 / 58.13 mW; prediction for the revisions 64.64 / 73.31 mW; goals 71.10 / 80.64 mW
rev2-rtl,2026-12-26,c2d585d,rtl,,,,,,,,make REVISION=rev2 rev2-function: lock design bench coverage mutants PASS (survivors 19 28 91 107 as in release 1.2); formal 11/11; xprop writeback reset-start point-timing pass
rev2-layout-first-tce_rev2,2026-12-27,d8d73a1,6_final,55.5,0.0,7.7,,0,66088,10754,signoff: 28 passed, record fails (no rows yet); power 64.39 mW (goal 71.10); SRAM clock arrivals within 11.2 ps of the ungated hook-up; check-coupling hold -0.2 ps with tracks empty (scan_in[10] to its chain's first SI); other project checks pass; final DEF 2592bb775ebf
rev2-layout-first-tce_1200_rev2,2026-12-27,d8d73a1,6_final,42.0,0.0,5.7,,0,71829,11310,signoff: 28 passed, record fails (no rows yet); power 73.25 mW (goal 80.64); tree 647 buffers and 309.8 ps clk arrival at SS (release 752 and 364.3); no bank bus net over 150 um; SRAM clock arrivals within 21.7 ps; project checks pass (sram gates after the inverter fix); final DEF 06a466a381c5
ci-rev2,2026-12-27,62d245d,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME and the machine idle: 33 passed, 0 failed in 1054 s (17.6 min); the revisions' flow steps in place of the releases'
rev2-coupling-budgets-tce_rev2,2026-12-27,4f5e713,6_final,55.5,0.0,7.7,,,,,signoff slack/electrical/clocks only: pass; check-coupling pass (bound hold +1.4 ps, was -0.2 on d8d73a1); routed repair keeps its start budgets
rev2-coupling-budgets-tce_1200_rev2,2026-12-27,4f5e713,6_final,41.4,0.0,5.7,,,,,signoff slack/electrical/clocks only: pass; check-coupling pass (bound hold +0.5 ps, was +2.1); the trial with the sign-off's pick: tce_1200 and tce_1200_eco1 miss the bound's setup by 1.5 and 1.2 ps
release-2.0-tce_rev2,2026-12-27,4f5e713,6_final,55.5,0.0,7.7,,0,66096,10755,fresh clone beside the lock: make REVISION=rev2 signoff --record SIGNOFF PASS (28 passed) and every project check; bus report after its rule was mended (fe61050); power 64.39 mW; final DEF 44e6e806476b
release-2.0-tce_1200_rev2,2026-12-27,4f5e713,6_final,41.4,0.0,5.7,,0,71828,11310,fresh clone beside the lock: make GRADE=1200 REVISION=rev2 signoff --record SIGNOFF PASS (28 passed) and every project check; bus report after its rule was mended (fe61050); power 73.25 mW; final DEF 2d6884426c67
release-2.0-hashes,2026-12-27,6cb6d63,6_final,,,,,,,,make check-release-hashes for both grades in the working build: the netlists and final DEFs of tce tce_eco1 tce_1200 tce_1200_eco1 all OK
release-2.0-release-tce_rev2,2026-12-27,4f5e713,6_final,55.5,0.0,7.7,,0,66096,10755,signoff run --release in the clean clone: SIGNOFF PASS (29 passed, record 17 of 17, goals 4 of 4)
release-2.0-release-tce_1200_rev2,2026-12-27,4f5e713,6_final,41.4,0.0,5.7,,0,71828,11310,signoff run --release in the clean clone: SIGNOFF PASS (29 passed, record 17 of 17, goals 4 of 4)
ci-release-2.0,2026-12-27,2e3b1b1,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME and the machine idle: 33 passed, 0 failed in 915 s (15.3 min)
release-2.0-releases-tce,2026-12-27,72f9cc6,6_final,39.8,0.0,7.0,,0,66898,,fresh clone beside the lock: make signoff -j 7 SIGNOFF PASS (29 passed, record 17 of 17) and every project check; check-release-hashes OK; 8577 s with the ECO below
release-2.0-releases-tce_eco1,2026-12-27,72f9cc6,6_final,39.8,0.0,7.0,,0,66931,,same make: eco-signoff SIGNOFF PASS (30 passed, record 17 of 17, frozen 13 of 13) and every project check with point timing; final DEF e5faea87de49
release-2.0-releases-tce_1200,2026-12-27,72f9cc6,6_final,43.7,0.0,5.9,,0,69791,,fresh clone beside the lock: make GRADE=1200 signoff -j 7 SIGNOFF PASS (29 passed, record 17 of 17) and every project check; check-release-hashes OK; 8921 s with the ECO below
release-2.0-releases-tce_1200_eco1,2026-12-27,72f9cc6,6_final,40.6,0.0,5.9,,0,69824,,same make: eco-signoff SIGNOFF PASS (30 passed, record 17 of 17, frozen 13 of 13) and every project check with point timing; final DEF ca5d006f25cd
release-2.0-check-tests,2026-12-27,59c2f2e,6_final,,,,,,,,-test targets on tce_rev2 and tce_1200_rev2 in the working build: 19 pass; xprop/reset-start/point-timing/bus-report tests first failed to reach the revision's inputs and pass after 0544ace and 59c2f2e
release-2.0-final-tce_rev2,2026-12-27,090aa28,6_final,55.5,0.0,7.7,,0,66096,10755,fresh clone with tb/pending empty: make REVISION=rev2 gds (final DEF 44e6e806476b) then signoff run --release: SIGNOFF PASS (29 passed, record 17 of 17, goals 4 of 4)
release-2.0-final-tce_1200_rev2,2026-12-27,090aa28,6_final,41.4,0.0,5.7,,0,71828,11310,fresh clone with tb/pending empty: make GRADE=1200 REVISION=rev2 gds (final DEF 2d6884426c67) then signoff run --release: SIGNOFF PASS (29 passed, record 17 of 17, goals 4 of 4)
ci-release-2.0-final,2026-12-27,090aa28,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME: 33 passed, 0 failed; 1042 s of steps with two sign-offs beside it (not an idle figure)
rev3-analysis,2026-12-27,b6df0ea,5_1_cts,,,,,,,,revision 2's added cells and hold buffers by endpoint (3570 of 5624 and 4648 of 8069 serve SRAM inputs); SRAM paths of its tree stage before the setup repair; SRAM clock windows in rev3/sram_window.tsv; prediction of revision 3
rev3-layout-first-tce_rev3,2026-12-27,d1600a5,6_final,16.9,0.0,9.6,,0,,,flow figures of the kept layout (SRAM branches 30 ps ahead of the late edge; spare flops on the nearest ungated leaf net): bound +4.9/+3.2 ps; 2310 hold buffers, 44 at SRAM inputs
rev3-layout-first-tce_1200_rev3,2026-12-27,d1600a5,6_final,50.3,0.0,7.7,,0,,,flow figures of the kept layout: bound +35.7/+3.1 ps; 4326 hold buffers (target 3851 missed), 125 at SRAM inputs
rev3-signoff-first-tce_rev3,2026-12-27,d1600a5,6_final,24.3,0.0,9.3,,0,64148,10613,working build signoff run: SIGNOFF FAIL on goals (power_mw 64.909 against 64.64) and record (no row yet); 27 passed; every project check passed
rev3-signoff-first-tce_1200_rev3,2026-12-27,d1600a5,6_final,54.3,0.0,3.6,,0,69547,11176,working build signoff run: SIGNOFF FAIL on goals (power_mw 74.27 against 73.53) and record (no row yet); 27 passed; every project check passed but check-hold-targets (4326 against 3851)
ci-rev3,2026-12-27,32e2e1a,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME: 37 passed, 0 failed; 831 s with two sign-offs beside it (not an idle figure)
rev3-signoff-first-head-tce_rev3,2026-12-27,d98933f,6_final,32.2,0.0,9.6,,0,64439,10679,gates at the head of their branches; working build signoff run: 28 passed, SIGNOFF FAIL on record only (no row yet); power_mw 64.629 within 64.64; check-hold-targets fails (2491 against 2347)
rev3-signoff-first-head-tce_1200_rev3,2026-12-27,d98933f,6_final,42.1,0.0,5.0,,0,69676,11253,gates at the head of their branches; working build signoff run: SIGNOFF FAIL on goals (power_mw 73.9 against 73.53) and record; check-hold-targets fails (4274 against 3851)
ci-rev3-idle,2026-12-27,3d9db78,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME on an idle machine: 37 passed, 0 failed, 630 s
release-2.1-rtl,2026-12-28,1756589,rtl,,,,,,,,point timing check: 9 patterns pass on the mended sources; dense_third and dense_second fail the presentation and drain rules and stall_flush the stall rule without the mend; frame_end_drop and register_traffic fail on the released RTL
release-2.1-hashes,2026-12-28,a261259,releases,,,,,,,,make REVISION=rev3 check-release-hashes-all in a fresh clone: releases 1.0 to 2.0 rebuilt, 12 of 12 netlists and final DEFs OK (1372 s)
ci-release-2.1,2026-12-28,935e49d,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME: 26 passed, 0 failed, 952 s with both layouts and sign-offs beside it (not an idle figure)
release-2.1-tce_1200_rev2,2026-12-28,935e49d,6_final,41.4,0.0,7.3,,0,75544,12252,fresh clone: SIGNOFF PASS with --record (28 passed); every project check passed; coupling bound +13.4 ps setup +0.4 ps hold; routed repair met everything in round 8
release-2.1-tce_rev2,2026-12-28,923c1e8,6_final,63.8,0.0,7.6,,0,72048,12026,fresh clone: SIGNOFF PASS with --record (28 passed); every project check passed but check-coupling (hold at FF -2.3 ps tracks empty, -1.5 ps chip wires); routed repair kept round 5 of 10; bus report passed after two hops were declared
ci-release-2.1-final,2026-12-28,1dbd7ec,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME: 26 passed, 0 failed, 1110 s with the tce_rev2 sign-off beside it
ci-release-2.1-last,2026-12-28,873834b,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME after every script change: 26 passed, 0 failed, 1139 s
release-2.1b-tce_1200_rev2,2026-12-28,4ba7458,6_final,41.3,0.0,7.4,,0,75325,12237,fresh clone: SIGNOFF PASS with --record (28 passed); every project check passed; coupling bound +19.0 ps setup +1.3 ps hold; routed repair with the router's report read by its entries met everything in round 6
release-2.1b-tce_rev2,2026-12-28,4ba7458,6_final,63.0,0.0,8.3,,0,72382,12053,fresh clone: SIGNOFF PASS with --record (28 passed); every project check passed; coupling bound +45.5 ps setup +0.9 ps hold; routed repair with the router's report read by its entries met everything in round 7
release-2.1b-release,2026-12-28,443d3fd,signoff,,,,,,,,signoff run --release in fresh clones of 0c4b1af (tce_1200_rev2) and 443d3fd (tce_rev2) on the --record clones' builds: SIGNOFF PASS with 29 passed on each; record 17 of 17 and goals 4 of 4
ci-release-2.1b,2026-12-28,c2d6f7c,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME: 26 passed, 0 failed, 1202 s with the tce_rev2 release run beside it
release-2.2-rtl,2026-12-28,6ddabef,simulation,,,,,,,,make REVISION=rev2 rev2-point-timing rev2-point-timing-test in the working build: 11 patterns and the gap sweep (66 cases) pass; the starve count cleared on feed_next fails gap_stall with 25 beats late up to 239 cycles and the count cleared at the pair buffer fails the 200-cycle stall ending 9 cycles after the gap's beat
release-2.2-tce_1200_rev2-cts-first,2026-12-28,1d3dbc8,5_1_cts,,,,,,,,fresh clone: the clock tree stage stopped with the first grid bank's SRAM clock 36.0 ps early; the stage now tries such a gate again alone with the bound first (e9890fe)
release-2.2-tce_rev2,2026-12-28,1d3dbc8,6_final,47.7,0.0,8.9,,0,72495,12019,fresh clone: SIGNOFF PASS with --record (28 passed); coupling bound +22.4 ps setup +2.2 ps hold; routed repair met everything in round 2; every project check passed, the bus report once the plan declared the grid address hops (bd23630)
release-2.2-tce_1200_rev2,2026-12-28,e9890fe,6_final,29.1,0.0,7.1,,0,74952,12283,fresh clone: SIGNOFF PASS with --record (28 passed); coupling bound +10.4 ps setup +0.4 ps hold; routed repair met everything in round 4; every project check passed, the bus report once the plan declared the grid address hops and the output count into the idle status (f3f07c3)
release-2.2-release,2026-12-28,21c2393,signoff,,,,,,,,signoff run --release in fresh clones of c6789c4 (tce_rev2) and 21c2393 (tce_1200_rev2) on the --record clones' builds: SIGNOFF PASS with 29 passed on each; record 17 of 17 and goals 4 of 4
ci-release-2.2a,2026-12-28,f3f07c3,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME: 26 passed, 0 failed, 1312 s with both release runs beside it
release-2.3-rtl,2026-12-28,ef49277,simulation,,,,,,,,make REVISION=rev2 rev2-point-timing rev2-point-timing-test in a working build: 12 patterns with the gap sweep (66 cases) and the dense gap sweep (231 runs) pass; release 2.2's RTL fails dense_gap_stall by 29 beats (worst 289 cycles) and 184 of 224 sweep stalls; the planted writes-first mutant fails dense_second's drain rule
release-2.3-tce_rev2,2026-12-28,42ad604,6_final,30.0,0.0,8.6,,0,73063,12072,fresh clone: SIGNOFF PASS with --record (28 passed); coupling bound +4.6 ps setup +1.1 ps hold; routed repair met everything in round 3; every project check passed, the bus report once the plan declared the write selects' hop into the idle status (c390faa)
release-2.3-tce_1200_rev2,2026-12-28,42ad604,6_final,30.7,0.0,8.1,,0,74398,12190,fresh clone: SIGNOFF PASS with --record (28 passed); coupling bound +8.0 ps setup +2.0 ps hold; routed repair met everything in round 4; every project check passed
release-2.3-release,2026-12-29,32d1ff0,signoff,,,,,,,,signoff run --release in fresh clones of 32d1ff0 (tce_rev2) and 8b15b26 (tce_1200_rev2) on the --record clones' builds: SIGNOFF PASS with 29 passed on each; record 17 of 17 and goals 4 of 4
ci-release-2.3,2026-12-29,c390faa,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME: 26 passed, 0 failed, 2757 s with both release runs beside it
