Trial top
=========

The trial top ``cac_trial_top`` holds three instances of the block, ``p0``,
``p1`` and ``p2``, stacked north to south, each in R0 so that the stream
enters on the west and leaves on the east. It is the project's own test of
the hand-off views and not a product level. It is built from the abstract
(``lionfish_cac.lef``) for layout and the block's functional timing models
for the clock report, by ``make trial-layout`` into ``build/trial`` (and
``make trial-layout GRADE=g1150`` into ``build/g1150/trial``).

The abstract read here is the chip's abstract of both grades (the same file,
MD5 ``ac13fe24``), whose obstructions leave each signal pin and each M9
supply strap clear by one routing pitch of its layer and are spaced as
minimum-width metal (run record "Hand-off abstract and power netlist").
Every run below took 4 threads and ran on the scripts of this record.

.. image:: ../doc/images/trial_top.png
   :width: 320

The routed trial at the sizes below, ``p0`` on top, the west strip and the
corridor too thin to see at this scale (``make trial-picture``).

Floorplan
---------

The west edge stays abutted for the upstream block, so the top keeps only a
strip there for the input buffers of the west pins. The settings ring and
its fan-out run in a corridor on the east side, between the instances' east
edges and the top's east pins. A channel between two instances faces the
upper one's south edge (19 pins) and the lower one's north edge (5 pins).

Every instance origin is a multiple of 2.16 um in y and 0.432 um in x, so
that the block's M4 and M5 pins fall on the top's tracks and its edges on
the rows. A channel is therefore 0.54 um plus a multiple of 2.16 um. The
rows keep one site clear of each block, and the row that touches a block's
north or south edge is cut, because the abstract blocks M1 up to the outline
and a rail there would short to it.

=============  =========  ===========================================================
size           um         set by
=============  =========  ===========================================================
west strip     0.864      a row with two end caps (0.108 um each), one BUFx2 (0.27 um)
                          and the site clear of the block, 0.54 um, on the 0.432 um grid
channel        2.70       the grid: 0.54 um leaves no row
corridor       1.89       the corridor's M5 strap pair, 1.1 um clear of the blocks
north strip    1.62       the least that keeps a row over ``p0``
south strip    2.16       the grid
=============  =========  ===========================================================

=========  ===================  ========================================
instance   origin, um           orientation
=========  ===================  ========================================
``p0``     (0.864, 252.720)     R0
``p1``     (0.864, 127.440)     R0
``p2``     (0.864, 2.160)       R0
=========  ===================  ========================================

The die is 174.366 x 376.920 um (65,722 um2), 4.0% more than the three
blocks' 63,108 um2. ``build/trial/layout.txt`` holds these figures.

Ports and cells
---------------

==========================================  =====  =====  ==================================================
ports                                       edge   layer  place
==========================================  =====  =====  ==================================================
``pN_s_axis_*``                             west   M4     at the y of the instance's pin
``pN_m_axis_*``                             east   M4     at the y of the instance's pin
``p0_`` and ``p1_`` ``clk``, ``rst_n``,     west   M4     in the channel under the instance
``scan_in[7:0]``, ``scan_out[7:0]``
``p2_clk``, ``p2_rst_n``, ``p2_scan_*``     south  M5     under each pin
``cfg_rst_n``, ``cfg_load``, ``cfg_sdi``    north  M5     over ``p0``'s pins
``cfg_clk``, ``scan_en``, ``cfg_sdo``       north  M5     over the corridor
``VDD``, ``VSS``                            top    Pad    the Pad straps
==========================================  =====  =====  ==================================================

The generator (``trial/top_netlist.py``) reads the ports and pin places from
the abstract and writes the netlist and a plan of every cell's place. Each
instance input is driven by a ``BUFx2_ASAP7_75t_L`` beside its pin, as in
the conditions of the block's model checks. Each output is loaded by a
``BUFx4_ASAP7_75t_L``, whose input (0.53 fF) loads the block as a BUFx2
(0.52 fF) does and whose drive is twice as strong for the top's wire. Nets
longer than 70 um get ``BUFx4`` repeaters spaced evenly along their route.

=====================================  =====  ==========================================
cells                                  count  role
=====================================  =====  ==========================================
``pN_in_*`` (BUFx2)                    252    beside each instance input
``pN_out_*`` (BUFx4)                   234    beside each instance output
``ring_rep_*`` (BUFx4)                 11     ring links ``p0`` to ``p1``, ``p1`` to
                                              ``p2`` and ``p2`` to ``cfg_sdo``
``cfg_clk_*``, ``pN_cfg_clk_rep_*``    8      settings clock tree, with its root
``cfg_rst_n_*``, ``cfg_load_*``,       18     fan-out trunks down the corridor and
``scan_en_*`` and their branches              branches west along the channels
``p0_rep_*``, ``p1_rep_*``             36     the west-edge scan and reset nets
=====================================  =====  ==========================================

