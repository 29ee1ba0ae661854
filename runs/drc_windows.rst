DRC over the die
================

Runs: ``signoff run signoff/lionfish_cac.toml --only drc --seed N -j 3``,
each with its own ``--out``, for N = 1 to 21, and the default draw (seed 0) of
the whole run of the run record "ECO stage with a hold target", all on the final GDS of the layout of
``daf5cf9`` (``final.gds`` ``38fa8dbb...``). The release build of
the run record "Release 1.0 runs" wrote a GDS identical to it byte for byte.

The kit has no sign-off deck, so the sign-off runs the flow's KLayout deck on
windows of about 10 um cut out of the die: 47 of the 234 windows a run, drawn
at random with a weight that grows with the signal wires in the window. Each
``--seed`` gives another draw. We read which windows each run drew from the
cut GDS files that it leaves (``runs/drc_windows.py``, which takes the centre
of the small via and cell shapes in each cut and finds its window).

Result
------

No draw found a marker of a rule beyond a stock block's, so each ended::

    PASS  drc          3 of 3 items passed
            note: the deck ran on 47 of the die's 234 windows; --seed draws others
            note: 23606 markers lie in 16 rules that stock blocks break too, and are not judged

==========  ================  ===============
draws       windows read      windows left
==========  ================  ===============
1 (seed 0)  47                187
2           79                155
3           104               130
5           138               96
7           157               77
9           170               64
11          175               59
14          181               53
18          186               48
22          194               40
==========  ================  ===============

After 22 draws 194 of the 234 windows had been read at least once. Map of
the die, north up, west left, ``#`` read and ``.`` not read::

    . . . . # # # # # # # # # # # # # #
    . # . . . . # # # # # # # # # # # #
    . # # # # . # # # # # # # # # # # #
    . # . . # # # # # # # # # # # # # #
    . . . . # # # # # # # # # # # # # #
    # # . . # # # # # # # # # # # # # #
    # # # . . # # # # # # # # # # # # #
    # . # # . # # # # # # # # # # # # #
    . . # # # . # # # # # # # # # # # #
    . . # . # . # # # # # # # # # # # #
    . # # # . . # # # # # # # # # # # #
    . . # . . # # # # # # # # # # # # #
    # . # . # # # # # # # # # # # # # #

Every window left lies in the six west columns, over the register file
array and its channels. The array holds the fewest signal wires, so the
draw reaches it least: the last eight draws added 13 windows together.
Those windows hold the register files' pins, the grid's straps over the
array and the wires that cross it.
The router's own check of the technology LEF's rules ran on the whole die in
the sign-off's routing check, with no violation, but it does not hold the
deck's rules. We stopped at 22 draws, between other runs, and say so:
40 windows of the die have not been checked by the deck.

Markers of the stock rules, summed over the 22 draws (a window drawn twice
counts twice), none judged:

=================  ========
rule               markers
=================  ========
V5.M6.AUX.2        121,214
V7.M8.AUX.2        74,022
V2.M3.AUX.2        71,162
M1.S.2             52,284
LIG.S.4-5          50,933
M8.W.2             37,084
V6.M7.AUX.2        37,011
V4.M5.AUX.2        37,009
M4.S.5             23,380
LIG.LISD.S.7       5,756
M5.S.5             5,100
M8.S.8             2,092
M8.S.6             1,854
V0.S.1             1,732
M4.S.3             172
M4.S.4             88
=================  ========

Release 1.1
-----------

Runs: the default draw of the whole ``--record`` run of the run record
"Layout of release 1.1", and ``signoff run signoff/lionfish_cac.toml --only
drc --seed N -j 3`` with its own ``--out`` for N = 1 to 14, all on the 1.1
GDS (``final.gds`` ``e0c116f8...``, the same as the release build's). Every
draw ended ``PASS  drc  3 of 3 items passed``. The draws ran two at a time
beside other work, 22 to 42 minutes each.

==========  ================  ===============
draws       windows read      windows left
==========  ================  ===============
1 (seed 0)  47                187
2           78                156
3           103               131
5           139               95
7           161               73
9           174               60
11          184               50
13          189               45
15          192               42
==========  ================  ===============

Map after 15 draws, north up, west left, ``#`` read and ``.`` not read::

    . . # # # # # # # # # # # # # # # #
    . # . . . . # # # # # # # # # # # #
    . # # . # . # # # # # # # # # # # #
    . # . . # # # # # # # # # # # # # #
    . . . . # . # # # # # # # # # # # #
    # # . . # # # # # # # # # # # # # #
    # # # # . . # # # # # # # # # # # #
    # # # # . # # # # # # # # # # # # #
    . # . # # . # # # # # # # # # # # #
    . . . . . # # # # # # # # # # # # #
    . # . . . . # . # # # # # # # # # #
    . # . # . . # # # # # # # # # # # #
    # # # # # . # # # # # # # # # # # #

As on 1.0, the windows left lie in the six west columns over the register
file array, but for one beside it. We stopped at 15 draws, between other
runs: 42 windows of the 1.1 die have not been checked by the deck.

Markers of the stock rules, summed over the 15 draws (a window drawn twice
counts twice), none judged:

=================  ========
rule               markers
=================  ========
V5.M6.AUX.2        77,329
V7.M8.AUX.2        49,660
V2.M3.AUX.2        47,348
M1.S.2             37,833
LIG.S.4-5          33,975
V6.M7.AUX.2        24,830
V4.M5.AUX.2        24,828
M8.W.2             24,821
M4.S.5             13,384
LIG.LISD.S.7       5,840
M5.S.5             3,232
V0.S.1             1,605
M8.S.8             1,405
M8.S.6             1,235
M4.S.3             132
GATE.S.1           77
M4.S.4             46
=================  ========

``GATE.S.1`` did not appear on 1.0. Its markers lie in two places, at
working cells, not at spares: at (136.8, 2.1 to 2.5) um in the bottom row
and at (14.5, 6.2 to 6.5) um below the south-west register file. Sign-off
counts it among the rules that stock blocks break too.

The ECO trial drew seeds 0, 1 and 2 on its own GDS: 103 windows, with the
same result (run record "Metal-only ECO trial: frame parity on bit 60").
