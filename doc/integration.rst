Lionfish-CAC integration notes
==============================

Lionfish-CAC is a flat ASAP7 block, 171.612 x 122.580 um, that corrects
lateral chromatic aberration on a stream of RGB tiles at two pixels per
cycle. It comes in two speed grades with the same pins, supply straps,
outline and cycle latency, so the chip takes either with the same abstract:
the default at 1.06 GHz (943 ps) and a 1.15 GHz grade (870 ps). A
portrait derivative of the default grade has an outline and pins of its
own (section Portrait derivative). The SoC places three instances, one per camera pipe. Each
instance is the whole corrector: nine 128 x 64 register files as line
buffers, a 10-column window register file, the coordinate generator, the R
and B interpolators and the fringe suppressor. These notes give what the
chip floorplan, clock tree, power grid and sign-off must know. The port
behaviour is in the interface document, and the design in the specification.

All figures below are from the layouts of the release, timed and measured
by the sign-off runs named in the README, unless a line names another run.
Where the grades differ, a table gives both. The chip sizes its clock tree,
budgets and grid for the grade that it places.

Views
-----

``make handoff`` builds the views from the final database into
``build/handoff``, and ``make handoff GRADE=g1150`` those of the 1.15 GHz
grade into ``build/g1150/handoff``, with the constraints and models at
870 ps. Each grade's functional models agree with flat timing of its layout
within 0.35 ps on every timed port (1.06 GHz) and 0.41 ps (1.15 GHz), and
its shift models within 0.48 ps and 0.54 ps (run record "Layout of release
1.7"; how the shift models are made, run record "Hand-off shift-mode
models"). They
are written, like sign-off's timing, without the router timer's speed-up of
gates whose inputs switch together, which lowered the early delays of the
gates read by 3.1 to 3.6 ps (run record "Speed grade 1.15 GHz"). The run record "Hand-off
views of the block" gives how each view is made and checked.

==============================  =============================================
view                            file
==============================  =============================================
layout                          ``lionfish_cac.gds``
abstract                        ``lionfish_cac.lef``
netlist                         ``lionfish_cac.v``
netlist with supply pins        ``lionfish_cac.pg.v``
parasitics, max and min RC      ``lionfish_cac.max.spef``, ``.min.spef``
constraints                     ``lionfish_cac_func.sdc``,
                                ``lionfish_cac_shift.sdc``
timing models, functional mode  ``lionfish_cac_func_ss.lib``,
                                ``lionfish_cac_func_ff.lib``
timing models, shift mode       ``lionfish_cac_shift_ss.lib``,
                                ``lionfish_cac_shift_ff.lib``
==============================  =============================================

- The register file cells are empty in the GDS, because the kit has no
  layout for the macro. The chip's DRC and LVS must take them as black boxes
  drawn by their LEF pins and obstructions, as the block's own sign-off did.
- The GDS holds the layout's own fill cells and no metal fill. Fill for
  density is the chip's.
- The platform has one RC model for extraction, so the max and min SPEF are
  the same extraction. Hold at FF was signed off on it.
- The shift models have both clocks at 10 ns and ``scan_en`` held high.
  They and the functional models are checked in OpenSTA with copies of the
  kit's clock gate views whose conditional fall arc has no condition (see
  "Not in the block, and not checked"), and a chip that times the block
  through them must read the cells the same way.
- ``make check-handoff-pg`` compares ``lionfish_cac.pg.v`` with the final
  netlist: the same instances, cells and signal connections, and VDD and
  VSS on the nets of those names at every cell and register file (361,779
  instances at 1.06 GHz, 361,181 at 1.15 GHz, fill and taps included).
