Layout of release 1.1
=====================

Runs: ``make final`` on ``b8b233b`` from the frozen RTL (8 threads), then
``signoff run signoff/lionfish_cac.toml --record`` on its final layout
(``build/signoff/full``), then the own checks on the same netlist with the
parasitics that sign-off extracted (``make checks reset-x-final
clock-report`` with ``CHECK_SPEF_SS`` and ``CHECK_SPEF_TT``). The 1.0 column
is the release build of ``c6735b5``.

Release 1.1 keeps the RTL, pins, outline, regions, clocks and constraints of
1.0 and adds 58 clusters of spare cells, placed and fixed before global
placement. Every stage from global placement on ran again, so no cell of 1.0
keeps its place.

::

    SIGNOFF PASS lionfish_cac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  goals        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    scan flush: 8843 scan flops, 116 unused spare flops left out
    scan flush: PASS 8 chains, 8843 flops, lengths 1005 1006 1005 1006 1005 1006 1006 1804
    spares: 58 clusters, 928 spare cells, 1.77% of 52417 placed standard cells (planned 1.5% to 2.0%)

Before and after
----------------

==============================  ===================  ===================
figure                          1.0 (``c6735b5``)    1.1 (``b8b233b``)
==============================  ===================  ===================
placed cells                    53,222               52,417
spare cells                     none                 928 in 58 clusters
cell area, um2                  7,086.9              7,325.7
utilization                     49.2%                50.4%
setup, func, SS                 +26.7 ps             +33.0 ps
hold, func, FF                  +12.05 ps            +12.09 ps
hold buffers                    1,603                1,048
wire length, um                 466,414              477,279
vias                            555,624              552,368
router violations               0                    0
power, total (estimate)         94.4 mW              67.7 mW
power, standard cells           13.8 mW              14.1 mW
register files in the analysis  80.6 mW              53.6 mW
IR drop, VSS                    1.97% (13.82 mV)     1.99% (13.92 mV)
IR drop, VDD                    1.70% (11.9 mV)      1.55% (10.8 mV)
SLVT share                      10.0%                9.3%
idle ratio                      3.8%                 3.5%
register file read slack        +136.1 ps            +121.3 ps
clk insertion, SS mean          233.8 ps             239.7 ps
==============================  ===================  ===================

The power of 1.0 was taken with the old limits, which added 3 mW to each
register file on top of its Liberty power. Under the new limits the same
layout gives 67.4 mW (run record "Register file power in the IR check").

Setup and hold both keep the margins of 1.0. The worst setup path runs in
the fringe stage, from ``s7_gy`` to ``s8_fire`` (+33.0 ps), and the next
are adder cones of the R interpolator (+36.1 ps), as in 1.0. Hold is held by
links between entries of the output FIFO at +12.1 ps. A first layout with
the clusters, before the keep-out was measured from the pin shapes, gave
+19.2 ps, on a path from ``m_axis_tready`` through a hold buffer into the
FIFO's free count. The layout released is the second. The cell count fell because the hold stage needed 555 fewer
buffers on this placement. The spares and the larger sizing of placement
took the area up by 239 um2.

Spares
------

The first placement tried put one cluster into the input region, which lies
in the pin keep-out of the ``s_axis`` pins, and repair then buffered every
spare tie net (1,682 more tie buffers). The stage now sets the spare gates
and their tie nets to dont_touch, leaves the flops free for the tree
builder, and keeps every cluster 4 um clear of the pin shapes. With an
8 um keep-out the east column, where the output FIFO sits, had no room at
all, so the keep-out is 4 um.

=================  ========  =========
region             clusters  cells
=================  ========  =========
window, R half     10        8,584
window, B half     11        8,954
north band         16        12,869
ring               8         7,233
R interpolators    3         2,328
B interpolators    3         2,373
east column        6         4,800
input strip        1         908
=================  ========  =========

IR drop
-------

The worst VSS drop (13.92 mV, 1.99% of 0.7 V) lies at (58.91, 75.60) um on
``sram_clock_712156``, a buffer of the register files' clock at the west end
of a row just east of the array, and the worst VDD drop (10.8 mV) on another
of them, ``sram_clock_612155``. These cells draw the current of the
register files' clock pins through the M1 and M2 rails from the nearest M9
pair, 6 to 10 um east of the row's end. The drop passes the specification's
2%, with 0.08 mV to spare.

We tried one change of the grid in a separate build: the first M9 pair of
each long stretch of rows that starts beside a macro was put 1 um in from
the stretch's start (61.55 um, where it had been at 67.15 um). Placement
came out differently, and its sign-off partial run (power, ir, slack and
routing) gave:

===================  ===============  ===============
figure               as released      grid tried
===================  ===============  ===============
IR drop, worst       1.99% (VSS)      1.69% (VDD)
setup, func, SS      +33.0 ps         +22.7 ps
hold, func, FF       +12.09 ps        +11.97 ps
===================  ===============  ===============

The worst drops then moved to the register files' clock gate and to a buffer
in a column channel, each again about 9 um from a strap. Setup fell below
the margin of 1.0, so 1.1 keeps the released grid. A grid that feeds the
register files' clock cells directly is left for the next base-layer
release.

Hand-off
--------

``make -k handoff test-handoff`` on this layout: the LEF check and the
timing model check pass (every port within 0.37 ps of flat timing), and the
stand-alone constraints match sign-off's in functional mode within 0.43 ps.
In shift mode they do not::

    handoff constraints shift: FAIL 2 differences beyond 2 ps or missing
      s_axis_tvalid setup slack 4758.55 ps stand-alone, 4760.83 ps sign-off
      s_axis_tvalid hold slack 31.48 ps stand-alone, 33.74 ps sign-off

The stand-alone constraints are 2.3 ps more pessimistic than sign-off's on
this one port in shift mode, against a tolerance of 2 ps, and matched within
0.46 ps on 1.0. The worst hold path of ``s_axis_tvalid`` in shift mode ends
on the wake flop. Sign-off's constraints take the budget from one register
near the mean clock arrival (at FF ``u_window_rf.g_slot[4].word_r[162]``,
146.56 ps), and the stand-alone constraints from the mean of all registers
(144.30 ps), which a chip's constraints can name without an internal pin.
The 2.26 ps between the two is the whole difference on that path. The check
stays as it is and the miss is listed. Each check refused its wrong view in
``make test-handoff``.

What was not run
----------------

- DRC was drawn on sampled windows; the draws on this GDS are in the run
  record "DRC over the die".
- The grid that was tried was not taken through the whole sign-off.
