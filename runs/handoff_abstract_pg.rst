Hand-off abstract and power netlist
===================================

Run: ``make check-handoff-lef test-handoff-lef check-handoff-pg
test-handoff-pg`` and the same with ``GRADE=g1150``, on the 1.4 layouts of
both grades (final DEF ``1a8da50e`` and ``520b7194``), commit ``cf36438``,
with ``-o`` on the router's abstract so that the router session was not run
again, 52 and 43 seconds; the abstract's design-rule width came with
``f20abd4`` and was checked the same way.

Abstract
--------

The router writes the block's abstract with each layer that the layout uses
obstructed by one rectangle over the whole die. That rectangle covers the
block's own pins as well: every M4 and M5 signal pin and every M9 strap lay
under an obstruction of its own layer, so a router at the chip would find
no access point on them, and a V9 via from the chip's grid would land on
obstructed M9.

``flow/handoff_lef.py`` now writes the chip's abstract from the router's.
For each routing layer that holds pins it opens the die-sized obstruction
around every pin shape on that layer by one routing pitch of the layer
(0.048 um on M4 and M5, 0.08 um on M9, from the technology LEF), and keeps
the rest of the die obstructed. The opened layer is written as vertical
slabs between the holes' edges, and each opened layer's obstruction carries
the layer's minimum width as its design-rule width (``DESIGNRULEWIDTH``
0.024 um on M4 and M5, 0.04 um on M9). Without it a router spaces to the
obstruction as to wide metal, 0.072 um on M4 and M5 against the 0.048 um
opening, and the trial top's first route left 2,749 violations at the pins
(run record "Trial top"). The block draws nothing wider than the minimum on
M4 and M5 within 2.1 um of its edges and nothing on M9 beside its straps, so
the width holds for the metal near the pins. Nothing else in the LEF
changes, and the router's abstract is kept as
``build/handoff/abstract/lionfish_cac.lef``.

==========  ============  =====================  ======================
layer       pin shapes    rectangles, 1.4        rectangles, 1.5
==========  ============  =====================  ======================
M4          138           1                      111
M5          24            1                      45
M9          24 straps     1                      73
M1 to M3,   none          1 each                 1 each
M6 to M8
==========  ============  =====================  ======================

``checks/check_handoff_lef.py`` now also reads each layer's pitch from the
technology LEF and fails a pin shape that lies under an obstruction of its
layer or within one pitch of one, and a layer whose obstructions and pin
clearances together leave any part of the die open. Both grades' abstracts
are the same file, and both pass::

    handoff LEF: PASS 162 signal pins for 162 ports on their planned edges and layers, VDD and VSS on M9 at the 12 listed pairs with 12 straps each, obstructions on M1 to M9 clear of every pin by one pitch of its layer

The check refuses the router's abstract, the 1.4 view, on every pin::

    handoff LEF: FAIL 186 problems (build/handoff/abstract/lionfish_cac.lef)
      VDD at 157.6 2.151 lies under an obstruction on M9
      ...

The wrong abstract of ``make test-handoff-lef`` (a pin dropped, two moved
to other layers, no M3 obstruction, one strap moved 2 um) now gives 22
problems in place of 6. The moved strap, the VSS straps moved to M8 and
``cfg_sdo`` moved to M6 each lie under an obstruction of their new layer,
and the holes they left on M5 and M9 are open die::

    handoff LEF: FAIL 22 problems (build/handoff_test/lionfish_cac.lef)
      VDD at 80.664 2.151 lies under an obstruction on M9
      0.029 um2 of M5 outside the pins' clearance is not obstructed
      2578.520 um2 of M9 outside the pins' clearance is not obstructed

The abstract holds 12 VDD and 12 VSS straps in both grades, 1.6 um wide,
from y 2.151 to 120.429 um (VDD) and 2.12 to 120.46 um (VSS). The
integration notes gave 12 and the hand-off record 13; the record now gives
12.

Power netlist
-------------

``checks/check_handoff_pg.py`` reads ``lionfish_cac.pg.v`` and the final
netlist, and each master's supply pins from the cell and register file
LEFs (``USE POWER`` and ``USE GROUND``). It fails an instance that is
missing or added, a cell that differs, a signal connection that differs,
a master without exactly one power and one ground pin, and a supply pin
that is left off or on a net other than ``VDD`` or ``VSS``. It also fails
on a statement that it cannot parse.

=========  ==========  =====================================================
grade      instances   result
=========  ==========  =====================================================
1.06 GHz   362,317     PASS, 9 register files, every instance on VDD and VSS
1.15 GHz   361,450     PASS, 9 register files, every instance on VDD and VSS
=========  ==========  =====================================================

The counts include the fill and tap cells, which both netlists hold. The
refusal takes the ground pin off the first register file of a copy
(``tests/cases/handoff_pg_wrong.txt``)::

    handoff pg netlist: FAIL 1 problems (build/handoff_test/lionfish_cac.pg.v)
      \u_line_buffer.g_sram[0].u_sram.u_regfile: VSS is not connected

What went unchecked
-------------------

- The opened abstract was read by a router only in the trial top (run
  record "Trial top"). No chip router other than the project's own has read
  it.
- The check compares the power netlist with the final netlist, not with the
  GDS. Device-level LVS of the merged top is the chip's.
