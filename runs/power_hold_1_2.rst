Power and hold cells of release 1.2
===================================

Runs: ``signoff run signoff/lionfish_cac.toml --only power --out
build/signoff/power_1_2`` on the 1.2 layout (final DEF ``e9258fb8``, netlist
``88d0d8e6``), then ``runs/power_split.py`` on its
``power/instances.tsv`` with the final netlist, and ``runs/hold_groups.py``
on the netlists that the 1.2 stages saved (``8_cts.v``, ``9_route.v``,
``10_eco.v``, ``final.v``). For 1.1 the same stages were rebuilt with
``make final`` from a clean checkout of ``e4cacd4``; its final DEF
(``181e7c82``) and netlist (``ba9ab469``) equal those of the 1.1 release.
These figures were taken before any layout of release 1.3 and are the basis
of its power and cell aims.

Every power figure of release 1.3 is sign-off's: TT, the workload run's
busy window (two frames at full rate), parasitics that sign-off extracted.

Power by group
--------------

The standard cells draw 14.09 mW of the block's 67.73 mW; the register
files' 53.64 mW comes from their Liberty model. ``power_split.py`` sorts
every instance of sign-off's table into one group and stops when the groups
do not add up to sign-off's standard-cell total (seen to fail on a copy of
the table with one row taken out). Combinational cells take the unit of the
nearest register that they feed.

==========================  ======  ========  =========  =======  ======  ======
group                       cells   internal  switching  leakage  total   share
==========================  ======  ========  =========  =======  ======  ======
clock tree buffers          406     0.928     1.467      0.016    2.411   17.1%
clock gates                 42      0.054     0.090      0.002    0.147   1.0%
registers, x1               8,545   4.598     0.965      0.025    5.589   39.7%
registers, x2 to x4         298     0.408     0.137      0.004    0.550   3.9%
hold cells                  4,306   0.137     0.154      0.000    0.291   2.1%
spare cells                 928     0.000     0.000      0.001    0.001   0.0%
combinational               40,464  1.553     3.501      0.049    5.102   36.2%
all standard cells          54,989  7.679     6.314      0.097    14.091  100%
==========================  ======  ========  =========  =======  ======  ======

Figures are in mW. The clock tree and gates together (2.558 mW) equal
sign-off's ``clock_power_mw``, and the registers equal its
``sequential_power_mw``. The clock tree buffers by size: BUFx6f 161 cells
(0.722 mW), BUFx12f 66 (0.680), BUFx10 87 (0.437), BUFx4 43 (0.206), BUFx24
12 (0.153), BUFx8 33 (0.142) and BUFx16f 4 (0.071). Their switching power
is that of the clock nets, whose wire (17.8 mm on ``clk`` at the tree
stage) outweighs the registers' clock pins.

The combinational share by unit: coordinate generator 1.327 mW, bilinear
interpolators 1.311, window register file 1.016, line buffer 0.780, fringe
filter 0.384, output stream 0.171, input stream 0.049, the rest 0.066.

Leakage is 0.097 mW in all: 0.061 on the 5,586 SLVT cells, 0.035 on 31,943
LVT and 0.002 on 17,460 RVT cells.

Hold cells by group
-------------------

A hold cell is an instance that hold repair inserted (``hold`` and a
number). Its group is that of the endpoints it reaches through buffers,
inverters and delay cells: a register file pin first, then a scan input,
then a register of the output FIFO, else the others.

========================  ==========  ===========  =========  ==========  ===========  =========
group                     1.1 tree    1.1 routing  1.1 hold   1.2 tree    1.2 routing  1.2 hold
========================  ==========  ===========  =========  ==========  ===========  =========
register file inputs      6           0            4          105         0            5
scan links                183         499          899        1,571       820          1,163
output FIFO links         0           0            0          0           0            0
others                    75          121          145        157         213          272
all                       264         620          1,048      1,833       1,033        1,440
========================  ==========  ===========  =========  ==========  ===========  =========

The columns are the stages that added the cells: the clock tree stage on
placement estimates, the routing stage on global routes, and the hold stage
after detailed routing. The finals hold 1,932 hold cells in 1.1 and 4,306
in 1.2. The figures that the plan quoted (264 and 1,048 for 1.1, 1,833 and
1,440 for 1.2) leave out the routing stage's cells, so the aim of at most
1,312 hold cells is held here against all hold cells of the final netlist,
which is the stricter reading.

Two findings change the plan's picture:

- Scan links, not the register files, hold most of the cells: 3,554 of
  4,306 in 1.2 (1,581 of 1,932 in 1.1). Of the 8,835 links, 3,077 join flops
  behind different clock gates, and those carry 3,005 hold cells; the 5,758
  links inside one gate's branch carry 537, nearly all added by the hold
  stage. In 1.2 the links out of the output FIFO's entries are scan links
  too (854 cells); no hold cell serves a functional link between entries.
- The register files' inputs took 110 hold cells in 1.2 (90 on write data,
  20 on addresses and enables), not the 1,833 of the tree stage. Tree-stage
  hold cells grew from 264 to 1,833 because the crossing scan links needed
  more: 1.1's 3,121 crossings carried 1,261 cells, 1.2's 3,077 carry 3,005.

The others (642 in 1.2) end on register inputs of the line buffer (181),
the settings ring (155), the input stream (88), the interpolators (84) and
the top level (64).

Expected gain of each measure
-----------------------------

==============================================  =======================  ==================
measure                                         acts on (1.2)            expected gain
==============================================  =======================  ==================
scan links within one clock gate (G3)           3,554 scan hold cells    2,000 to 2,500
                                                                         cells, 0.15 mW
launch leaves for the register files (G1)       110 hold cells           about 100 cells
smaller and fewer clock tree buffers (G2)       2.41 mW                  0.2 to 0.4 mW
registers back to x1 where slack allows (G2)    0.55 mW above x1         0.1 to 0.3 mW
combinational recovery after closure (G2)       5.10 mW                  0.3 to 0.6 mW
==============================================  =======================  ==================

Taken back to x1, the 298 larger registers would draw about 0.19 mW (0.65 uW
a register), so their share can fall by 0.35 mW at most. Fewer hold cells
save their own 0.07 mW for every thousand. The sum of the expected gains,
0.8 to 1.5 mW, reaches the release's 10% aim (1.41 mW) only at its upper
end, so every measure is needed and the clock tree is the largest single
lever after the combinational logic.
