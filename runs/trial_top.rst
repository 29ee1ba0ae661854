Trial top
=========

The trial top ``cac_trial_top`` holds three instances of the block, ``p0``,
``p1`` and ``p2``, stacked north to south, each in R0 so that the stream
enters on the west and leaves on the east. It is the project's own test of
the hand-off views and not a product level. It is built from the abstract
(``lionfish_cac.lef``) for layout and the block's timing models for timing,
by ``make trial`` into ``build/trial`` (and ``make trial GRADE=g1150`` into
``build/g1150/trial``): ``make trial-layout`` lays it out and ``make
trial-timing`` times it.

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

Timing
------

We time the trial top twice in OpenSTA with the same top netlist, the same
top parasitics, the same constraints and the same cell libraries (the
hand-off's clock-gate copies in place of the kit's SEQ libraries):

- hierarchical, with each instance as the hand-off's timing model of the
  mode and corner (``lionfish_cac_func_ss.lib`` and so on);
- flat, with each instance as the block's final netlist
  (``lionfish_cac.v``) and the block's own extraction read at the
  instance's path (``read_spef -path p0 lionfish_cac.max.spef``, the min
  file at FF).

Setup is timed at SS and hold at FF, one corner a session on 4 threads. For
every top port and every instance pin that the top connects (950 in all,
without the clocks) we take the worst slack of the paths from, to or
through it. The two analyses must agree within 2 ps on each check, and no
check may be timed in one of them alone. ``make trial-timing`` runs both
modes of a grade into ``build/trial/timing`` (with ``GRADE=g1150`` into
``build/g1150/trial/timing``) and fails on any miss, and ``make trial``
now runs it after the layout.

Constraints
~~~~~~~~~~~

``trial/top_sdc.py`` writes ``cac_trial_top_func.sdc`` and
``cac_trial_top_shift.sdc`` beside the trial's netlist from the grade's
hand-off constraints, the mean clock arrivals that those were built on, the
grade's design description (clk's period) and the top netlist. It stops on
any line of the hand-off constraints that it does not know, so a new kind of
constraint there must be carried over by hand.

=========================  ==========================================================
item                       in the top
=========================  ==========================================================
clocks                     ``p0_clk``, ``p1_clk``, ``p2_clk`` at the grade's period in
                           func and 10 ns in shift, ``cfg_clk`` at 10 ns, all
                           propagated, the pipes' clocks asynchronous to each other
uncertainty, derates       the block's (28 and 8 ps, 5% on cells and nets, 10% on the
                           register files), once on every cell and net
``scan_en``                0 in func and 1 in shift, at the top port
stream and ring ports      the block's budgets against its clock pin, each pipe's on
                           its own clock
resets, func scan ports    the whole period from the mean clock arrival, with the clock
                           latency counted, and no hold check
crossings                  the block's ``cfg_clk`` to ``clk`` bounds and false holds,
                           once for each pipe's clock
port driver and load       the block's (``BUFx2_ASAP7_75t_L``, 4 fF)
=========================  ==========================================================

The budgets count from the block's clock pin as the top's tree delivers it.
We name the output of the top's buffer beside the instance's clock pin as
``-reference_pin``, because that pin is a leaf in both analyses. The
instance pin itself is hierarchical in the flat netlist, and a register near
the mean exists only there. ``cfg_sdi``, ``cfg_load`` and ``cfg_rst_n``
count from ``p0``'s ``cfg_clk`` pin, the head of the ring, and ``cfg_sdo``
from ``p2``'s.

The block bounds its resets and, in func, its scan ports with ``set_max_delay
-ignore_clock_latency``, which reads about one insertion delay apart between
a model and flat timing (``rst_n`` 797.4 ps flat against 1008.4 ps through the
model on the block). The top times them with input and output delays
instead, so that the latency is counted alike in both.

The timing models carry the block's derate in their setup and hold tables and
none in their clock-to-output tables, so the top's global derate on the model
cell's delay arcs times an instance as the flat netlist is timed. No derate is
set on the model cell itself or on checks.

Results
~~~~~~~

