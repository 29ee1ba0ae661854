Layout of release 1.2
=====================

Runs: ``make final`` on ``e0e9211`` from the frozen RTL (8 threads), then
``signoff run signoff/lionfish_cac.toml --record`` on its final layout
(``build/signoff/full``), then the own checks on the same netlist with the
parasitics that sign-off extracted (``make checks reset-x-final
clock-report`` with ``CHECK_SPEF_SS`` and ``CHECK_SPEF_TT``), and ``make
ir-cells ir-pairs ir-map`` on the sign-off run's ``ir`` folder. The final
DEF (``e9258fb8``) is identical to that of the trial build that judged the
grid. The 1.1 column is the release build of ``e4cacd4``.

Release 1.2 keeps the RTL, pins, outline, regions, clocks, constraints and
spare cells of 1.1. It redraws the M9 pairs east of the array and places the
register files' clock cells under them, so every stage from the grid on ran
again.

::

    SIGNOFF PASS lionfish_cac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  ir           2 of 2 items passed
            pass drop/VDD: 1.0029 % (at most 2), 7.02 mV at rebuffer511 (11.907, 62.91)
            pass drop/VSS: 0.93386 % (at most 2), 6.54 mV at clkbuf_0__09442_ (154.656, 40.5)
    scan flush: PASS 8 chains, 8843 flops, lengths 1005 1006 1005 1006 1005 1006 1006 1804
    idle ratio: PASS 3.7% (idle 0.5030 mW over workload 13.6882 mW, limit 15%, parasitics extracted, period 0.943 ns, 901 s)
    rf_read slack: PASS 117.9 ps at SS, period 943.0 ps, uncertainty 28.0 ps, 5% OCV, parasitics extracted, propagated clock
    SLVT share: PASS 10.2% (5586 of 54989 standard cells, limit 25%)
    clock clk      ss:  7039 registers, insertion min  223.9 mean  237.0 max  248.3 ps, skew  24.5 ps

Grid and clock cells
--------------------

