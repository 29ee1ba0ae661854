Layout of release 1.3
=====================

Runs: ``make final`` on ``81fa312`` from the frozen RTL (8 threads), then
``signoff run signoff/lionfish_cac.toml --record`` on its final layout
(``build/signoff/full``), then the own checks on the same netlist with the
parasitics that sign-off extracted (``make checks reset-x-final
clock-report equivalence-final check-floorplan-ports`` with
``CHECK_SPEF_SS`` and ``CHECK_SPEF_TT``), ``make ir-cells ir-pairs`` on the
sign-off run's ``ir`` folder, ``runs/power_split.py`` on its power table,
``runs/hold_groups.py`` on the stage netlists, and ``make handoff
test-handoff``. The 1.2 column is the release build of ``170932a`` (run
record "Power and hold cells of release 1.2" for its split). The trials
below ran the stage scripts as they stood while this release was written,
not at a commit of their own, from a copy of one placement, each in folders
of its own, with sign-off's ``power`` and ``slack`` alone, each with its own
``--out``; the runs table lists them with the commit ``working``.

Release 1.3 keeps the RTL, signal pins, outline, regions, M9 grid, clocks,
constraints and spare-cell plan of 1.2. The list of cells not to use
changed, so every stage from the floorplan on ran again.

::

    SIGNOFF PASS lionfish_cac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  ir           2 of 2 items passed
            pass drop/VDD: 1.3477 % (at most 2), 9.43 mV at _46010_ (169.02, 97.47)
            pass drop/VSS: 1.1017 % (at most 2), 7.71 mV at clkbuf_7_0__f_clk (74.736, 71.28)
    power split: PASS
    check: groups 13.3269 mW, standard cells 13.3269 mW (66.9431 less 53.6162 of macros), difference +0.0000 mW
    handoff model func: PASS 266 port checks within 2 ps (largest 0.85 ps), 18 bounded ones timed in both, 36 untimed in both, of 320
    PASS ports: 77 inputs start on a FIXED buffer within 3 um, the farthest s_axis_tdata[23] at 2.22 um

What changed
------------

- Scan chains (G3 of the design review). Each band of a slab is walked by
  clock-gate leaf, and a band starts on the leaf that the band before it
  ended on, so 929 of the 8,835 links join flops behind different gates
  (1.2: 3,077) for 3.5% more chain wire (18,368 um at the stitch). The
  chain lengths, bands and reset-flop ends are those of 1.2.
- Port buffers (G4). Each input's first buffer stands on the free site
  nearest its pin, fixed and dont_touch with the pin's net, once the clock
  tree stands. The farthest is 2.22 um from its pin (1.2: 43.7 um, the
  repair buffer of ``cfg_load``).