Run: ``make trial-timing`` and ``make trial-timing GRADE=g1150`` with the
scripts of this record on the trial layout of ``f20abd4`` (netlist
``669bb247``, SPEF ``89740ee0``, the same files on both grades) and the
grades' hand-off views of ``8c13048`` (functional models ``d323c701`` and
``b3beab2d``, shift models ``a0ea91b0`` and ``272ea459`` at 1.06 GHz;
``bac2b4bc``, ``065a8985``, ``fdc7a9b8`` and ``f0edcdb5`` at 1.15 GHz), with
``-o`` on the trial's netlist and SPEF::

    trial timing func default: PASS 1690 checks within 2 ps (largest 0.44 ps), 210 untimed in both, of 1900
    trial timing shift default: PASS 1786 checks within 2 ps (largest 0.44 ps), 114 untimed in both, of 1900
    trial timing func g1150: PASS 1690 checks within 2 ps (largest 0.45 ps), 210 untimed in both, of 1900
    trial timing shift g1150: PASS 1786 checks within 2 ps (largest 0.45 ps), 114 untimed in both, of 1900

Worst slack of each group in ps, and the largest difference, hierarchical
less flat, over the checks timed in both:

1.06 GHz, func:

===============  ======  ===========  ==========  =====  ==========  =========  =====
group            checks  setup hier.  setup flat  diff.  hold hier.  hold flat  diff.
===============  ======  ===========  ==========  =====  ==========  =========  =====
stream p0        520     14.8         14.9        -0.36  25.1        25.1       -0.13
stream p1        520     14.5         14.7        -0.35  24.9        24.9       -0.13
stream p2        520     17.1         17.3        -0.35  26.5        26.4       -0.13
resets           10      639.5        639.5       -0.13  -           -          -
scan ports       96      455.3        455.5       -0.28  -           -          -
ring links       8       9203.4       9203.8      -0.44  258.0       257.9      +0.04
top to instance  12      3900.1       3900.3      -0.22  28.2        28.1       +0.13
instance to top  4       4407.6       4407.7      -0.17  252.2       252.3      -0.11
===============  ======  ===========  ==========  =====  ==========  =========  =====

1.06 GHz, shift:

===============  ======  ===========  ==========  =====  ==========  =========  =====
group            checks  setup hier.  setup flat  diff.  hold hier.  hold flat  diff.
===============  ======  ===========  ==========  =====  ==========  =========  =====
stream p0        520     4495.8       4495.9      -0.36  25.1        25.1       -0.13
stream p1        520     4495.5       4495.7      -0.36  24.9        24.9       -0.13
stream p2        520     4498.1       4498.3      -0.35  26.5        26.4       -0.13
resets           10      9334.0       9334.0      -0.14  -           -          -
scan ports       192     4512.3       4512.5      -0.28  22.7        22.7       -0.22
ring links       8       9203.4       9203.8      -0.44  258.0       257.9      +0.04
top to instance  12      3900.1       3900.3      -0.22  28.2        28.1       +0.13
instance to top  4       4407.6       4407.7      -0.17  252.2       252.3      -0.11
===============  ======  ===========  ==========  =====  ==========  =========  =====

1.15 GHz, func:

===============  ======  ===========  ==========  =====  ==========  =========  =====
group            checks  setup hier.  setup flat  diff.  hold hier.  hold flat  diff.
===============  ======  ===========  ==========  =====  ==========  =========  =====
stream p0        520     -7.7         -7.5        -0.36  26.5        26.5       -0.14
stream p1        520     -7.9         -7.8        -0.36  26.4        26.4       -0.14
stream p2        520     -5.3         -5.2        -0.35  27.9        27.9       -0.14
resets           10      652.1        652.1       -0.06  -           -          -
scan ports       96      434.8        434.8       -0.37  -           -          -
ring links       8       9159.1       9159.6      -0.45  284.2       284.2      -0.09
top to instance  12      3739.5       3739.6      -0.21  42.5        42.3       +0.15
instance to top  4       4386.7       4386.9      -0.22  263.2       263.3      -0.04
===============  ======  ===========  ==========  =====  ==========  =========  =====

1.15 GHz, shift:

