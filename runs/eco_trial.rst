ECO stage on the routed layout
==============================

Run: ``flow/eco.tcl`` on a copy of ``build/flow/9_route.odb`` of
``6efea29``, with its exit for a layout that meets timing taken out and a
hold margin of 14 ps in place of 2 ps.

The routed layout met timing in both modes at both corners (setup +29.7 ps at
SS, hold +7.6 ps), so the ECO stage of the flow wrote it unchanged. Its round
of edits had not run, so we forced one to see that it closes.

The stage reads the route stage's own SPEF rather than extracting, because
extraction drops the router's patches from the database that the stage
writes. It removes the fill, repairs in an incremental global route, holds
every standing cell in place while the new and resized ones are legalized,
and takes the wires off each net whose pins changed or moved.

=============================  ==========  =========
figure                         routed      after ECO
=============================  ==========  =========
hold buffers added             -           1,007
nets routed again              -           2,161
router violations              0           0
worst setup, ps                +29.7       +29.7
worst hold, ps                 +7.6        +13.6
stage runtime                  -           55 s
=============================  ==========  =========

The detailed route went from 91 violations after its first pass to none in
five. The forced round's database was not used further.
