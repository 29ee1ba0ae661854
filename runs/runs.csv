run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
size_w10,f91b961,place,17.7,0,-10.1,188,,19784,48720,WINDOW_COLS=10 sizing run; hold with ideal clocks; overflow in tracks from an estimate global route; area is the core; cells exclude taps (runs/sizing.rst)
size_w12,f91b961,place,23.6,0,-11.1,143,,20693,52111,WINDOW_COLS=12 sizing run (runs/sizing.rst)
size_w14,f91b961,place,17.7,0,-10.8,168,,21629,54997,WINDOW_COLS=14 sizing run (runs/sizing.rst)
place,c388cb0,place,17.7,0,-10.1,188,,19784,48720,make place at WINDOW_COLS=10; rf_read slack +24.6 ps
ci_place,6efea29,place,17.8,0,1.9,227,,19784,48617,CI run from a clean clone; scan ports bounded by set_max_delay in func; rf_read slack +75.4 ps
cts_rvt_tree,c388cb0,cts,-26.0,-135.2,-79.2,,,19784,,trial of the clock tree stage with the default RVT tree; clk mean 380 ps at SS; before repair with the register files off the tree (runs/cts_clock_tree.rst)
cts_lvt_tree,c388cb0,cts,-2.2,-2.5,-43.4,,,19784,,trial with an LVT tree; clk mean 296 ps at SS; before repair (runs/cts_clock_tree.rst)
cts_slvt_tree,c388cb0,cts,-7.5,-10.3,-43.4,,,19784,,trial with an SLVT tree; clk mean 245 ps at SS; before repair (runs/cts_clock_tree.rst)
cts_sram_leaf,c388cb0,cts,12.9,0,8.4,,,19784,,register files behind a leaf with column buffers; clocked 290 ps late at SS; 2748 hold buffers (runs/cts_sram_clock.rst)
cts_sram_tap,6efea29,cts,9.8,0,9.4,,,19784,,SRAM gate on the gated trunk beside its tap; register files 27.5 ps ahead at SS; 557 hold buffers (runs/cts_sram_clock.rst)
route_sram_pins,6efea29,route,20.3,0,9.2,263,2328,19784,,detailed route left 2328 M4 violations at the pin edges of two SRAM columns; slack from global routes (runs/route_sram_pin_edges.rst)
route_sram_strips,6efea29,route,3.3,0,9.4,237,0,19784,50793,M5 strips over the SRAM pin edges; routed clean; slack extracted (runs/route_sram_pin_edges.rst)
signoff_scan_heads,6efea29,signoff,21.9,0,-58.9,237,,19784,50793,sign-off slack/clocks/electrical/crossings: shift hold at 8 scan heads and 26 ports without buffer; func met (runs/signoff_scan_heads.rst)
cts_stray_buffers,6efea29,cts,-141.2,0,8.9,,,19784,,legalization pulled 489 repair buffers back into their regions by up to 155 um; after freeing them +5.2 ps (runs/cts_stray_buffers.rst)
signoff_both_modes,6efea29,signoff,38.9,0,6.9,213,0,19784,50792,both modes repaired and ports buffered; slack 36 of 36; electrical 13 of 13 (runs/signoff_scan_heads.rst)
layout_wells,6efea29,signoff,,,,213,1013,19784,50792,sign-off layout checks: lvs wells open in the window (no fill under the partial blockage); drc M7.W.2 at the grid's via stacks (runs/layout_fill_and_grid_vias.rst)
final,6efea29,final,29.7,0,7.6,213,0,19784,50792,make final on 8 threads in 2.5 min; slack from the flow's extraction over both modes; utilization 49.6% (runs/signoff_full.rst)
signoff_full,6efea29,signoff,38.9,0,6.9,213,1013,19784,50792,whole sign-off with --record: 25 passed; fail structure (now allowed); crossings and drc M7.W.2 pending; drc column counts sign-off markers (runs/signoff_full.rst)
eco_trial,6efea29,eco,29.7,0,13.6,,0,19784,,forced ECO round (hold margin 14 ps) on a copy of the routed database: 1007 hold buffers; 2161 nets rerouted clean (runs/eco_trial.rst)
signoff_full_2,18d25a9,signoff,20.3,0,8.3,,1726,19784,50733,whole sign-off: 27 passed; drc M5.W.3 at the grid's five-column stacks (runs/signoff_full_2.rst)
eco_hold,daf5cf9,eco,19.3,0,13.7,,0,19784,53222,ECO stage mends hold below +10 ps with a 14 ps margin: 1630 new or resized cells; 3319 nets routed again; slack from the flow's extraction (runs/eco_hold.rst)
signoff_eco,540bea8,signoff,26.7,0,12.1,,0,19784,53222,whole sign-off with --record on the ECO layout of daf5cf9 and the busy power window: 28 passed; IR 1.974% (runs/eco_hold.rst)
drc_draws,daf5cf9,signoff,,,,,0,19784,53222,sign-off drc alone with seeds 1 to 8 and the default draw: 170 of 234 windows read; no rule beyond a stock block's (runs/drc_windows.rst)
release_1_0,c6735b5,signoff,26.7,0,12.1,,0,19784,53222,make signoff from a clean clone (46 min) and signoff --release: both SIGNOFF PASS, 28 checks; own checks pass; make handoff passes (runs/release_1_0.rst)
drc_draws_22,daf5cf9,signoff,,,,,0,19784,53222,sign-off drc alone with seeds 1 to 21 and the default draw: 194 of 234 windows read; the 40 left over the register file array; no rule beyond a stock block's (runs/drc_windows.rst)
ir_basis_1_0,5ac2730,signoff,,,,,,19784,53222,power ir goals on the 1.0 layout: register files 80.6 mW with the old limits and 53.6 mW with the new; worst drop 1.97% in both; whole-run window fails macro_power_mw at 19.7 mW (runs/ir_basis.rst)
layout_1_1_first,b8b233b,signoff,19.2,0,12.1,,0,19784,52831,first layout with spare clusters (keep-out from the die edge): sign-off slack and electrical only (runs/layout_1_1.rst)
signoff_1_1,b8b233b,signoff,33.0,0,12.1,,0,19784,52417,whole sign-off with --record on the 1.1 layout: 28 passed; 928 spare cells; IR 1.99%; own checks pass (runs/layout_1_1.rst)
grid_trial_1_1,b8b233b,signoff,22.7,0,12.0,,,19784,52356,first M9 pair 1 um into the long stretches beside the array in a separate build: IR 1.69% but setup +22.7 ps; not taken (runs/layout_1_1.rst)
eco_trial_1_1,7be6ff8,eco,33.0,0,11.8,,0,19784,52417,metal-only ECO trial (frame parity on bit 60) on the 1.1 release layout: 11 spares, 36 pins, 22 nets; frozen equiv rtl bench slack pass; not committed as an ECO (runs/eco_metal_trial.rst)
release_1_1,e4cacd4,signoff,33.0,0,12.1,,0,19784,52417,make signoff from a clean clone (59 min) and signoff --release (25 min): both SIGNOFF PASS, 28 checks, record matched; own checks pass; layout identical to the working build (runs/release_1_1.rst)
drc_draws_1_1,e4cacd4,signoff,,,,,0,19784,52417,sign-off drc with seeds 1 to 14 and the default draw on the 1.1 GDS: 192 of 234 windows read; no rule beyond a stock block's (runs/drc_windows.rst)
grid_1_2_halo,dc11bb9,signoff,35.1,0,6.0,,,19784,54644,uncommitted trial script in a separate tree: first M9 pair east of the array against the SRAM halo and the root gate moved before the tree; 160 VDD stacks not drawn (IR 4.55% VDD) and clk insertion 255.2 ps; partial runs ir and slack (runs/layout_1_2.rst)
signoff_1_2,e0e9211,signoff,27.7,0,10.7,,0,19784,54989,whole sign-off with --record on the 1.2 layout: 28 passed; IR 1.00% VDD 0.93% VSS; clk insertion 237.0 ps; own checks pass (runs/layout_1_2.rst)
eco_trial_1_2,170932a,eco,27.7,0,10.8,,0,19784,54989,metal-only ECO trial (frame parity on bit 60) on the 1.2 layout: 9 spares, 30 pins, 20 nets; whole ECO sign-off 29 passed with record missing, then --record (runs/eco_metal_trial_1_2.rst)