===============  ======  ===========  ==========  =====  ==========  =========  =====
group            checks  setup hier.  setup flat  diff.  hold hier.  hold flat  diff.
===============  ======  ===========  ==========  =====  ==========  =========  =====
stream p0        520     4546.4       4546.5      -0.36  26.5        26.5       -0.14
stream p1        520     4546.1       4546.2      -0.36  26.4        26.4       -0.14
stream p2        520     4548.7       4548.8      -0.35  27.9        27.9       -0.14
resets           10      9313.4       9313.4      -0.06  -           -          -
scan ports       192     4564.8       4564.8      -0.37  18.4        18.4       -0.16
ring links       8       9159.1       9159.6      -0.45  284.2       284.2      -0.09
top to instance  12      3739.5       3739.6      -0.21  42.5        42.3       +0.15
instance to top  4       4386.7       4386.9      -0.22  263.2       263.3      -0.04
===============  ======  ===========  ==========  =====  ==========  =========  =====

A stream group holds the pipe's 138 top ports and 138 instance pins. The
resets are ``pN_rst_n``, ``cfg_rst_n`` and the instances' reset pins. The
scan ports include ``scan_en``, which is constant and untimed in both
analyses. The ring links are ``p0/cfg_sdo``, ``p1/cfg_sdi``, ``p1/cfg_sdo``
and ``p2/cfg_sdi``, top to instance is ``cfg_sdi``, ``cfg_load`` and their
instance pins, and instance to top is ``p2/cfg_sdo`` and ``cfg_sdo``. The
untimed checks are the same in both analyses: the holds of the resets and,
in func, of the scan ports, the unread ``s_axis_tdata[63:60]`` and
``m_axis_tdata[63:60]`` of each pipe, and ``scan_en``. Every setup check
reads 0.03 to 0.45 ps lower through the models than in flat timing, and
every hold check within 0.22 ps either way.

``make test-trial-timing`` moves the hold of ``p1/cfg_sdi`` by 5 ps in a
copy of the flat FF table and drops ``p2_m_axis_tready`` from a copy of the
hierarchical SS table (``tests/cases/trial_timing_wrong.txt``), and the
comparison refuses them on both grades::

    trial timing func default: FAIL 2 checks differ beyond 2 ps or are missing
      p1/cfg_sdi hold slack 265.68 ps hierarchical, 260.64 ps flat
      p2_m_axis_tready is missing from the hierarchical setup table

East ports
~~~~~~~~~~

``m_axis_tready`` is the block's tightest port. In the trial it comes from
the top's east port across the corridor to the ``BUFx2`` beside the pin.
Setup at SS, worst of the hierarchical and flat figures, in ps:

===========  ===============  ========  ========  ========
grade        block's own      ``p0``    ``p1``    ``p2``
===========  ===============  ========  ========  ========
1.06 GHz     +49.1            +14.8     +14.5     +17.1
1.15 GHz     +26.7            -7.7      -7.9      -5.3
===========  ===============  ========  ========  ========

At 870 ps the port fails by up to 7.9 ps. The trial spends about 34 ps of
the block's figure on ``p1`` at 943 ps, read from the flat path: 21.5 ps in
the buffer beside the pin, 2.0 ps on the port's wire, and 7.5 ps because the
budget counts from the late arrival at the reference pin (57.2 ps) while the
capturing register's clock takes the early one (49.7 ps) through the same
top buffers, with no reconvergence credit for an input delay's reference
pin. The rest is the slower edge at the block's pin. The block's budget of
424 ps is given to the top port unchanged, so none of it is left for the
top's own buffer. The hold of the port is +34.3 ps at 1.06 GHz and +45.7 ps
at 1.15 GHz at worst.

Clocks
~~~~~~

Rising arrival at the top's buffer beside each instance clock pin, from the
top's clock port driven by ``BUFx2_ASAP7_75t_L``, with the derates, in ps.
The layout's clock report times the same tree without a driver and without
derates, so its figures are lower. Both grades give the same figures within
0.1 ps, and the 1.06 GHz ones follow:

