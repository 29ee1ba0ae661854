run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
size_w10,f91b961,place,17.7,0,-10.1,188,,19784,48720,WINDOW_COLS=10 sizing run; hold with ideal clocks; overflow in tracks from an estimate global route; area is the core; cells exclude taps (runs/sizing.rst)
size_w12,f91b961,place,23.6,0,-11.1,143,,20693,52111,WINDOW_COLS=12 sizing run (runs/sizing.rst)
size_w14,f91b961,place,17.7,0,-10.8,168,,21629,54997,WINDOW_COLS=14 sizing run (runs/sizing.rst)
place,c388cb0,place,17.7,0,-10.1,188,,19784,48720,make place at WINDOW_COLS=10; rf_read slack +24.6 ps
ci_place,6efea29,place,17.8,0,1.9,227,,19784,48617,CI run from a clean clone; scan ports bounded by set_max_delay in func; rf_read slack +75.4 ps
