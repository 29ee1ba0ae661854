Detailed routing at the register file pins
==========================================

Runs: ``make route`` on ``6efea29`` with the stage scripts uncommitted, then
a trial of the same route with M5 kept off the pin edges.

The first detailed route did not close. The count fell to 699 by the twelfth
iteration and the router's final check reported 2,328, all on M4::

    Violations left: 1086 Metal Spacing on M4, 624 Lef58SpacingEndOfLine on M4,
      318 Corner Spacing on M4, 300 Lef58EolKeepOut on M4.
      27 at ( 56.32 10.13 ) - ( 56.39 11.45 ): pins or wires hemmed in by obstructions or supply wires

Every marker lay on the pin edge of the second or third column of register
files (x = 39.47 to 39.52 um and 56.32 to 56.42 um), between a signal pin and
the macro's own VDD or VSS stripe. The first column had none. The pins are
24 nm squares on M4, and the macro's M4 supply stripes end 24 nm from them.
With the columns where the floorplan puts them, an M5 track crosses the pins
of the second and third columns (at 39.516 and 56.412 um) but misses those of
the first (nearest at 22.620 um, 4 nm outside). Where the track crosses, the
router drops a via onto the pin, and its M4 patch comes too close to the
stripe's end. Elsewhere it leaves the pin by an M4 stub to the east, which is
clean.

``flow/route.tcl`` now puts an M5 obstruction over each macro's pin edge,
from 0.2 um inside to 0.1 um outside, for the whole height of the macro. The
final stage removes the nine strips before the DEF is written.

===============================  =========  ===========
figure                           no strips  M5 strips
===============================  =========  ===========
violations after iteration 0     6,013      4,565
iterations                       12 (+1)    8
violations left                  2,328      0
detailed route wall time         2 min 41   16 s
===============================  =========  ===========

The same rule of geometry would hold for any column placed with its pins
on an M5 track. Sign-off's routing check (6 of 6) and its drc deck found
nothing at the pins afterwards.