===============  ===============  ===============  ===============  ===============
clock pin        SS late, hier.   SS late, flat    FF early, hier.  FF early, flat
===============  ===============  ===============  ===============  ===============
``p0/clk``       54.46            54.30            24.98            24.85
``p1/clk``       57.34            57.18            26.31            26.19
``p2/clk``       27.35            27.19            12.78            12.64
``p0/cfg_clk``   291.02           290.86           144.20           144.07
``p1/cfg_clk``   274.41           274.25           135.91           135.78
``p2/cfg_clk``   271.12           270.96           134.42           134.29
===============  ===============  ===============  ===============  ===============

The ``cfg_clk`` pins lie within 19.9 ps of each other late at SS and
9.8 ps early at FF in both analyses, ``p0`` latest. Each arrival through
a model is 0.13 to 0.16 ps later than in flat timing, from the model's pin
load against the block's own clock net. On
the ring, ``p0`` launches into ``p1`` and ``p1`` into ``p2``, so the skew
delays each launch against its capture and helps hold. The ring links hold
by a wide margin, since each crosses the corridor through a ``BUFx4``, three
repeaters and the ``BUFx2`` beside the next pin:

===========  ======================  ======================
link         hold at FF, 1.06 GHz    hold at FF, 1.15 GHz
===========  ======================  ======================
p0 to p1     +265.7                  +291.9
p1 to p2     +258.0                  +284.2
===========  ======================  ======================

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

The sessions were first developed on a throw-away top netlist of the same
conventions with a hand-made top SPEF, while the layout was being built.

The block's port check reads its SPEF before and after the constraints.
Read that way with ``-path``, every wire inside the instances came out twice
as heavy (the first buffer on ``cfg_load``'s path loaded by 43.5 fF
against 22.3 fF in the block alone), and flat slacks fell 100 to 240 ps
under the hierarchical ones. A second ``read_spef -path`` on the same
instance adds to the networks that the first made. The top-level second read
of the block's check does not.

Read once, but with the top's SPEF after the blocks', the nets that cross an
instance boundary kept only one part: 474 drivers were partly annotated in
flat timing, the clock pins' arrival was 3.7 ps early, and stream ports were
up to 11.4 ps apart. Read before the blocks', the top's network is joined by
each block's part at the instance pin. The sessions now read the
constraints, then the top's SPEF, then each instance's, each once, and no
driver is partly annotated.

A pin's slack property left out the clock reconvergence credit inside a flat
instance: the ring links read 4.1 ps apart in setup (4.49 ps of credit) and
2.3 ps in hold. It also read 0.00 ps on ``scan_en``, which case analysis
holds constant. The sessions now take the worst path from, to or through
each port and pin, which agrees within 0.45 ps and finds no path on
``scan_en``.

An earlier form of the Makefile section depended on the hand-off views
directly. A run at 1.15 GHz, started when the grade's new shift models had
just been written, found the router's abstract older than its script and
made the grade's abstract, netlists, parasitics and shift models again. Each
came out byte for byte as before (MD5 of the SPEF ``594f3480``, of the shift
models ``fdc7a9b8`` and ``f0edcdb5``), and no layout was touched. An earlier
run at 1.06 GHz had made five of the grade's SEQ copies again in the same
way, equal to the hand-off's own. The section now stamps the content of the
views it reads and never makes them, as the layout section does.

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
- Only the checks through the top's ports and the instances' pins are
  compared. Paths inside an instance appear in flat timing alone and are
  the block's own sign-off.
- The reference pin's late and early arrivals get no reconvergence credit
  against the capturing clock, which costs each stream input 7 to 8 ps. A
  chip whose launching register shares the tree would get it back. It was
  not measured how another timer treats it.
- The budgets of the resets and of the scan ports in func (the whole
  period from the mean arrival) are ours, and the interface gives none.
- ``cfg_load`` and ``cfg_rst_n`` count from ``p0``'s clock pin although
  they reach all three instances, so their checks at ``p1`` and ``p2``
  include the ``cfg_clk`` skew.
- The top has one extraction, read at both corners, and the block's minimum
  RC file is its maximum one. Setup at FF and hold at SS were not timed.
- In flat timing 2,622 drivers have no parasitics, all of them outputs
  that drive nothing (812 spare cell outputs, 26 full-adder outputs and
  36 register file outputs in each instance). The hierarchical sessions
  have none.
