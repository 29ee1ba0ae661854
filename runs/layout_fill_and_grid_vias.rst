Fill in the window, and the grid's M7 pads
==========================================

Run: ``signoff run signoff/lionfish_cac.toml --only
placement,macros,grid,routing,antenna,drc,lvs`` on the final layout of
``6efea29`` with the stage scripts uncommitted, then ``--only lvs`` after the
fix.

Wells
-----

::

    fail wells: 9577 n-wells reach no tap (fill every row): 102.33,55.9575 um,
         102.438,47.25 um, 102.33,46.6425 um, 102.303,57.9825 um, ...

The places lay in the window region. ``filler_placement`` takes the window's
partial blockage (40% density) for a full one, as the legalizer does, and had
left the window's rows open (162,837 fill cells). The routing stage now lifts
the blockage for fill and for its placement check and puts it back, as the
flow's legalization does. The same layout then held 298,745 fill cells, and
lvs passed 7 of 7.

M7 pads of the supply stacks
----------------------------

::

    fail rule/M7.W.2: 1013 of 'Max. horizontal width of M7 : 640nm' at (140.70, 103.95),
         (143.34, 104.22), (140.70, 104.49) and 1010 more; stock blocks have none

The markers stand every 0.27 um under the M9 straps. The grid's stacks from
the M2 rails to M9 (and from the register files' M4 stripes to M9) use via
arrays of 14 cuts across the 1.6 um straps, so their M7 pads are 1.536 um
wide, and the deck allows 0.64 um on M7. The deck ran on 47 of the die's 234
windows, so the whole die holds some 5,000 such pads. This comes from the
power grid stage and was not changed here. A trial of that stage with
``-max_columns 5`` on the M2-to-M9 connect gave pads of 0.51 um; the
register files' M4-to-M9 connect (774 stacks) needs the same limit. The
effect of fewer V8 cuts on IR drop was not measured.

=====================  ============  ===========
item                   before        after
=====================  ============  ===========
lvs                    6 of 7        7 of 7
fill cells             162,837       298,745
drc M7.W.2 markers     1,013         not changed
=====================  ============  ===========