- The abstract obstructs M1 to M9 over the die except one routing pitch
  around each pin and M9 strap, and its obstructions on M4, M5 and M9 are
  spaced as minimum-width metal (run record "Hand-off abstract and power
  netlist").

Placement
---------

The pins are on fixed edges and the stream runs from west to east, so each
instance is oriented with the demosaic stage on its west side.

=========  =======  ===================================================  ======
edge       layer    pins                                                 count
=========  =======  ===================================================  ======
west       M4       ``s_axis_*``, y from 0.73 to 121.60 um               69
east       M4       ``m_axis_*``, y from 8.80 to 115.26 um               69
north      M5       ``cfg_clk``, ``cfg_rst_n``, ``cfg_sdi``,             5
                    ``cfg_load``, ``cfg_sdo``
south      M5       ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``,   19
                    ``scan_out[7:0]``
top        M9       ``VDD`` and ``VSS``, 12 vertical straps each,        2
                    1.6 um wide, over the full height
=========  =======  ===================================================  ======

- The demosaic stage abuts the west edge, with only a strip for the buffers
  at the pins between, and the stream budgets below assume that. On the east
  side the ring corridor lies between the block and the output consumer,
  and the top's wire and buffers there count against the east ports'
  budgets (see "Three instances").
- The block draws on every layer from M1 to M9. The abstract blocks M1 to M9
  over the whole die but for one routing pitch around each pin, so the chip
  routes nothing across the block and its router reaches each M4 or M5 pin
  on the pin's layer from outside the edge.
- The supply straps end 2.15 um inside the north and south edges. The chip
  joins VDD and VSS from above the M9 straps, on the Pad layer through V9.
  In the trial top, 4 um Pad straps at a 16 um pitch east to west took 7 or
  8 V9 arrays on every strap of each instance, and the router's power-grid
  check passed (run record "Trial top").
- The core lies 2.16 um inside the die on every side, and the block's rows
  end there, so the chip's cells may abut the die edge.
- The three instances need channels between them and a corridor on the
  east side of the stack, because the settings ring and its fan-out run
  from one instance's north edge to the next one's around the instance
  between them. See "Three instances" below.

Three instances
---------------

The chip places three instances, one per pipe, stacked north to south in
R0. That stack was built as a trial top from the views alone (``make
trial``, run record "Trial top"), and these are its figures. The chip's own floorplan
may differ, but not below these sizes.

======================  =======  ================================================
space                   um       holds
======================  =======  ================================================
channel between two     2.70     one row of the top's cells for the buffers of the
instances                        upper instance's 19 south pins and the lower
                                 one's 5 north pins
ring corridor, east     1.89     the ring links, the ring's fan-out and an M5
                                 supply pair 1.1 um clear of the blocks
west strip              0.864    one row of input buffers beside the west pins
======================  =======  ================================================

- ``cfg_sdi`` and ``cfg_sdo`` are both on the north edge, so a ring link
  from one instance to the next runs around the instance between them, about
  300 um through the corridor. ``cfg_clk``, ``cfg_rst_n`` and ``cfg_load``
  reach the lower instances the same way. The trial chains the ring from
  the top's ``cfg_sdi`` through ``p0``, ``p1`` and ``p2`` to the top's
  ``cfg_sdo``.
- The top drives every input of an instance from a ``BUFx2_ASAP7_75t_L``
  beside the pin and loads every output with a buffer beside the pin (the
  trial used ``BUFx4_ASAP7_75t_L``, whose input loads the pin as a BUFx2
  does). These are the conditions under which the timing models were
  checked. An unbuffered pin with a long wire on it is outside them.
- The top's ``cfg_clk`` tree in the trial delivered the three pins within
  17.9 ps late at SS and 9.0 ps early at FF, ``p2`` latest, so the link
  from ``p1`` to ``p2`` captures later than it launches. The links hold at
  FF by +246.7 ps or more (1.06 GHz) and +276.1 ps (1.15 GHz), with each
  link through a ``BUFx4``, repeaters and the ``BUFx2`` beside the next
  pin. A tree with more skew must keep it well inside that.

A stream input's 424 ps budget counts at the block's pin, driven by a BUFx2.
A top that puts its own buffer beside the pin spends part of it: in the
trial the buffer, its wire, the slower edge at the pin and the trial's way
of counting the budget from its own clock buffer's late arrival took about
34 ps of ``m_axis_tready``'s slack (run record "Trial top"), and a top port
budgeted with the unchanged 424 ps read -0.1 ps at 943 ps and +4.5 ps at
870 ps (``p0``, the worst), against +34.1 ps and +36.7 ps at the block's
pin (run record "Layout of release 1.7"). The
chip must deliver ``m_axis_tready`` to the input of its buffer early by
the buffer's delay, or give the block's pin the full budget.

Clocks
------

=============  ========  ========  ==========================  ===========================
clock          grade     period    insertion delay, SS         insertion delay, FF
=============  ========  ========  ==========================  ===========================
``clk``        1.06 GHz  943 ps    242.4 ps, skew 20.2 ps      156.5 ps, skew 16.2 ps
``cfg_clk``    1.06 GHz  10 ns     164.7 ps, skew 8.9 ps       109.3 ps, skew 8.4 ps
``clk``        1.15 GHz  870 ps    245.3 ps, skew 17.2 ps      161.0 ps, skew 17.9 ps
``cfg_clk``    1.15 GHz  10 ns     148.9 ps, skew 5.9 ps       98.6 ps, skew 5.5 ps
=============  ========  ========  ==========================  ===========================

The insertion delay is the mean arrival at the block's registers from the
clock pin, with the block's own tree, measured by ``make clock-report``.
Every port register lies within 30 ps of that mean.

- The chip's tree must deliver ``clk`` to the pin early by the insertion
  delay against the registers that talk to the block's stream ports, so that
  both ends see the same edge within the chip's skew budget. The timing
  models carry the insertion delay as the clock pin's latency.
- ``cfg_clk`` is asynchronous to ``clk`` and needs no relation to it. Inside
  the block every crossing is synchronized.
- Both clocks are meant to run through blanking. Idle power comes from the
  block's own clock gates (3.6% of full load), so gating ``clk`` outside the
  block saves little. ``clk`` must run for eight cycles after each load edge,
  and from the fall of ``cfg_rst_n`` until three ``cfg_clk`` cycles after its
  rise (Lionfish-CAC interface, section Settings ring). Where the instances
  share the ring's load strobe, a load for one pipe is a load for every pipe,
  so every pipe's ``clk`` must run then.
- In scan shift both clocks run at 10 ns, and ``scan_en`` is held high.

Resets
------

Both resets are active low, asynchronous at the pin and synchronized inside,
each at least four cycles of its own clock.

- ``rst_n`` alone resets the core: the pipeline, the output FIFO, the
  sequencer, the status fields and the pending and active settings. The
  stream ports close one cycle before the first reset edge and open one
  cycle after the last. The ring keeps its contents.
- ``cfg_rst_n`` alone resets the ring: shift register, holding register,
  load toggle and status synchronizers. ``cfg_sdo`` is low. The core's
  settings do not change and no load is taken from the reset.
- At power-up both resets are asserted together, and ``rst_n`` must be
  released only after ``cfg_rst_n`` has been low for at least four
  ``cfg_clk`` cycles. The ring holds arbitrary values until its reset has
  acted, and a core released earlier can take them for a load. The block
  does not enforce this order: the chip's reset controller must. After that
  the release order is free.

Port budgets
------------

The stream ports' budgets are the specification's, taken from the mean
clock arrival at the block's registers; the stand-alone constraints give them
as numbers against the clock pin. The mean is taken over every register of
the clock in both modes (7,040 on ``clk``, 1,804 on ``cfg_clk``), in OpenSTA
with one corner and one mode a session. With the kit's clock gate views,
OpenSTA passes no rising edge through a gate that ``scan_en`` holds open, so
the hand-off's OpenSTA sessions read copies of those views without the
condition on the gates' fall arc, as sign-off's timer does (run record
"Hand-off clock arrivals in shift mode"). The slack is the worst of each
group in flat timing of the final layout with the hand-off parasitics, setup
at SS and hold at FF (``make handoff``, run record "Hand-off views of the
block").

=================================  ===========  ===============  ===============
ports                              budget       1.06 GHz         1.15 GHz
                                                setup, hold      setup, hold
=================================  ===========  ===============  ===============
``s_axis_tdata``, ``tuser``,       in 424 ps    +115.7, +17.4    +67.5, +15.0
``tlast``, ``tvalid``
``m_axis_tready``                  in 424 ps    +34.1, +20.9     +36.7, +21.7
``m_axis_tdata``, ``tuser``,       out 377 ps   +327.9, +56.3    +189.9, +54.8
``tlast``, ``tvalid``,
``s_axis_tready``
``cfg_sdi``, ``cfg_load``          in 5 ns      +3,722, +37.9    +4,019, +51.9
``cfg_sdo``                        out 5 ns     +4,676, +113.3   +4,629, +128.7
=================================  ===========  ===============  ===============

Slacks are in ps, setup at SS and hold at FF. The budgets are the same in
both grades, so at 870 ps each input has 446 ps and each output 493 ps
inside the block.
The budgets hold with a ``BUFx2_ASAP7_75t_L`` driving each input and 4 fF on
each output. ``m_axis_tready`` is the tightest port in both grades, because
it decides
the output FIFO's push and pop within the cycle, and so reaches the FIFO
count, the credit to the sequencer and the entries' clock-gate enables. The
scan ports are timed in shift mode with 5 ns budgets and met with more than
4 ns to spare.

Latency
-------

With the source streaming without gaps and the sink ready, output pair
``q`` of row ``y`` leaves ``(R + 1) * 128 + 12`` cycles after the same pair
entered, where R is the programmed vertical reach. The latency is fixed for
each frame and grows only by stalled cycles.

=====  =================  ==========================  ======================
R      latency, cycles    specification's limit       measured by the bench
=====  =================  ==========================  ======================
1      268                270                         268
2      396                398                         396
3      524                526                         524
4      652                654                         652
=====  =================  ==========================  ======================

The statistics block must align its metadata to this figure for the R that
the frame was programmed with. R takes effect at the frame start after a
load.

Power
-----

=====================================  ========  ========  ===============================
figure                                 1.06 GHz  1.15 GHz  source
=====================================  ========  ========  ===============================
full load, standard cells              13.3 mW   14.4 mW   sign-off power, TT
full load, register files (estimate)   53.6 mW   58.1 mW   sign-off power, TT
full load, total (estimate)            66.9 mW   72.5 mW   sign-off power, TT
full load, standard cells              13.0 mW   14.0 mW   idle-ratio check, TT
idle, standard cells                   0.46 mW   0.49 mW   idle-ratio check, TT (3.6%, 3.5%)
=====================================  ========  ========  ===============================

Full load is the sustained stretch of the workload run, two frames at two
pixels per clock. Idle is the stream stalled with ``cfg_clk`` running.
The register files' figure is the macro's Liberty power, about 6 mW each at
1.06 GHz and 6.5 mW at 1.15 GHz, and an estimate, since the macro has a
typical view only. The
specification asks the analysis to hold at least 3 mW for each.

IR drop
-------

The specification's 2% is this block's own limit: the static drop from its
M9 supply pins to the cells at full load, with ideal supplies at the pins,
as sign-off measures it. The chip's grid, bumps and package above the pins
are not part of it and need a budget of their own, which the chip team sets.

=====  ========  ===============  ==================================================
rail   grade     worst drop       where
=====  ========  ===============  ==================================================
VDD    1.06 GHz  7.0 mV (1.00%)   (11.93, 65.07) um, repair buffers in the input
                                  strip, 6.1 um from a VDD stack
VSS    1.06 GHz  6.5 mV (0.93%)   (149.36, 88.56) um, a clock leaf buffer between
                                  the pairs at 139.98 and 159.72 um, 8.1 um from a
                                  VSS stack
VDD    1.15 GHz  7.2 mV (1.04%)   (69.44, 21.87) um, a clock leaf buffer between
                                  the pairs at 61.05 and 80.78 um, 9.7 um from a
                                  VDD stack
VSS    1.15 GHz  6.4 mV (0.91%)   (111.73, 111.78) um, a clock leaf buffer between
                                  the pairs at 100.52 and 120.25 um, 9.8 um from a
                                  VSS stack
=====  ========  ===============  ==================================================

Both grades leave the chip the rest of the 2% (1.00% or more on each rail
at 1.06 GHz, 0.96% or more at 1.15 GHz).
The register files' clock cells stand under M9 pairs: the nine buffers
that drive their clock pins within 2.4 um of a stack of each net, and the
register files' clock gate and the root gate within 2.4 um. They drop
4.4 mV at most at 1.06 GHz and 4.8 mV at 1.15 GHz (``make ir-cells``).
Each buffer drives the 50 fF of its register file's two clock pins and
draws about 53 uA (58 uA at 1.15 GHz), and its drop follows that load. Sign-off's
ir was run on the 1.2 layout, whose clock cells stand in the same places,
with the register files' clock pins made heavier
in a copy of their view (``make ir-load``): the block stays within 2% with
up to about 4 times that load (1.97% at 200 fF for each register file;
2.17% and a failed ir at 225 fF), and within 1.8% with up to about 3.6
times (180 fF), the worst drop then on the VSS rail of the buffers of the
array's east column (run record "IR drop against the register files' clock
load"). A register file view with larger clock pins, or an ECO that adds
load to those nets, must stay inside that. The register files' own current
flows through the pairs over the array columns and does not raise these
drops.

The block draws 95.63 mA from each rail at full load (estimate) at
1.06 GHz and 103.58 mA at 1.15 GHz, 8.3% more. The chip must deliver the
current of the grade that it places to the twelve M9 pins of each rail of
every instance, as below (mA for each rail and grade), with its own drop on
top of the block's.

==============  =========  =========  =========  =========  ==============================
M9 pair, x um   VDD 1.06   VSS 1.06   VDD 1.15   VSS 1.15   feeds
==============  =========  =========  =========  =========  ==============================
7.18            1.34       1.35       1.21       1.21       input strip
18.44           25.66      25.70      27.76      27.76      register file column 1 and its
                                                            rows
26.87           0.68       0.70       0.52       0.53       column channel
35.34           25.68      25.69      27.72      27.77      register file column 2 and its
                                                            rows
43.77           0.47       0.48       0.62       0.67       column channel
52.24           25.73      25.72      27.84      27.80      register file column 3 and its
                                                            rows
61.05           1.80       2.03       2.02       2.25       register files' clock buffers,
                                                            window, west
80.78           2.13       2.12       2.25       2.32       clock root, window
100.52          2.27       2.34       2.65       2.64       window
120.25          2.28       2.20       2.55       2.54       window, east
139.98          3.00       3.29       3.37       3.66       interpolators
159.72          4.57       4.02       5.06       4.45       fringe stage, output FIFO
total           95.62      95.63      103.58     103.58
==============  =========  =========  =========  =========  ==============================

Each pair is a VDD strap to the west and a VSS strap to the east, 1.6 um
wide and 1.04 um apart, over the full height of the block, and the table
gives the x of its centre. ``make check-handoff-lef`` holds the abstract's
M9 pins to this table within 0.01 um, so a grid that moves a pair must
change the table too. The three pairs over the register file columns carry
the register files' current, about four fifths of the total. Release 1.2
moved the six eastern pairs: the first now stands at the start of the rows
beside the array, and the others follow at 19.73 um (1.1: 67.15 to 160.73
um at 18.72 um), and later releases keep them. The figures are from the
whole sign-off runs of 1.7 (``make ir-pairs`` and ``make ir-cells``, with
``GRADE=g1150`` for the grade).

Spare cells
-----------

The block holds 58 clusters of spare cells for metal-only changes after
release, 928 cells or 1.87% of its 49,718 placed cells (1.15 GHz: 59
clusters, 944 cells, 1.88% of 50,205). Each cluster holds
16 LVT cells in two rows:

=====================  =======  ===========================================
cell                   count    use
=====================  =======  ===========================================
``INVx2``              2        inversion, a small delay
``BUFx2``, ``BUFx4``   1 each   hold and slew repair, a new branch
``NAND2x1``            2        logic
``NOR2x1``             2        logic
``AOI22x1``            1        logic, or a 2:1 select with an inverter
``OAI22x1``            1        logic
``XOR2x1``             1        compare, parity
``AO22x1``             1        2:1 select
``SDFHx1``             2        scan flop without reset, output QN only
``TIEHIx1``            1        ties of the cluster
``TIELOx1``            1        ties of the cluster
=====================  =======  ===========================================

The inputs of the NAND, AOI and OAI gates are tied to the cluster's
tie-high cell and all other inputs to its tie-low cell, so every spare
output rests at a known level and drives nothing. A flop's clock, scan
enable, data and scan input are tied low. The cells are fixed, have the
prefix ``spare_`` and are not on any scan chain. Our checks tell a spare
from a working cell by its connections, so a spare put to use is held to
every rule of a working cell.

Each floorplan region gets clusters in proportion to its cells, on a grid
over the region kept 4 um clear of the pin shapes, so they are closest
where the logic is densest. None lies in the register files' halo. The
cells below are those of the 1.06 GHz placement (``make check-floorplan``);
3,497 more stand outside the regions.

=================  ========  =========  ====================
region             clusters  cells      cells per cluster
=================  ========  =========  ====================
window, R half     10        8,129      813
window, B half     11        8,073      734
north band         16        12,567     785
ring               8         6,364      796
R interpolators    3         2,278      759
B interpolators    3         2,280      760
east column        6         4,240      707
input strip        1         531        531
=================  ========  =========  ====================

A change after release is made on the released final database and never by
a new placement. It comes as patches to copies of the RTL and the testbench,
and a script that takes the nearest free spares, frees their inputs from the
ties and wires them on metal and vias only. A spare flop put to use gets the
clock of its new neighbours, ``scan_en`` on its scan enable and a place in a
scan chain of that clock. Hold and slew misses after the change are mended
with spare buffers only. The change is signed off by its own configuration,
which keeps the released base layers, pins and outline frozen.

Portrait derivative
-------------------

The portrait derivative (``lionfish_cac-portrait``) is the same block at
1.06 GHz for a slot whose stages are stacked north to south. Its netlist is
the default grade's, and its clocks, modes, budgets, latency, scan chains
and spare-cell plan are the same, so everything above holds for it but the
outline, the pins, the grid and the figures below. A chip carries one
outline or the other; both hand-off cells are named ``lionfish_cac``.
``make handoff OUTLINE=portrait`` builds its views into
``build/portrait/handoff``.

The die is 122.580 x 171.450 um (W:H 1:1.399, 21,016 um2). The stream
enters on the north edge and leaves on the south edge:

=============================================================  ======  ======
pins                                                           edge    layer
=============================================================  ======  ======
``s_axis_*`` (68 in, ``s_axis_tready`` out)                    north   M5
``m_axis_*`` (68 out, ``m_axis_tready`` in)                    south   M5
``cfg_*``                                                      west    M4
``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``     east    M4
=============================================================  ======  ======

The west and east pins lie below the SRAM array, under y = 121.65 um. The
nine register files stand in one row across the top of the core under the
input strip (run record "Portrait floorplan").

Portrait IR drop
~~~~~~~~~~~~~~~~

The grid has the default's structure, with a pair over each register file
and each pin channel of the row. The block draws 94.96 mA from each rail
at full load (estimate), delivered by fourteen M9 pairs (mA for each rail):

==============  =========  =========  ==================================
M9 pair, x um   VDD        VSS        feeds
==============  =========  =========  ==================================
5.32            2.00       2.60       west pin channel, west band
14.71           10.31      10.01      register file 0
23.18           9.50       9.54       register file 1
31.54           1.27       1.32       pin channel of 1 and 2
39.93           9.79       9.81       register file 2
48.41           9.76       9.79       register file 3
56.75           1.97       2.12       pin channel of 3 and 4
65.14           10.33      10.26      register file 4
73.62           9.95       9.81       register file 5
81.98           1.41       1.42       pin channel of 5 and 6
90.37           9.55       9.42       register file 6
98.84           9.40       9.39       register file 7
107.19          0.79       0.65       pin channel of 7 and 8
115.58          8.93       8.81       register file 8
total           94.96      94.96
==============  =========  =========  ==================================

Each pair runs over the full height, and the pairs over the register files
also feed the logic under them. The worst drop is 5.25 mV (0.75%) on VDD
and 6.85 mV (0.98%) on VSS.

Portrait clocks and ports
~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` enters on the east edge and the root gate stands near the middle of
the core; ``cfg_clk`` enters on the west edge.

=============  ========  ==========================  ===========================
clock          period    insertion delay, SS         insertion delay, FF
=============  ========  ==========================  ===========================
``clk``        943 ps    247.9 ps, skew 24.2 ps      161.6 ps, skew 22.2 ps
``cfg_clk``    10 ns     164.6 ps, skew 5.9 ps       110.5 ps, skew 6.2 ps
=============  ========  ==========================  ===========================

Every port register lies within 30 ps of the mean at SS and FF. The port
slacks in flat timing of the final layout with the hand-off parasitics
(``make handoff OUTLINE=portrait``; ps, setup at SS and hold at FF):

=================================  ===========  ===============
ports                              budget       setup, hold
=================================  ===========  ===============
``s_axis_tdata``, ``tuser``,       in 424 ps    +140.8, +14.0
``tlast``, ``tvalid``
``m_axis_tready``                  in 424 ps    +50.8, +29.9
``m_axis_*`` outputs,              out 377 ps   +296.2, +48.1
``s_axis_tready``
``cfg_sdi``, ``cfg_load``          in 5 ns      +4,145, +35.6
``cfg_sdo``                        out 5 ns     +4,642, +127.8
=================================  ===========  ===============

The functional models agree with flat timing within 0.38 ps and the shift
models within 0.47 ps, and the stand-alone constraints with sign-off's
within 1.35 ps. The IR margin above is 1.02% on VSS and 1.25% on VDD of
the 2%, left to the chip.

Portrait trial top
~~~~~~~~~~~~~~~~~~

Three instances side by side, west to east in R0, routed with no violation
from these views (run record "Trial top", section Portrait derivative).
Every ring pin is on the west edge, and the north edges abut the upstream
block, so the ring and the fan-out of ``cfg_clk``, ``cfg_rst_n`` and
``cfg_load`` run in a corridor along the instances' south edges, between
them and the chip's ``m_axis`` side, fed from the corridor's west end. The
trial needed a 2.16 um corridor, 1.404 um between instances (the blocks'
M8 obstructions need 1.0 um of spacing), a 0.864 um west strip, a 1.62 um
north strip for the input buffers and a 1.89 um east strip for the supply
stack to Pad. The ring links held hold at FF by +268.2 ps with a buffer
beside every pin and repeaters on the corridor. ``m_axis_tready`` read
+17.6 ps at the trial's south ports against +50.8 ps at the block's pin,
and the chip's remedy is the default outline's: deliver it to the input
of its buffer early by the buffer's delay, or give the block's pin the
full budget.

Not in the block, and not checked
---------------------------------

- No register file layout: the GDS has empty cells, and every figure that
  involves the register files rests on their abstract and typical-only
  timing view.
- No metal fill beyond the layout's own fill cells, and no density check.
- DRC ran on sampled windows of the die (run record "DRC over the die").
- With the kit's clock gate views, plain OpenSTA disables the gates'
  unconditioned clock arc when ``scan_en`` is 1, and leaves every register
  behind a gate unclocked in shift mode (all but 13 of the 7,040 ``clk``
  registers and 872 of the 1,804 ``cfg_clk`` registers). Chip timing of
  shift mode in OpenSTA, flat or through the shift models, must read the
  views without the condition on the gates' fall arc, as the block's
  hand-off check, the trial top and sign-off do. ``make handoff`` writes
  such copies of the six SEQ libraries into ``build/handoff/liberty``
  (``flow/handoff_liberty.py``).
- A top that times the resets and scan ports through the models must time
  them against their clocks with the clock latency counted (input and
  output delays), not with ``set_max_delay -ignore_clock_latency``, which
  reads about one insertion delay apart between a model and flat timing.
  The models have no hold arcs on ``rst_n`` and ``cfg_rst_n``, nor on
  ``scan_in`` in functional mode, so those holds stay false paths.
- LVS traced the GDS's metal and vias to every pin. No device was
  extracted, because ASAP7 has no LVS deck.
- Crosstalk and signal integrity were not analysed. Electromigration was
  not judged, because the kit gives no current limits.
- No minimum-RC extraction: hold at FF used the one RC model.
