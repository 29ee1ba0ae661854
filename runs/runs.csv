run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
size_w10,f91b961,place,17.7,0,-10.1,188,,19784,48720,WINDOW_COLS=10 sizing run; hold with ideal clocks; overflow in tracks from an estimate global route; area is the core; cells exclude taps (run record Window width from the trial placements)
size_w12,f91b961,place,23.6,0,-11.1,143,,20693,52111,WINDOW_COLS=12 sizing run (run record Window width from the trial placements)
size_w14,f91b961,place,17.7,0,-10.8,168,,21629,54997,WINDOW_COLS=14 sizing run (run record Window width from the trial placements)
place,c388cb0,place,17.7,0,-10.1,188,,19784,48720,make place at WINDOW_COLS=10; rf_read slack +24.6 ps
ci_place,6efea29,place,17.8,0,1.9,227,,19784,48617,CI run from a clean clone; scan ports bounded by set_max_delay in func; rf_read slack +75.4 ps
cts_rvt_tree,c388cb0,cts,-26.0,-135.2,-79.2,,,19784,,trial of the clock tree stage with the default RVT tree; clk mean 380 ps at SS; before repair with the register files off the tree (run record Clock tree buffers and insertion delay)
cts_lvt_tree,c388cb0,cts,-2.2,-2.5,-43.4,,,19784,,trial with an LVT tree; clk mean 296 ps at SS; before repair (run record Clock tree buffers and insertion delay)
cts_slvt_tree,c388cb0,cts,-7.5,-10.3,-43.4,,,19784,,trial with an SLVT tree; clk mean 245 ps at SS; before repair (run record Clock tree buffers and insertion delay)
cts_sram_leaf,c388cb0,cts,12.9,0,8.4,,,19784,,register files behind a leaf with column buffers; clocked 290 ps late at SS; 2748 hold buffers (run record Register file clocks)
cts_sram_tap,6efea29,cts,9.8,0,9.4,,,19784,,SRAM gate on the gated trunk beside its tap; register files 27.5 ps ahead at SS; 557 hold buffers (run record Register file clocks)
route_sram_pins,6efea29,route,20.3,0,9.2,263,2328,19784,,detailed route left 2328 M4 violations at the pin edges of two SRAM columns; slack from global routes (run record Detailed routing at the register file pins)
route_sram_strips,6efea29,route,3.3,0,9.4,237,0,19784,50793,M5 strips over the SRAM pin edges; routed clean; slack extracted (run record Detailed routing at the register file pins)
signoff_scan_heads,6efea29,signoff,21.9,0,-58.9,237,,19784,50793,sign-off slack/clocks/electrical/crossings: shift hold at 8 scan heads and 26 ports without buffer; func met (run record Shift-mode hold and port buffers)
cts_stray_buffers,6efea29,cts,-141.2,0,8.9,,,19784,,legalization pulled 489 repair buffers back into their regions by up to 155 um; after freeing them +5.2 ps (run record Repair buffers dragged back into their regions)
signoff_both_modes,6efea29,signoff,38.9,0,6.9,213,0,19784,50792,both modes repaired and ports buffered; slack 36 of 36; electrical 13 of 13 (run record Shift-mode hold and port buffers)
layout_wells,6efea29,signoff,,,,213,1013,19784,50792,"sign-off layout checks: lvs wells open in the window (no fill under the partial blockage); drc M7.W.2 at the grid's via stacks (run record Fill in the window, and the grid's M7 pads)"
final,6efea29,final,29.7,0,7.6,213,0,19784,50792,make final on 8 threads in 2.5 min; slack from the flow's extraction over both modes; utilization 49.6% (run record Whole sign-off of the routed layout)
signoff_full,6efea29,signoff,38.9,0,6.9,213,1013,19784,50792,whole sign-off with --record: 25 passed; fail structure (now allowed); crossings and drc M7.W.2 pending; drc column counts sign-off markers (run record Whole sign-off of the routed layout)
eco_trial,6efea29,eco,29.7,0,13.6,,0,19784,,forced ECO round (hold margin 14 ps) on a copy of the routed database: 1007 hold buffers; 2161 nets rerouted clean (run record ECO stage on the routed layout)
signoff_full_2,18d25a9,signoff,20.3,0,8.3,,1726,19784,50733,whole sign-off: 27 passed; drc M5.W.3 at the grid's five-column stacks (run record Second whole sign-off run)
eco_hold,daf5cf9,eco,19.3,0,13.7,,0,19784,53222,ECO stage mends hold below +10 ps with a 14 ps margin: 1630 new or resized cells; 3319 nets routed again; slack from the flow's extraction (run record ECO stage with a hold target)
signoff_eco,540bea8,signoff,26.7,0,12.1,,0,19784,53222,whole sign-off with --record on the ECO layout of daf5cf9 and the busy power window: 28 passed; IR 1.974% (run record ECO stage with a hold target)
drc_draws,daf5cf9,signoff,,,,,0,19784,53222,sign-off drc alone with seeds 1 to 8 and the default draw: 170 of 234 windows read; no rule beyond a stock block's (run record DRC over the die)
release_1_0,c6735b5,signoff,26.7,0,12.1,,0,19784,53222,"make signoff from a clean clone (46 min) and signoff --release: both SIGNOFF PASS, 28 checks; own checks pass; make handoff passes (run record Release 1.0 runs)"
drc_draws_22,daf5cf9,signoff,,,,,0,19784,53222,sign-off drc alone with seeds 1 to 21 and the default draw: 194 of 234 windows read; the 40 left over the register file array; no rule beyond a stock block's (run record DRC over the die)
ir_basis_1_0,5ac2730,signoff,,,,,,19784,53222,power ir goals on the 1.0 layout: register files 80.6 mW with the old limits and 53.6 mW with the new; worst drop 1.97% in both; whole-run window fails macro_power_mw at 19.7 mW (run record Register file power in the IR check)
layout_1_1_first,b8b233b,signoff,19.2,0,12.1,,0,19784,52831,first layout with spare clusters (keep-out from the die edge): sign-off slack and electrical only (run record Layout of release 1.1)
signoff_1_1,b8b233b,signoff,33.0,0,12.1,,0,19784,52417,whole sign-off with --record on the 1.1 layout: 28 passed; 928 spare cells; IR 1.99%; own checks pass (run record Layout of release 1.1)
grid_trial_1_1,b8b233b,signoff,22.7,0,12.0,,,19784,52356,first M9 pair 1 um into the long stretches beside the array in a separate build: IR 1.69% but setup +22.7 ps; not taken (run record Layout of release 1.1)
eco_trial_1_1,7be6ff8,eco,33.0,0,11.8,,0,19784,52417,"metal-only ECO trial (frame parity on bit 60) on the 1.1 release layout: 11 spares, 36 pins, 22 nets; frozen equiv rtl bench slack pass; not committed as an ECO (run record Metal-only ECO trial: frame parity on bit 60)"
release_1_1,e4cacd4,signoff,33.0,0,12.1,,0,19784,52417,"make signoff from a clean clone (59 min) and signoff --release (25 min): both SIGNOFF PASS, 28 checks, record matched; own checks pass; layout identical to the working build (run record Release 1.1 runs)"
drc_draws_1_1,e4cacd4,signoff,,,,,0,19784,52417,sign-off drc with seeds 1 to 14 and the default draw on the 1.1 GDS: 192 of 234 windows read; no rule beyond a stock block's (run record DRC over the die)
grid_1_2_halo,dc11bb9,signoff,35.1,0,6.0,,,19784,54644,uncommitted trial script in a separate tree: first M9 pair east of the array against the SRAM halo and the root gate moved before the tree; 160 VDD stacks not drawn (IR 4.55% VDD) and clk insertion 255.2 ps; partial runs ir and slack (run record Layout of release 1.2)
signoff_1_2,e0e9211,signoff,27.7,0,10.7,,0,19784,54989,whole sign-off with --record on the 1.2 layout: 28 passed; IR 1.00% VDD 0.93% VSS; clk insertion 237.0 ps; own checks pass (run record Layout of release 1.2)
eco_trial_1_2,170932a,eco,27.7,0,10.8,,0,19784,54989,"metal-only ECO trial (frame parity on bit 60) on the 1.2 layout: 9 spares, 30 pins, 20 nets; whole ECO sign-off 29 passed with record missing, then --record (run record Metal-only ECO trial on release 1.2)"
release_1_2,170932a,signoff,27.7,0,10.7,,0,19784,54989,"make signoff from a clean clone (50 min) and signoff --release (16 min): both SIGNOFF PASS, 28 checks, record matched; own checks pass; layout identical to the working build (run record Release 1.2 runs)"
release_1_2_empty_home,170932a,signoff,27.7,0,10.7,,0,19784,54989,"on a replacement machine with an empty HOME: make signoff from a clean clone (44 min) and signoff --release (27 min): both SIGNOFF PASS, 28 checks; same DEF, netlist and GDS (run record Release 1.2 runs)"
drc_draws_1_2,170932a,signoff,,,,,0,19784,54989,sign-off drc with seeds 1 to 8 and the default draw on the 1.2 GDS: 174 of 234 windows read; no rule beyond a stock block's (run record Layout of release 1.2)
ir_load_1_2,170932a,signoff,,,,,,19784,54989,"sign-off ir with the register files' clock pins 3.5, 4.0 and 4.5 times the kit's 25 fF: 1.76%, 1.97%, 2.17% (fail); 2% holds to about 4 times (run record IR drop against the register files' clock load)"
equivalence_final_1_2,170932a,final,,,,,,19784,54989,equivalence checker on the 1.2 final netlist: proved equal in 29 s; an inverted port buffer found as a difference in 11 min; ECO trial netlist different from the frozen RTL at m_axis_tdata[60] and no answer against the patched RTL (run record Equivalence of the final netlists)
split_1_2,170932a,signoff,,,,,,19784,54989,"sign-off power alone on the 1.2 layout: standard cells 14.09 mW (clock tree 2.41, registers 6.14, combinational 5.10, hold cells 0.29); 4,306 hold cells, 3,554 on scan links, 110 on the register files (run record Power and hold cells of release 1.2)"
trial_1_3_stitch,working,signoff,,,,,,19784,,"trial from one placement: scan chains by clock-gate leaf, port buffers, launch leaves, own cell list, registers to x1; the router's own recovery made no change: 13.63 mW, 1,280 hold cells; slack not run (run record Layout of release 1.3)"
trial_1_3_plain_repair,working,signoff,42.2,0,10.8,,,19784,,"trial: own recovery at 15 ps then the router's plain setup repair, which resized 12,079 cells: 13.65 mW, 1,075 hold cells (run record Layout of release 1.3)"
trial_1_3_no_repair,working,signoff,21.4,0,9.7,,,19784,,"trial: own recovery at 18 ps with no repair after: 13.18 mW, 626 hold cells; setup and hold floors missed (run record Layout of release 1.3)"
trial_1_3_failing_paths,working,signoff,36.3,0,11.6,,,19784,,"trial: own recovery at 15 ps, repair of the failing paths only, hold stage at +12 ps: 13.26 mW, 927 hold cells; at 10 ps 13.24 mW, +33.0 and +11.7 ps, 936 hold cells (run record Layout of release 1.3)"
layout_1_3,81fa312,signoff,37.8,0,11.9,,0,19784,49820,"make final and the whole sign-off with --record: SIGNOFF PASS 28; 13.33 mW of standard cells, 991 hold cells, IR 1.35% VDD and 1.10% VSS, insertion 239.8 ps (run record Layout of release 1.3)"
quick_look_g1150,fcb5b43,signoff,-36.1,-7668.8,,,,19784,49820,"1.3's final netlist and sign-off SS parasitics timed at 870 ps under the grade's constraints: 380 failing endpoints (taps to interpolators 63, coordinate generator 186, others 129, m_axis_tready 2 at -22.5 ps); root gate enable bound 293.0 ps (run record Speed grade 1.15 GHz)"
first_place_g1150,working,route,24.5,0,,49,,19784,,"the grade's first placement repaired on global routes at 870 ps before power recovery: no failing endpoint, one under +25 ps, m_axis_tready +29.3 ps; overflow in tracks before repair (run record Speed grade 1.15 GHz)"
layout_g1150_first,working,signoff,28.8,0,11.3,,0,19784,50395,"first grade layout, whole sign-off with --record: SIGNOFF PASS 28; 15.17 mW of standard cells; hand-off model check failed on cfg_load hold by 3.30 ps; the ECO trial on it failed equiv (run record Speed grade 1.15 GHz)"
layout_g1150,428cebd,signoff,28.1,0,11.7,,0,19784,50317,"make final GRADE=g1150 and the whole sign-off with --record: SIGNOFF PASS 28 at 870 ps; 14.63 mW of standard cells, 924 hold cells, IR 1.21% VDD and 1.07% VSS; own checks pass; hand-off model check fails on cfg_load hold by 2.99 ps (run record Speed grade 1.15 GHz)"
eco_trial_g1150,428cebd,eco,23.7,0,9.7,,0,19784,,"metal-only ECO trial (frame parity on bit 60) on the grade's layout: 10 spares, 33 pins, 21 nets; whole ECO sign-off 28 passed, equiv failed with 10 undecided registers; rows not committed (run record Speed grade 1.15 GHz)"
release_1_4,ab4b02e,signoff,37.8,0,11.9,,0,19784,49820,"1.06 GHz grade from a clean clone with an empty HOME: make signoff (52 min) and signoff --release (27 min), both SIGNOFF PASS 28, record matched, own checks pass; DEF, netlist and GDS equal 1.3's (run record Release 1.4 runs)"
release_1_4_g1150,ab4b02e,signoff,28.1,0,11.7,,0,19784,50317,"1.15 GHz grade from the same clone: make signoff GRADE=g1150 (56 min) and signoff --release (22 min), both SIGNOFF PASS 28 at 870 ps, record matched, own checks pass at 870 ps; DEF, netlist and GDS equal the working build's (run record Release 1.4 runs)"
drc_draws_g1150,ab4b02e,signoff,,,,,0,19784,50317,sign-off drc with seeds 1 to 4 and the default draw on the grade's GDS: 136 of 234 windows read; no rule beyond a stock block's (run record Speed grade 1.15 GHz)
handoff_g1150,274f89f,handoff,,,,,,19784,50317,"make handoff and make test-handoff GRADE=g1150 with the models written without the router timer's joint input switching: LEF PASS, constraints within 0.73 ps, models within 0.41 ps (cfg_load hold 106.0 both; first cut 2.99 ps); default grade models within 0.46 ps (run record Speed grade 1.15 GHz)"
eco_trial_g1150,274f89f,eco,23.7,0,9.7,,0,19784,,"metal-only ECO trial on the grade's layout with the ECO synthesis following the start's operator choices: whole ECO sign-off --record SIGNOFF PASS 29, equiv 536 s; rows committed; scan flush PASS (run record Speed grade 1.15 GHz)"
eco_trial_1_4,274f89f,eco,24.8,0,10.9,,0,19784,,"the same trial on the 1.06 GHz grade's layout with the ECO synthesis following the start's choices: whole ECO sign-off --record SIGNOFF PASS 29; only synth_cells changed in its rows (run record Release 1.4 runs)"
release_1_4b,274f89f,signoff,37.8,0,11.9,,0,19784,49820,"1.06 GHz grade from a clean clone with an empty HOME: make signoff (53 min) and signoff --release (23 min), both SIGNOFF PASS 28, record matched, own checks pass; DEF, netlist and GDS equal 1.3's (run record Release 1.4 runs)"
release_1_4b_g1150,274f89f,signoff,28.1,0,11.7,,0,19784,50317,"1.15 GHz grade from a clean clone: make signoff GRADE=g1150 (64 min) and signoff --release (17 min), both SIGNOFF PASS 28 at 870 ps, record matched, own checks pass at 870 ps; DEF, netlist and GDS equal the first cut's (run record Release 1.4 runs)"
handoff_abstract_pg,cf36438,handoff,,,,,,19784,49820,"check-handoff-lef on the opened abstract (pins clear of their layer's obstructions by one pitch; the router's abstract refused on 186 shapes) and check-handoff-pg (362317 instances; 361450 on the 1.15 GHz grade), both grades PASS and each refuses its bad input (run record Hand-off abstract and power netlist)"
handoff_shift_1_5,8c13048,handoff,,,,,,19784,49820,"make handoff and make test-handoff on both grades with shift-mode models: model shift PASS 298 checks within 0.51 ps (0.60 ps at 1.15 GHz), func within 0.46 and 0.41 ps; the wrong shift model refused (run record Hand-off shift-mode models)"
trial_layout,f20abd4,route,,,,0,0,65722,559,"make trial-layout on both grades: three instances, 2.70 um channels, 1.89 um corridor, 0.864 um west strip; global route no overflow, 0 router violations (2749 with the abstract before its design-rule width); grid check passes, all 72 straps joined; cells are the top's buffers; area is the die (run record Trial top)"
trial_timing,f212cc7,timing,,,,,,65722,559,"make trial-timing on both grades: hierarchical against flat within 0.44 ps (0.45 ps at 1.15 GHz) on 1690 func and 1786 shift checks, none in one analysis only; m_axis_tready -7.9 ps at 870 ps and +14.5 ps at 943 ps at the top's east ports (run record Trial top)"
release_1_5,38fda4c,signoff,37.8,0,11.9,,0,19784,49820,"1.06 GHz grade from a clean clone with an empty HOME: make signoff (23 min) and signoff --release (12 min), both SIGNOFF PASS 28, record matched, own checks pass; DEF, netlist and GDS equal 1.4's; make handoff, test-handoff, trial and test-trial pass (run record Release 1.5 runs)"
release_1_5_g1150,38fda4c,signoff,28.1,0,11.7,,0,19784,50317,"1.15 GHz grade from a second clean clone: make signoff GRADE=g1150 (24 min) and signoff --release (13 min), both SIGNOFF PASS 28 at 870 ps, record matched, own checks pass at 870 ps; DEF, netlist and GDS equal 1.4's; make handoff, test-handoff, trial and test-trial pass (run record Release 1.5 runs)"
portrait_place_row,023a797,place,17.9,0,-1.9,5,,19765,48416,"make place OUTLINE=portrait, one row of nine: every class positive, rf_read +98.5 ps, overflow 0 in the array and the window; wns is the worst setup slack at placement, hold with ideal clocks; area is the core (run record Portrait floorplan)"
portrait_place_rows,023a797,place,20.5,0,-1.0,1046,,19765,48209,"make place OUTLINE=portrait SRAM_ARRAY=rows, five over four: every class positive, rf_read +102.6 ps, overflow 977 tracks in the array; not chosen (run record Portrait floorplan)"
portrait_signoff,a64381d,signoff,31.6,0,11.6,,0,19765,49960,"make signoff OUTLINE=portrait: SIGNOFF PASS lionfish_cac-portrait 29, record matched; insertion 248.1 ps, IR 0.75% VDD 0.98% VSS, 12.84 mW standard cells, own checks pass (run record Layout of the portrait derivative)"
portrait_eco_trial,a64381d,signoff,31.6,0,11.6,,0,19765,49960,"make eco-metal ECO=tests/cases/eco_trial OUTLINE=portrait and its whole sign-off with --record: SIGNOFF PASS lionfish_cac-eco-portrait 29; 12 spares, no cell moved (run record Layout of the portrait derivative)"
portrait_trial,4a40fa9,route,,,,0,0,65414,559,"make trial test-trial OUTLINE=portrait: corridor 2.16 um, channels 1.404 um; 0 router violations, 84 of 84 straps joined, hierarchical against flat within 0.50 ps in both modes, ring links +283.1 ps hold at FF, m_axis_tready +15.8 ps at the south ports (run record Trial top)"
release_1_6,c2c9150,signoff,37.8,0,11.9,,0,19784,49820,"1.06 GHz grade from a clean clone with an empty HOME: make signoff (26 min) and signoff --release (14 min), both SIGNOFF PASS 28, record matched, own checks pass; DEF, netlist and GDS equal 1.4's (run record Release 1.6 runs)"
release_1_6_g1150,c2c9150,signoff,28.1,0,11.7,,0,19784,50317,"1.15 GHz grade from a third clean clone: make signoff GRADE=g1150 (23 min) and signoff --release (8 min), both SIGNOFF PASS 28 at 870 ps, record matched, own checks pass; DEF, netlist and GDS equal 1.4's (run record Release 1.6 runs)"
release_1_6_portrait,c2c9150,signoff,31.6,0,11.6,,0,19765,49960,"portrait derivative from a second clean clone: make signoff OUTLINE=portrait (26 min) and signoff --release (15 min), both SIGNOFF PASS 28, record matched, own checks pass; DEF, netlist and GDS equal the working build's; make handoff, test-handoff, trial and test-trial pass (run record Release 1.6 runs)"
bench_load_in_reset,24926f4,rtl,,,,,,,,"make sim PLUSARGS=+test=load_in_reset on the RTL of release 1.6: BENCH FAIL at the first frame after two loads in one core reset (frame discarded); run alone, the two-load parts and five of nine sweep points fail, the three-load parts pass (run record Loads during a core reset lost in pairs)"
bench_load_in_reset_mended,74879c8,rtl,,,,,,,,"make sim on the mended detector: BENCH PASS, 273857 cycles, 27 loads; make function: lock, design, bench, coverage, mutants pass, mutants 26 of 30 and 17 of 20 (run record Loads during a core reset lost in pairs)"
layout_1_7,74879c8,signoff,37.5,0,11.1,,0,19784,49718,"1.06 GHz grade laid out from the mended RTL: make signoff failed only its record (wire 3.0% shorter), signoff --record SIGNOFF PASS 28; own checks pass, rf_read +102.9 ps, IR 1.00% VDD 0.93% VSS, 13.34 mW (run record Layout of release 1.7)"
layout_1_7_g1150,74879c8,signoff,36.3,0,11.4,,0,19784,50205,"1.15 GHz grade laid out from the mended RTL: signoff --record SIGNOFF PASS 28 at 870 ps; own checks pass, rf_read +76.7 ps, IR 1.04% VDD 0.91% VSS, 14.43 mW (run record Layout of release 1.7)"
layout_1_7_portrait,74879c8,signoff,28.8,0,12.0,,0,19765,49801,"portrait derivative laid out from the mended RTL: signoff --record SIGNOFF PASS 28; own checks pass, rf_read +64.1 ps, IR 0.75% VDD 0.98% VSS, 13.03 mW (run record Layout of release 1.7)"
eco_trial_1_7,74879c8,signoff,,,,,0,19784,,"make eco-metal ECO=tests/cases/eco_trial on the 1.06 GHz grade's 1.7 layout: 10 spares, 33 pins rewired, no cell moved, stage hold +9.8 ps; its whole sign-off with --record SIGNOFF PASS lionfish_cac-eco 29 (run record Layout of release 1.7)"
release_1_7,8d478b1,signoff,37.5,0,11.1,,0,19784,49718,"1.06 GHz grade from a clean clone with an empty HOME: make signoff stopped once by the out-of-memory killer, run again in the clone (41 min 40 s), SIGNOFF PASS 28, record matched, own checks pass; signoff --release SIGNOFF PASS 28 (33 min); DEF, netlist and GDS equal the working build's (run record Release 1.7 runs)"
release_1_7_g1150,8d478b1,signoff,36.3,0,11.4,,0,19784,50205,"1.15 GHz grade from a third clean clone: make signoff stopped once by the out-of-memory killer, run again (29 min), SIGNOFF PASS 28 at 870 ps, record matched, own checks pass; signoff --release SIGNOFF PASS 28 (13 min); DEF, netlist and GDS equal the working build's (run record Release 1.7 runs)"
release_1_7_portrait,8d478b1,signoff,28.8,0,12.0,,0,19765,49801,"portrait derivative from a second clean clone: make signoff (60 min, shared cores) SIGNOFF PASS 28, record matched, own checks pass; signoff --release SIGNOFF PASS 28 (34 min); DEF, netlist and GDS equal the working build's (run record Release 1.7 runs)"