The worst drops of 1.1 were the three buffers that drive the register
files of the array's east column, at the west end of the rows beside the
array, 9.4 um from a VSS stack with no stack behind them (run record "IR
drop on the register files' clock cells of 1.1"). In 1.2 a stretch of rows
that starts beside a macro gets a pair at its start, 0.5 um clear of the
macro's halo, and the pitch east of it is counted from there: six pairs at
61.05 to 159.72 um, 19.73 um apart, with 9.7 um from the last pair to the
east edge (1.1: 67.15 to 160.73 um, 18.72 um apart, 8.7 um to the edge). The
other six pairs keep their places. Each rail still has twelve pairs.

The buffers that drive the register files now stand under the first pair
east of their macro's pins, and after the tree is built the root gate, the
buffer that feeds it and the first buffer of the gated trunk move together
under the nearest pair (1.8 um here). The register files' clock gate stands
beside the root gate, as before, and the tap search adds 2 ps of cost for
each micron beyond 3 um between the gate and the stacks. It chose the root
gate's own output, 0.75 um from a VDD stack and 1.9 um from a VSS one.

===================================  =======  ======  =========  ======  =========  ================
cell                                 load fF  VDD mV  to VDD um  VSS mV  to VSS um  1.1 VDD / VSS mV
===================================  =======  ======  =========  ======  =========  ================
``sram_clock_0`` to ``_2``           50.5     3.21    1.29       3.59    1.35       2.13 / 6.08
``sram_clock_3`` to ``_5``           50.5     3.28    1.35       3.41    1.29       2.13 / 6.07
``sram_clock_6``                     50.5     2.02    0.32       5.12    2.32       10.83 / 13.33
``sram_clock_7``                     50.6     2.02    0.32       4.47    2.32       10.43 / 13.92
``sram_clock_8``                     50.6     2.05    0.32       4.37    2.32       10.40 / 13.20
``u_line_buffer.u_sram_gate.u_icg``  42.4     2.28    0.75       2.49    1.89       4.42 / 7.03
``u_root_gate.u_icg``                7.3      2.79    0.75       3.48    1.89       7.16 / 5.49
===================================  =======  ======  =========  ======  =========  ================

The worst cell on each rail is now an ordinary cell between pairs: a repair
buffer in the input strip, 6.0 um from a VDD stack (7.02 mV, 1.00%), and a
trunk buffer of the clock tree between the two eastern pairs, 6.4 um from a
VSS stack (6.54 mV, 0.93%). Both are under the design aim of 1.8%
(12.6 mV). The register files' clock cells drop 5.1 mV at most, against
13.9 mV in 1.1. The picture ``doc/images/ir_map_east.png`` (``make ir-map``)
shows both rails over the array's east edge.

Two trials came first, each judged with sign-off's ``ir`` and ``slack`` on
a partial run of its own:

- The first put the pair right at the end of the halo. ``pdngen`` could not
  draw its 160 VDD stacks, the rails beside the array lost their VDD feed
  and the drop was 31.8 mV (4.55%). The grid stage now stops when a stack of
  the core grid fails, which ``make test-pdn-stacks`` shows on that grid.
- The same trial moved the root gate under a pair before the tree was
  built. The tree builder then kept it at the array's north-west corner,
  where the placer had left it, built a trunk of 10 to 13 levels and ended
  at 255.2 ps of insertion, over the 250 ps budget, with hold at +6.0 ps.
  Run on the same placement, the 1.1 script let the builder move the root
  gate to the middle of its registers (244.5 to 264.1 ps in the builder's
  estimate, as 1.1). Root gates placed at 60.6, 70.5, 80.4 and 100.2 um
  before the tree all gave 262 to 289 ps. So the cluster is now moved after
  the tree is built.

Before and after
----------------

==============================  ===================  ===================
figure                          1.1 (``e4cacd4``)    1.2 (``e0e9211``)
==============================  ===================  ===================
placed cells                    52,417               54,989
spare cells                     928 (1.77%)          928 (1.69%)
cell area, um2                  7,325.7              7,251.5
utilization                     50.4%                50.1%
setup, func, SS                 +33.0 ps             +27.7 ps
hold, func, FF                  +12.09 ps            +10.73 ps
hold buffers, tree stage        264                  1,833
hold buffers, hold stage        1,048                1,440
wire length, um                 477,279              473,570
vias                            552,368              563,692
router violations               0                    0
power, total (estimate)         67.7 mW              67.7 mW
power, register files           53.6 mW              53.6 mW
IR drop, VDD                    1.55% (10.8 mV)      1.00% (7.02 mV)
IR drop, VSS                    1.99% (13.92 mV)     0.93% (6.54 mV)
worst register-file clock cell  13.92 mV, 9.4 um     5.12 mV, 2.3 um
SLVT share                      9.3%                 10.2%
idle ratio                      3.5%                 3.7%
register file read slack        +121.3 ps            +117.9 ps
clk insertion, SS mean          239.7 ps             237.0 ps
clk skew, SS                    20.4 ps              24.5 ps
register files' clock lead      37.0 ps              16.6 ps
==============================  ===================  ===================

Setup keeps release 1.0's +26.7 ps by 1.0 ps. The worst paths run in the
coordinate generator, from ``st5_scale`` to ``st6_ddy`` of lane 1
(+27.7 ps), and in the R interpolator (+27.8 ps). The ``m_axis_tready``
cone keeps +41.1 ps: the worst path through the port, timed in OpenSTA with
sign-off's SS parasitics and the functional constraints, ends at
``u_axis_out.free_count[4]``. Hold is held at +10.7 ps by links between
entries of the output FIFO, as in 1.1, just above the hold stage's +10 ps
target.

The tree builder put the root gate at 82.5 um this time (1.1: 70.2 um), so
the register files' clock gate beside it is further from the array, and the
register files' clock leads the registers by 16.6 ps, not the 40 ps aimed
at (1.1: 37.0 ps). Hold into the register files then took 1,833 hold cells
at the tree stage (1.1: 264), which is most of the 2,572 cells over 1.1,
and the register file read paths gain less (+117.9 ps, 1.1: +121.3 ps). The placed cells stay near the
specification's 50,000 and the area fell.

DRC
---

``signoff run signoff/lionfish_cac.toml --only drc --seed N -j 2``, each with
its own ``--out``, for N = 1 to 8, and the default draw of the whole run, all
on the 1.2 GDS (``e17860b2``) as the second clean build of the run record
"Release 1.2 runs" rebuilt it. Seeds 1 to 4 ran beside that build's
release run and took 44 to 45 minutes each; seeds 5 to 8 ran four at a
time alone and took 33 to 37. Every draw passed, with no marker of a rule
beyond a stock block's; seed 1, for example::

    PASS  drc          3 of 3 items passed, 2659 s
            note: the deck ran on 47 of the die's 234 windows; --seed draws others
            note: 25754 markers lie in 16 rules that stock blocks break too, and are not judged

The draws read these windows, counted with ``runs/drc_windows.py`` from the
cut GDS files that each run leaves:

==========  ================  ===============
draws       windows read      windows left
==========  ================  ===============
1 (seed 0)  47                187
2           80                154
3           106               128
4           124               110
5           140               94
6           155               79
7           161               73
8           167               67
9           174               60
==========  ================  ===============

After nine draws 174 of the 234 windows had been read at least once (1.1:
192 after 15 draws). Map of the die, north up, west left, ``#`` read and
``.`` not read::

    . . . # # # # # # # # # # # # # # #
    . . . . . . # # # # # # # # # # # #
    . # . . # . # # # # # # # # # # # #
    . # . . # # # # # . # # # # # # # #
    . . . . . # . # # # # # # # # # # .
    . # . . # . # # # # # # # # # # # #
    # # # # . # # # # # # # # . # # # #
    # . # . . # # # # # # # # # # # # #
    . # . # # . # # # # . # # # # # . #
    . . . . . . # # # # # # . # # # # #
    . # . . . . # . # # # # # # # # # #
    . . # . . . # # # # # # # # # # # #
    . # # . # . # # # # # # # # # # . #

The windows never drawn lie mostly over the register file array and the
input strip, where the draw's weight by wire count is lowest, as on 1.1
(run record "DRC over the die"): 51 of the 60 lie in the six west columns.
The six M9 pairs that moved stand in the seventh to the seventeenth columns
from the west (x 61 to 160 um), where 135 of the 143 windows were read.