The place stage puts every cell at its planned place and legalizes. The
farthest pin buffer ended 0.58 um from its pin (``p0_out_m_axis_tdata_58``),
and the stage fails beyond 3 um. In the final DEF each of the 414 stream
ports stands at the y of its instance's pin (read by a short script). The
layout also holds 5,626 taps and end caps and 68,930 fill cells.

Pin access
----------

The first abstract with opened obstructions did not let the router close.
Global route converged without overflow, and detailed routing ended with
2,749 violations on both grades, whose routed DEFs were equal byte for
byte::

    router violations: 2749
    Error: 2749 router violations, power grid check passed

All but two lay within 0.5 um of a block's edge (west 2,247, east 368,
south 102, north 30), where the top's wires meet the block's pins. The other
two were at the top's own west ports of ``p1_scan_out[2]`` and ``[3]``. 835
of them named a block's obstruction, and the rest were the top's own wires
crowding the same pins. A typical one is the gap between a south pin and the
obstruction beside it::

    violation type: Metal Spacing
        srcs: net:p2_pin_scan_in_2 inst:p2
        bbox = (90.6480, 4.3200) - (90.6960, 4.4040) on Layer M5

The obstructions on M4 and M5 left each pin clear by 0.048 um. The
technology LEF's spacing table for both layers asks 0.072 um beside a shape
wider than 0.025 um, and the router takes an obstruction at its drawn width
(0.12 um and more), so every wire on a pin was too near the obstruction on
both sides. The size of the plan did not change this: at 4.32 um for the
strips, 9.18 um for the channels and 10.8 um for the corridor the route left
2,777 violations (``make trial-layout TRIAL=build/trial/size/wide
TRIAL_WEST_STRIP=4.32 TRIAL_CHANNEL=9.18 TRIAL_CORRIDOR=10.8
TRIAL_NORTH_STRIP=4.32 TRIAL_SOUTH_STRIP=4.32``).

Copies of that abstract, which are not hand-off views, bracketed the cause:

====================================  ====================
M4 and M5 obstructions                router violations
====================================  ====================
as written, 0.048 um from each pin    2,749
0.060 um from each pin                3,002
0.072 um from each pin                0
``DESIGNRULEWIDTH 0.024``             0
====================================  ====================

A wider opening would leave room for a chip wire beside a pin inside the
block, where the block's own wire to the pin may run, so the abstract keeps
the one-pitch opening and gives its opened layers' obstructions the layer's
minimum width as design-rule width (0.024 um on M4 and M5, 0.04 um on M9).
The block draws nothing wider than the minimum on M4 and M5 within 2.1 um of
its edges (the nearest wider shape, an M5 strap of 0.054 um, stands
2.133 um in), and nothing on M9 beside its straps, so that width is true of
the metal that the obstruction stands for near the pins. With that
abstract, ``make trial-layout`` and ``make trial-layout GRADE=g1150`` route
with no violation, and every one of the 486 block pins and 474 top ports is
reached::

    router violations: 0

The routed DEF (MD5 ``c19031f5``) equals that of the diagnostic copy with
the design-rule width on M4 and M5 alone.

Channel and corridor
--------------------

Sizes were judged on the global route (``make trial-global
TRIAL=build/trial/size/NAME`` with one size changed from the chosen ones, for
example ``TRIAL_CHANNEL=0.54``), and the chosen set was then routed in detail,
first on the diagnostic abstract and then on the chip's. At the chosen sizes the global route has no
overflow and uses 4.0% of the resources (9.0% of M4, 8.3% of M6), and its
tightest area, at (59.3, 251.9) um beside ``p0``'s ``clk`` pin, is 23% full.
The smaller sizes failed before any route:

===================  ======  ====================================================================
size                 um      result
===================  ======  ====================================================================
channel              0.54    both rows touch a block and are cut, so the buffers of
                             ``p1``'s north pins and ``p0``'s south pins have no row:
                             ``Error: p1_in_scan_in_2 stands 84.28 um from its pin``. An earlier
                             run without the 3 um bound, with wider strips and corridor, overflowed
                             at global route (150% at (168.7, 125.4) um)
west strip           0.432   a row holds the two end caps and no buffer:
                             ``Error: p1_in_s_axis_tdata_44 stands 66.44 um from its pin``
corridor             1.836   ``Error: a corridor of 1.836 um leaves no room for a strap pair
                             1.10 um from the blocks``
north strip          1.35    no row is left over ``p0``:
                             ``Error: p0_out_cfg_sdo stands 66.79 um from its pin``
===================  ======  ====================================================================

The corridor's signals alone would fit in less: an earlier grid script put
the M5 pair in the middle of a 1.08 um corridor, the global route converged,
and detailed routing left 92 violations, all M8 and M9 spacing between the
pair's stacks to Pad and the blocks' M8 and M9 obstructions. The deck asks
1.0 um beside metal over 1.0 um wide along a run of 1.8 um, which the 4 um
tall stacks have, so the pair now stands 1.1 um clear of the blocks and sets
the corridor's width. The ring's seven vertical lanes share the corridor
with the pair.

Supply
------