- The east ports' miss at 870 ps is reported, not mended. The trial's port
  budgets are the block's, and a chip would give the top its own.

Portrait derivative
-------------------

``make trial OUTLINE=portrait`` and ``make test-trial OUTLINE=portrait``
built the same kind of top from the portrait derivative's hand-off views
(``build/portrait/handoff``, from its final layout at ``a64381d``) into
``build/portrait/trial``, 4 threads, on the scripts of ``4a40fa9``. The
three instances stand west to east, each in R0, so each pipe's stream
enters from the top's north edge and leaves on its south edge. The north
edges stay abutted for the upstream block.

.. image:: ../doc/images/trial_top_portrait.png
   :width: 480

The routed portrait trial, ``p0`` west (``make trial-picture
OUTLINE=portrait``).

Every ring pin is on its instance's west edge, so the ring runs in a
corridor along the instances' south edges, between them and the top's
``m_axis`` ports, with the top's ring ports and ``scan_en`` at its west end.
Each link and each branch of ``cfg_clk``, ``cfg_rst_n`` and ``cfg_load``
runs east along a lane of the corridor and turns north into the west strip
or a channel to its pin; ``cfg_clk``'s branches are balanced. Each pipe's
``clk``, ``rst_n`` and scan ports come out on the top's north edge over the
channel east of its instance (``p2``'s in the east strip), as the default
trial's come out on its abutted west edge.

=============  ========  ===============================================
size           um        what set it
=============  ========  ===============================================
west strip     0.864     at 0.432 no row holds a buffer
                         (``p0_in_cfg_clk`` 69.64 um from its pin)
channels       1.404     at 0.972 the global route converged, but each
                         channel kept one M8 spacing violation between the
                         neighbouring blocks' obstructions, which the deck
                         treats as wide metal (1.0 um); 1.404 um is the
                         next step of the 0.432 um grid
corridor       2.16      one step of the 2.16 um grid; its global route
                         has no overflow
north strip    1.62      at 1.35 no row is left over the instances; at
                         1.62 one row holds each instance's 69 ``s_axis``
                         buffers, the farthest 0.66 um from its pin
east strip     1.89      holds the only M5 pair that rises to Pad, 1.1 um
                         clear of ``p2``; at 1.836 no pair fits
=============  ========  ===============================================

The die is 373.302 x 175.230 um (65,414 um2), 3.75% more than the three
blocks. Results::

    router violations: 0
    trial straps: PASS 84 straps of 3 instances (VDD 14, VSS 14 each), each with V9 vias of its own net (fewest 10, most 11)
    trial timing func portrait: PASS 1690 checks within 2 ps (largest 0.50 ps), 210 untimed in both, of 1900
    trial timing shift portrait: PASS 1786 checks within 2 ps (largest 0.50 ps), 114 untimed in both, of 1900

``make test-trial OUTLINE=portrait`` refused a copy with one strap's vias
taken out (``p1 VDD strap 6``) and a timing table with two checks broken.

At the top's south ports, setup at SS (worst of the flat and hierarchical
timing): the ``m_axis`` outputs +218.7 ps (``p0_m_axis_tvalid``) and
``m_axis_tready`` +15.8 ps (``p0``), +16.3 ps (``p1``) and +19.6 ps
(``p2``), against +51.5 ps at the block's own pin. As in the default
trial, the top's buffer beside the pin, its wire and the trial's way of
counting the budget take the difference; the corridor lies between the
instances and these ports, and its wire is in these figures. The ring
links meet hold at FF by +283.1 ps (``p1/cfg_sdi``) and +285.2 ps
(``p2/cfg_sdi``). The layout stages took 5.5 s together, and each flat
timing session about two and a half minutes.

Not checked for the portrait trial: its IR drop (only the east strip's M5
pair rises to Pad, and the west cells are fed over about 370 um of M2
rails and the channels' M3 pairs), and the merged DRC, LVS and antennas,
as for the default trial. The channel width is set by the abstract's M8
obstructions, which carry no design-rule width on M8; a narrower rule
there would let 0.972 um route. The 1.15 GHz grade has no portrait
derivative.