- Register file launch leaves (G1). The flops that drive the register
  files' address and data pins get a delayed leaf where their hold at FF
  falls short of +14 ps, capped by the hold slack at their own inputs. In
  this layout every group had +15.4 ps or more at FF before hold repair
  (the register files' clock led the registers by 21.5 ps at SS), so no
  leaf was needed, and four hold cells serve the register files in all.
  The stage gave those paths 351 to 441 ps of setup at SS, and sign-off's
  worst hold at FF (+11.9 ps) and setup at SS (+37.8 ps) bound them. The
  cap came from a trial: without it, leaves of 40 ps on the write data
  flops moved about 300 hold cells from the register files onto the flops'
  own inputs (1,530 hold cells against 1,280).
- Cells not to use (G2). The layout's list is its own: the xp33 cells,
  delay cells outside hold repair, registers outside the scan plan and the
  clock gate variants, each with its reason in the settings. The sub-x1
  sizes that synthesis uses are free, so recovery can size down to them.
  The clock tree is built with them barred, since with them free the tree
  builder chose a deeper trunk (16 ps more insertion on the 1.2
  placement), and without BUFx16f and BUFx24 below the roots (4 ps less
  insertion and 250 um less clock wire on a 1.3 placement).
- Power recovery (G2). On global routes, after setup repair to a 15 ps
  margin, the registers and then the other cells with slack move to a
  slower threshold and a smaller size while the paths through them keep the
  margin: 3,629 steps on 3,242 registers and 9,728 steps on 12,861 other
  cells here. The ``m_axis_tready`` cone and the port buffers are held. A
  repair of the few paths that fell under the margin follows.
- The hold stage aims at +12 ps, since sign-off's hold at FF read 1 to
  1.5 ps under the stage's on the trials.

Power and cells
---------------

Sign-off's power at TT over the workload run's busy window, split by
``runs/power_split.py`` (mW):

========================  ========  =========  ===========
group                     1.2       1.3        change
========================  ========  =========  ===========
clock tree buffers        2.411     2.435      +0.024
clock gates               0.147     0.149      +0.002
registers                 6.138     5.822      -0.317
hold cells                0.291     0.080      -0.211
combinational             5.102     4.841      -0.262
spare cells               0.001     0.001      0
all standard cells        14.091    13.327     -0.764
leakage, in the above     0.097     0.054      -0.043
========================  ========  =========  ===========

The standard cells draw 5.4% less than in 1.2, not the 10% that the
release aimed at (12.7 mW). Each measure's share:

- Registers, -0.317 mW: 3,242 registers moved to RVT, whose clock pin
  draws 4 to 7% less energy a cycle than LVT, and the upsized ones went
  back where slack allowed (x2 to x4: 298 in 1.2, 172 here).
- Hold cells, -0.211 mW: 991 cells (1.2: 4,306).
- Combinational logic, -0.262 mW: 39,595 cells are RVT now (1.2: 17,460)
  and SLVT fell from 5,586 to 4,090 cells; the rest came from smaller
  sizes.
- Clock tree, +0.024 mW: 445 buffers (1.2: 406). The shorter buffer list
  gave a tree with more, smaller buffers and about the same power. The
  flops' clock pins, whose load the tree must drive, do not change.

The aim was missed after three different attempts, each judged by sign-off
on a trial layout from one placement:

==========================================  ========  ========  =======  ======
trial                                       power     setup SS  hold FF  hold
                                            mW        ps        ps       cells
==========================================  ========  ========  =======  ======
1.2 release                                 14.09     +27.7     +10.7    4,306
scan chains, port buffers, launch leaves,   13.63     not run   not run  1,280
cell list, registers to x1; the router's
own ``repair_timing -recover_power``
as above, own recovery at 15 ps, then the   13.65     +42.2     +10.8    1,075
router's plain setup repair
own recovery at 18 ps, no repair after      13.18     +21.4     +9.7     626
own recovery at 15 ps, repair of the        13.26     +36.3     +11.6    927
failing paths only, hold stage at +12 ps
as above at 10 ps                           13.24     +33.0     +11.7    936
1.3 build from the floorplan                13.33     +37.8     +11.9    991
==========================================  ========  ========  =======  ======

- The router's own power recovery made no change on this design: every
  call was taken back, by its own report because it saved no area or cost
  slack.
- The router's plain setup repair after the recovery sized 12,079 cells
  again for slack and area (8,362 of them by threshold) and took back
  nearly all the saving (13.65 against 13.63 mW).
- Without a repair after it, the recovery reached 13.18 mW, but a change
  can slow a path beside the cell (through its driver's load, or a
  register's clock pin), and the worst path fell under the margin by
  15 ps: setup +21.4 ps and hold +9.7 ps miss the release's floors.
- Repairing only the paths under the margin (a hook with the router's own
  option, described in the tools' notes) keeps the floors with about
  10 ps to spare and gives 13.24 to 13.33 mW.

What limits it: the registers draw 5.82 mW (44%), almost all of it the
clock pins' energy of 8,843 flops that the RTL clocks, and the clock tree
2.43 mW, most of it switching the same clock pins and their wire. The
combinational logic and hold cells, 4.92 mW in all, are what the layout
can recover. Reaching 12.7 mW from here would take another 0.65 mW, 13%
of that, after 12,861 of its cells have already moved as far as their
slack allows.

The placed cells fell from 54,989 to 49,820 and the hold cells from 4,306
to 991, within the aims (about 53,000 or fewer, at most 1,312).

Hold cells by group
-------------------

=====================  =========  =========  ====================
group                  1.2        1.3        1.3 by stage
                                             (tree, route, hold)
=====================  =========  =========  ====================
register file inputs   110        4          4, 0, 0
scan links             3,554      723        230, 325, 168
output FIFO links      0          0          0
others                 642        264        72, 64, 128
all                    4,306      991        306, 389, 296
=====================  =========  =========  ====================

The 929 links across clock-gate leaves carry 657 of the scan links' hold
cells (1.2: 3,005 on 3,077 links), the 7,906 links within one leaf carry
47 (1.2: 537 on 5,758) and the chain heads 19.

Before and after
----------------

==============================  ===================  ===================
figure                          1.2 (``170932a``)    1.3 (``81fa312``)
==============================  ===================  ===================
placed cells                    54,989               49,820
hold cells                      4,306                991
  register file inputs          110                  4
  scan links                    3,554                723
  output FIFO links             0                    0
  others                        642                  264
spare cells                     928 (1.69%)          928 (1.86%)
cell area, um2                  7,251.5              6,905.3
utilization                     50.1%                48.3%
power, standard cells           14.09 mW             13.33 mW
  clock tree and gates          2.56 mW              2.58 mW
  registers                     6.14 mW              5.82 mW
  combinational                 5.10 mW              4.84 mW
  hold cells                    0.29 mW              0.08 mW
power, register files           53.64 mW             53.62 mW
setup, func, SS                 +27.7 ps             +37.8 ps
hold, func, FF                  +10.7 ps             +11.9 ps
IR drop, VDD                    1.00% (7.02 mV)      1.35% (9.43 mV)
IR drop, VSS                    0.93% (6.54 mV)      1.10% (7.71 mV)
SLVT share                      10.2%                8.2%
idle ratio                      3.7%                 3.4%
idle power                      0.503 mW             0.440 mW
register file read slack        +117.9 ps            +88.6 ps
clk insertion, SS mean          237.0 ps             239.8 ps
clk skew, SS                    24.5 ps              20.6 ps
port registers from the mean    11.6 ps at most      9.1 ps at most
wire length, um                 473,570              474,280
vias                            563,692              557,646
router violations               0                    0
==============================  ===================  ===================

The setup floor of release 1.0 (+26.7 ps) is kept with 11.1 ps to spare
and the hold stage's +10 ps at FF with 1.9 ps. The worst setup path now
runs from a window register file tap into the B interpolator
(``u_window_rf.g_port[11].tap_q[3]`` to ``u_bilinear.g_interp[2].s5_bottom[10]``);
in 1.2 it ran in the coordinate generator. Hold is held by a scan link
between two entries of the output FIFO, as in 1.2.

DRC
---

``signoff run signoff/lionfish_cac.toml --only drc --seed N -j 2``, each with
its own ``--out``, for N = 1 to 4, and the default draw of the whole run,
all on the 1.3 GDS (``2c8977ff``). The seeds ran beside the ECO trial's
sign-off and the release build and took 41 to 45 minutes each. Every draw
passed, with no marker of a rule beyond a stock block's; seed 4, for
example::

    PASS  drc          3 of 3 items passed, 2714 s
            note: the deck ran on 47 of the die's 234 windows; --seed draws others
            note: 25347 markers lie in 16 rules that stock blocks break too, and are not judged

The draws read these windows, counted with ``runs/drc_windows.py`` from the
cut GDS files that each run leaves:

==========  ================  ===============
draws       windows read      windows left
==========  ================  ===============
1 (seed 0)  47                187
2           77                157
3           101               133
4           121               113
5           138               96
==========  ================  ===============

Map of the die, north up, west left, ``#`` read and ``.`` not read::

    . . . # . . # # # # # # # # # # . #
    . . . . . . # # # # # . # # # # # #
    . . . . # . # # # # # # # # # # # .
    . . . . . # # # # . # # # # . # # #
    . . . . . # . # # # # # # . # # . .
    . # . . . . # # # # # # # # # # # #
    # # . # . # # # # . # . . . . . # #
    # . . . . . # # # . # # # # # # # #
    . . . # # . # # # # . # # # # # . #
    . . . . . . . # # # # # . # # # # #
    . . . . . . . . # # # . . . # # # #
    . . . . . . # . . # # # . # # # . #
    . . . . # . # # # # # # # # # # . .

As before, the windows never drawn lie mostly over the register file array
and the input strip, where the draw's weight by wire count is lowest: 65 of
the 96 lie in the six west columns. Five draws read fewer windows than 1.2's
nine (174); the east part, where the cells changed most, has 115 of its 143
windows read.

What went unchecked
-------------------

- DRC is sampled, as in every release: the windows that no draw read are
  listed above.
- The trials' sign-off runs judged power and slack alone; their other
  checks were not run.
- The power aim of 10% is missed (13.33 mW, 5.4% below 1.2); the release
  notes and the README list it as open.
- The register file read slack fell from +117.9 to +88.6 ps at SS, still
  passing; the recovery took slack from paths that had it.
- The launch leaves were needed nowhere on this layout, so their effect on
  a layout that needs them is not measured.