The top's cells have M1 and M2 rails in every row. An M3 pair in the west
strip and an M5 pair in the corridor join the rails, and the channels' rails
run between the two. The corridor's pair rises to Pad at every Pad strap. The
west strip's does not, because a stack there comes nearer the blocks' M8 and
M9 obstructions than the deck allows.

Pad straps 4.0 um wide run east to west over the whole die, VDD and VSS in
turn with 4.0 um between them (the deck asks 2.0 um), and they are the top's
supply pins. A macro grid over the three instances joins each block's M9
straps to the Pad straps above with ``add_pdn_connect -layers {M9 Pad}``.
Each crossing takes one V9 array of up to 45 by 18 cuts. pdngen drew every
via it was asked for. The Pad density over windows of 100 um at a step of 50 um
lies between 44.6% and 51.7% (deck: 20 to 80%), as read from the final DEF
by a short script, not by a check of the flow.

The router's grid check passes after the grid, after placement and after
fill on both abstracts, for example::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

``trial/check_straps.py`` counts, on the final DEF, the V9 arrays of each net
whose cuts lie on each of an instance's M9 straps, and fails on a strap
without one or with one of the other net (``make trial-layout``, both
grades)::

    trial straps: PASS 72 straps of 3 instances (VDD 12, VSS 12 each), each with V9 vias of its own net (fewest 7, most 8)

=========  ===============  ===============
instance   VDD, per strap   VSS, per strap
=========  ===============  ===============
``p0``     8                7
``p1``     8                7
``p2``     7                8
=========  ===============  ===============

``make test-trial-straps`` takes the vias of ``p1``'s sixth VDD strap out of
a copy of the final DEF (``tests/cases/trial_straps_wrong.txt``), and the
check refuses it::

    break straps: took out 8 V9 vias from 1 straps into build/trial/test/cac_trial_top.def
    trial straps: FAIL 1 problems on 72 straps of 3 instances (VDD 12, VSS 12 each)
      p1 VDD strap 6 at x 50.984 to 52.584 um has no V9 via

Clock trees
-----------

Each pipe's ``clk`` runs from its port to one ``BUFx2`` beside the
instance's pin. ``cfg_clk`` is a hand-placed tree: a trunk down the corridor
to a root at ``p1``'s north edge, and three branches of two repeaters and the
pin buffer each. The branches to ``p0`` and ``p2`` are about 193 um long;
the one to ``p1`` runs 62 um down the corridor and back before it turns west,
so that its wire matches theirs. The figures are the arrivals at the
instances' clock pins from the top's ports, with the top's parasitics, the
buffers' kit views and the models' pin loads. The models add the block's own
insertion alike at each pin, so pin skew is register skew.

=============  ======================  ======================  ==========
clock, corner  earliest (early), ps    latest (late), ps       skew, ps
=============  ======================  ======================  ==========
cfg_clk, SS    216.2 ``p2``            239.6 ``p0``            23.5
cfg_clk, FF    126.6 ``p2``            139.2 ``p0``            12.6
p0_clk, SS     25.0                    26.8
p1_clk, SS     25.8                    27.7
p2_clk, SS     19.9                    21.6
=============  ======================  ======================  ==========

``p0`` sees ``cfg_clk`` latest and ``p2`` earliest, the order in which the
ring passes data, so on both links the capturing pin's clock arrives before the
launching one (19.1 ps from ``p0`` to ``p1`` at SS and 10.4 ps at FF in
``report_clock_skew``), which helps their hold. The figures are in
``build/trial/clock.txt``.

1.15 GHz grade
--------------

The grade's abstract is the same file, and its layout is the same: the
final DEF, netlist and SPEF of ``make trial-layout GRADE=g1150`` equal the
default grade's byte for byte. Only the clock report moves, by 0.1 ps at
most, with the grade's model pin loads. The strap check and its refusal
pass in the same way.

Run times
---------

=======================================  ==========================================
run                                      time
=======================================  ==========================================
``make trial-layout``, first abstract    9.0 s, to the failed route
``make trial-layout test-trial-straps``  12.6 s on the diagnostic abstract (floorplan
                                         0.2, grid 0.3, place 1.1, route 3.3, final
                                         0.6, the rest picture and checks), 22.6 s
                                         with the chip's abstract
the same for ``GRADE=g1150``             9.2 s and 11.8 s, 20.8 s
=======================================  ==========================================

The machine was shared with other runs, and earlier runs of the same
targets took about two thirds of these times.

What went unchecked
-------------------

- The copies of the abstract with wider openings were routed on the default
  grade only.
- No DRC beyond the router's own checks. Pad density was read once by a
  short script. The minimum densities of M5 and Pad in their windows are the
  chip's fill and were not checked elsewhere.
- No antenna check was run, because the kit's technology LEF has no
  antenna rules.
- No IR drop analysis of the top's grid. The channels' rails carry the west
  strip's current to the corridor along up to 172 um of M2.
- The channel and west strip sizes are the least on their grids that hold
  the buffers. Sizes between grid steps, with rows cut off the block's
  edges, were not tried.
