Speed grade 1.15 GHz
====================

Runs: ``make quick-look GRADE=g1150`` on 1.3's final netlist and the SS
parasitics of its sign-off, ``make route-classes GRADE=g1150`` on the
grade's first placement, then ``make final GRADE=g1150`` on ``428cebd`` (8
threads), ``signoff run signoff/lionfish_cac_g1150.toml --record`` on its
final layout (``build/g1150/signoff/full``), the own checks on the same
netlist with the parasitics that sign-off extracted (``make checks
reset-x-final clock-report equivalence-final check-floorplan-ports
GRADE=g1150`` with ``CHECK_SPEF_SS`` and ``CHECK_SPEF_TT``), ``make
ir-pairs``, ``make handoff test-handoff`` and ``make eco-metal`` with the
grade, ``runs/power_split.py`` on the power table and
``runs/hold_groups.py`` on the stage netlists. The 1.3 column is the
release build of ``fcb5b43`` (run record "Layout of release 1.3"). On
``274f89f`` the grade was built again (``make final GRADE=g1150``, the same
DEF, netlist and GDS), and ``make handoff test-handoff`` and the ECO trial
with its whole sign-off ran again (sections Hand-off and Metal-only ECO
trial).

The grade is the same RTL synthesized, placed and repaired against its own
constraints, which are the default grade's with ``clk`` at 870 ps. Its
floorplan is planned on the default grade's unit areas, so the SRAM array,
the channels and every region box are those of 1.3, and its pins are
copied from the default grade's placed DEF (the PINS section of the two
DEFs differs only in net names). The grade's netlist has 43,663 cells
against the default's 42,885, and the spare-cell plan gives it 59 clusters
(944 cells) against 58.

::

    SIGNOFF PASS lionfish_cac-g1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  ir           2 of 2 items passed
    PASS  goals        5 of 5 items passed
    power split: PASS
    check: groups 14.6304 mW, standard cells 14.6304 mW (72.7230 less 58.0926 of macros), difference -0.0000 mW
    handoff constraints func: PASS 284 port checks within 2 ps (largest 0.73 ps), 0 bounded ones timed in both, 36 untimed in both, of 320
    handoff model func: PASS 266 port checks within 2 ps (largest 0.41 ps), 18 bounded ones timed in both, 36 untimed in both, of 320

The grade signs off at 870 ps with every goal met (``period_ns`` 0.87 at
most 0.870, ``macro_power_mw`` 58.09 at least 29.3). At the first release
commit its hand-off model check failed on one port, by 0.99 ps beyond the
check's 2 ps; the cause was found and the check passes on ``274f89f``
(below).

Quick look: 1.3 at 870 ps
-------------------------

1.3's final netlist with its sign-off parasitics at SS under the grade's
constraints. Each failing endpoint is taken with its worst path and put in
the first class that it matches, in the order ``m_axis_tready``, gate
enables, other ports, SRAM to window, ``rf_read``, taps to interp,
coordinate gen, others (``flow/timing_classes.tcl``; slack in ps):

=================  =========  =====  ========  ===============
class              worst      count  TNS       under +25 ps
=================  =========  =====  ========  ===============
``rf_read``        -          0      -         19 (from +15.5)
taps to interp     -35.3      63     -1543.6   63
coordinate gen     -34.0      186    -3669.3   227
SRAM to window     -          0      -         0
gate enables       -          0      -         0
``m_axis_tready``  -22.5      2      -26.6     10
other ports        -          0      -         0
others             -36.1      129    -2429.3   156
all                -36.1      380    -7668.8   475
=================  =========  =====  ========  ===============

The misses lie in the datapath, 34 to 36 ps short: 1.3's worst paths had
+37.8 ps at 943 ps, less than the 73 ps that the shorter period takes, once
power recovery had moved 3,242 registers and 12,861 other cells toward its
15 ps margin. The read slack line gives +15.6 ps at 870 ps on the same
layout (+88.6 at 943).

The clock gates' enable paths bound the insertion delay that the grade may
have. The tightest is the root gate's: +53.1 ps of slack, with its
launching flop clocked at 239.9 ps, so 293.0 ps; the register files' gate
allows 313.7 ps and the others 343 ps or more. Less the +10 ps setup aim,
the specification budgets 280 ps of mean insertion at SS for the grade
(section Speed grades).

First grade placement
---------------------

The grade's first placement, taken through the clock tree and global
routing, repaired at 870 ps to a 15 ps margin and stopped before power
recovery (``ROUTE_STOP=repaired``). It ran on the working scripts just
before ``b2f6d96``, whose route stage stop is the same, and before the
port buffer change below:

=================  =========  =====  ===============
class              worst      count  under +25 ps
=================  =========  =====  ===============
every class        -          0      1 (others, +24.5)
=================  =========  =====  ===============

::

    worst slack max -8.06
    setup classes: 0 endpoints under 0 ps, listed in build/g1150/flow/9_repaired_classes.txt
    setup classes: 1 endpoints under 25 ps, listed in build/g1150/flow/9_repaired_margin.txt
    Startpoint: m_axis_tready (input port clocked by clk)
    Endpoint: u_axis_out.free_count[4]$_SDFF_PP1_
             29.3   slack (MET)
    clock clk      ss:  7039 registers, insertion min  251.9 mean  266.2 max  283.3 ps, skew  31.4 ps

The first line is before repair on global routes, the others after it.

No class misses once the netlist is synthesized and repaired at 870 ps
with no recovery: the worst endpoint before repair was -8.1 ps, and repair
left every endpoint above +24.5 ps on global routes, ``m_axis_tready`` at
+29.3 ps. The enable paths allow 385.5 ps of insertion there (the register
files' gate, +114.0 ps), far above the budget.

Measures
--------

The table decided the measures, in order of cost:

- Placement and repair driven by the 870 ps clock, with power recovery
  only after closure and at the grade's margin. Taken: it is the flow of
  1.3 with the grade's constraints, and recovery keeps the 15 ps margin
  that setup repair reached, as in the default grade.
- The first buffer of ``m_axis_tready`` resized and SLVT and sizing in its
  cone: not taken, since the port had +29.3 ps on global routes.
- SLVT on other failing classes, tap registers along the window's east
  side, and delayed capture leaves: not taken, since no class failed.

Two changes came from the grade's own layout, not from the table:

- The route stage left three violations (end-of-line spacing on M2) where
  one net met the pin of ``u_cfg_ring.active[253]``, which stood at the
  east end of a full row of the north band. Routing the net again left
  them; the stage now moves such a cell to the nearest free place 3 um
  toward the core's centre with the other cells locked and routes its nets
  again, which cleared them (``moved u_cfg_ring.active\[253\]$_SDFF_PP0_ to
  (154.440 116.910)``). The default grade's route stage has no violation
  and does not reach the step.
- Placement repair gave ``cfg_load`` a BUFx12f as its first buffer, for the
  74 um wire beyond it. With that input on the pin, the hand-off's timing
  model read ``cfg_load``'s hold 3.30 ps under flat timing (84.67 against
  87.97 ps), over the check's 2 ps. The clock tree stage now sizes such a
  buffer down to BUFx4 before it is fixed beside its pin, and repair
  buffers the wire after it where slew needs it. That moved the difference
  only to 2.99 ps (Hand-off, below). The default grade's first buffers are
  BUFx2 and BUFx3, so it is not touched.

Layout and sign-off
-------------------

Sign-off and the own checks on the grade's final layout against 1.3's
(the release aims of the grade in the middle column):

==============================  ===================  ============  ============
figure                          grade's aim          1.3, 943 ps   grade, 870 ps
==============================  ===================  ============  ============
setup, func, SS                 +10 ps               +37.8 ps      +28.1 ps
hold, func, FF                  +10 ps               +11.9 ps      +11.7 ps
register file read, SS          reported             +88.6 ps      +54.3 ps
``m_axis_tready`` setup, SS     reported             +49.1 ps      +26.7 ps
clk insertion, SS mean          280 ps               239.8 ps      243.2 ps
clk skew, SS                    reported             20.6 ps       19.1 ps
port registers vs mean          30 ps                9.1 ps        8.7 ps
placed cells                    53,000 at most       49,820        50,317
spare cells                     1.5 to 2%            928, 1.86%    944, 1.88%
hold cells                      reported             991           924
SLVT share                      25% at most          8.2%          9.4%
standard-cell power, TT         16.0 mW at most      13.33 mW      14.63 mW
register files, TT              29.3 mW at least     53.62 mW      58.09 mW
idle ratio                      15% at most          3.4%          3.3%
IR drop, VDD and VSS            1.8% at most         1.35, 1.10%   1.21, 1.07%
current per rail                reported             95.63 mA      103.90 mA
==============================  ===================  ============  ============

Insertion and skew are the clock report's, port registers sign-off's, and
the ``m_axis_tready`` slack is the hand-off's flat timing under the
stand-alone constraints.

Sign-off's power at TT over the workload run's busy window, which the bench
runs at 870 ps, split by ``runs/power_split.py`` (mW):

========================  ========  ========  ========
group                     1.2       1.3       grade
========================  ========  ========  ========
clock tree buffers        2.411     2.435     2.729
clock gates               0.147     0.149     0.157
registers                 6.138     5.822     6.318
hold cells                0.291     0.080     0.093
combinational             5.102     4.841     5.332
spare cells               0.001     0.001     0.001
all standard cells        14.091    13.327    14.630
leakage, in the above     0.097     0.054     0.061
========================  ========  ========  ========

The grade draws 9.8% more than 1.3 for 8.4% more cycles a second: the
clock tree and the registers follow the rate, and combinational logic grew
most (+10.1%), since repair at 870 ps left less slack for recovery to take
(38,614 RVT cells against 1.3's 39,595). The grade keeps 1.3's flow:
after setup repair to the 15 ps margin, recovery made 3,373 steps on 3,168
registers and 9,736 steps on 14,874 other cells toward a slower threshold
or a smaller size. Against 1.2's
unrecovered 14.09 mW scaled to 1.15 GHz (15.27 mW), the grade is 4.2%
lower.

Hold cells by stage (``runs/hold_groups.py``): 230 after the tree, 643
after routing, 924 in the final netlist, of which 606 on scan links, 2 on
the register files' inputs and 316 others.

The period
----------

Every check that uses the period printed the grade's, from the grade's
design description or constraints, in the runs above::

    NOTE test workload, clk period 0.870 ns                  (sign-off's power activity run)
    rf_read slack: PASS 54.3 ps at SS, period 870.0 ps, uncertainty 28.0 ps, 5% OCV, parasitics extracted, propagated clock
    idle ratio: PASS 3.3% (idle 0.4729 mW over workload 14.2188 mW, limit 15%, parasitics extracted, period 0.87 ns, 647 s)
    reset X: clk period 0.870 ns
    clk period 870 ps from constraints/lionfish_cac_g1150_func.sdc   (clock report)
    handoff SDC: clk period 870 ps in func from design_g1150.json
    clk period 870 ps from build/g1150/handoff/model/lionfish_cac_func.sdc   (model writer, SS and FF)

The register file read line gives +54.3 ps at 870 ps on the grade, against
+15.6 ps on 1.3's layout at the same period. ``make test-grade-period``
shows the refusal of a grade whose files disagree::

    grade period: REFUSED design_g1150.json gives clk 870 ps and constraints/lionfish_cac_func.sdc gives it 943 ps

Hand-off
--------

``make handoff GRADE=g1150`` builds the views at 870 ps (``handoff SDC: clk
period 870 ps in func from design_g1150.json``), and the LEF check passes
on 1.2's pair table. The stand-alone constraints agree with sign-off's
within 0.73 ps on every port in both modes.

At the release commit ``ab4b02e`` the timing model check failed on one
port: ``cfg_load``'s hold at FF was 103.05 ps in the model and 106.04 ps
flat, 2.99 ps apart against the check's 2 ps, on the pessimistic side;
every other port agreed within 0.45 ps. The difference was 3.30 ps on the
first grade layout, whose ``cfg_load`` buffer was a BUFx12f, so the first
buffer's size was not its cause. The path runs from the pin's buffer over
74 um of wire to a NOR2, an inverter, a slew buffer and the OAI22xp5
``_61783_`` to ``u_cfg_ring.ring[622]``. In the model check the port's hold
constraint was -14.57 ps at 4.74 ps of data slew and 10.96 ps of clock
slew, the model's own table interpolated there, and flat timing's clock
path, hold time and data path gave -17.57 ps.

Cause. The model writer is the router's timer. Two diagnostic sessions on
the grade's final layout (DEF ``520b7194``), one in the router's timer and
one in OpenSTA, read the same database or netlist, the min SPEF and the
model's constraints, set the model check's slews on ``cfg_load`` (4.74 ps)
and ``cfg_clk`` (10.96 ps), and reported the worst hold path from
``cfg_load``. Both found the same path, clock path and slews; every stage
agreed within 0.05 ps but one (ps)::

    _61783_/Y (OAI22xp5_ASAP7_75t_R), A1 rise to Y fall
      router's timer   10.066    path slack 106.763
      OpenSTA          13.030    path slack 109.660

The router's timer held an early delay of 10.60 ps for that arc in its
timing graph (``report_edges``; 13.72 ps in OpenSTA, which with the 0.95
early derate gives the path's 13.03), while its own ``report_dcalc`` gave
13.72 ps at the same slew and load. Each of the four A1 to Y arcs was
3.12 ps lower on the rising input and 3.64 ps on the falling one, on the
early side only; the late delays were equal. The same held on other gates
of several inputs, for example an AO33x2 whose early delays were 3.6 ps
lower and late ones 0.26 ps higher. The router's timer lowers a gate's
early delay where several of its inputs can switch together (joint input
switching, on by default); OpenSTA, which times the block flat in
sign-off, in these checks and at the chip, does not model it. With it off
in the same session the arc read 13.72 ps and the path slack 109.73 ps.
OpenSTA's own model writer was tried on the same layout as a stand-in: it
writes scalar constraints and read every input's hold 11 to 14 ps above
flat timing, so the models stay with the router's timer.

Fix. The model script now writes the models with joint input switching off
(the timer setting is in the tools folder and the script refuses to write a
model without it; commits ``ec497b3`` and ``25f2d71``). ``make handoff
GRADE=g1150`` then passes::

    handoff LEF: PASS 162 signal pins for 162 ports on their planned edges and layers, VDD and VSS on M9 at the 12 listed pairs, obstructions on M1 to M9 (build/g1150/handoff/lionfish_cac.lef)
    handoff constraints func: PASS 284 port checks within 2 ps (largest 0.73 ps), 0 bounded ones timed in both, 36 untimed in both, of 320
    handoff constraints shift: PASS 300 port checks within 2 ps (largest 0.73 ps), 0 bounded ones timed in both, 20 untimed in both, of 320
    handoff model func: PASS 266 port checks within 2 ps (largest 0.41 ps), 18 bounded ones timed in both, 36 untimed in both, of 320

``cfg_load``'s hold at FF is now 106.0 ps in the model and flat (-0.03 ps).
On the default grade ``make handoff`` passes too, with every model within
0.46 ps of flat timing (0.85 ps with the setting on). The setting changes
only the views: the block's own repair and the flow's reports keep it, so
they read early delays on such gates lower than sign-off does (3.1 to
3.6 ps on the two gates read), which leaves hold margin, not less.

=================================  ===========  ============  ===========
ports (grade, flat timing)         budget       setup, SS     hold, FF
=================================  ===========  ============  ===========
``s_axis_tdata``, ``tuser``,       in 424 ps    +31.3 ps      +16.5 ps
``tlast``, ``tvalid``
``m_axis_tready``                  in 424 ps    +26.7 ps      +35.8 ps
``m_axis_tdata``, ``tuser``,       out 377 ps   +189.4 ps     +49.0 ps
``tlast``, ``tvalid``,
``s_axis_tready``
``cfg_sdi``, ``cfg_load``          in 5 ns      +4,176 ps     +46.3 ps
``cfg_sdo``                        out 5 ns     +4,653 ps     +121.0 ps
=================================  ===========  ============  ===========

``make test-handoff GRADE=g1150`` passes: each hand-off check refuses its
wrong view, made from the grade's views.

Metal-only ECO trial
--------------------

``make eco-metal GRADE=g1150 ECO=tests/cases/eco_trial`` took the trial
change (frame parity on bit 60) onto a copy of the grade's final database:
10 spares, 33 pins rewired, 21 nets routed again, setup +23.7 ps and hold
+9.7 ps in the stage (``eco: setup 23.7 ps, hold 9.7 ps, 0 slew or
capacitance violations, 0 endpoints of the change miss``).

First cut (release commit ``ab4b02e``). The grade's ECO whole sign-off
(``lionfish_cac-eco-g1150``, with ``--record``) ended::

    SIGNOFF FAIL lionfish_cac-eco-g1150 (not signed off): 28 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults, record
    ERROR equiv        5 of 6 items passed, 1181 s
            error registers: 10 of 8846 registers' next states are undecided: u_coord_gen.g_lane[3].st6_ddx[0], ...

``rtl``, ``frozen``, ``slack`` and the goals passed. ``equiv`` compares the
ECO's netlist, which is the grade's layout netlist with the change's
cones, against the ECO's own synthesis of the patched RTL at 870 ps, and
that synthesis had built the design afresh: of the 43,482 instance names
that the two netlists share, 16,626 kept their cell. The proof of lane 3's
displacement registers did not close; a run of ``equiv`` alone with four
times the time-outs (``patience = 4``) left 8 registers undecided at the
solver's own limit. The record rows of that run were not committed.

Second run. Synthesis now reports how it built each operator
(``choices.txt``, which leaves the netlist byte for byte as it was: the
grade's synthesized netlist and final layout came out with the same
hashes), and an ECO's synthesis of the patched RTL follows the start's
choices (commits ``61080e1`` and ``274f89f``). On the trial all 122
operators took the start's forms. The ECO's layout is unchanged (the same
final DEF as the first cut's ECO). The whole ECO sign-off with ``--record``
(37 minutes, beside the release builds)::

    PASS  equiv        6 of 6 items passed, 536 s
    PASS  rtl          7 of 7 items passed, 1885 s
    PASS  frozen       3 of 3 items passed, 694 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS lionfish_cac-eco-g1150: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +23.4 ps and hold +10.8 ps, 72.725 mW, cell area
6,940 um2; the rows are committed in ``runs/signoff.csv`` under
``lionfish_cac-eco-g1150``. ``rtl`` rests 398 of its 27,918 compare points
on 20,000 random cycles (interpolator stage-5 registers), as 402 did in
the ECO trial of run record "Metal-only ECO trial: frame parity on bit
60". The scan flush on the ECO's netlist::

    scan flush: PASS 8 chains, 8844 flops, lengths 1005 1006 1005 1006 1005 1006 1007 1804, 141 s (build/g1150/eco/eco_trial/final.v)

The spare flop that the change takes is spliced into a ``clk`` chain and
flushed too. The trial stays out of ``eco/``.

DRC
---

``signoff run signoff/lionfish_cac_g1150.toml --only drc --seed N -j 2``,
each with its own ``--out``, for N = 1 to 4, and the default draw of the
whole run, all on the grade's GDS (``386d0e65``). The seeds ran beside the
ECO trial's sign-off and the release builds and took 36 to 42 minutes
each. Every draw passed, with no marker of a rule beyond a stock block's;
seed 4, for example::

    PASS  drc          3 of 3 items passed, 2457 s
            note: the deck ran on 47 of the die's 234 windows; --seed draws others
            note: 25499 markers lie in 16 rules that stock blocks break too, and are not judged

The draws read these windows, counted with ``runs/drc_windows.py``:

==========  ================  ===============
draws       windows read      windows left
==========  ================  ===============
1 (seed 0)  47                187
2           78                156
3           103               131
4           121               113
5           136               98
==========  ================  ===============

Map of the die after the five draws, north up, west left, ``#`` read and
``.`` not read::

    . . . . . . # # # # # # # # # # . #
    . . . . . . # # # # # . # # # # # #
    . . . . # . # # # # # # # # # # # .
    . . . . . # . # # . # # # # . # # #
    . . . . . # . # # # # # # . # # . .
    . # . . . . # # # # # # # # # # # #
    # . . # . # # # # . # . . . . . # #
    # . . . . . # # # . # # # # # # # #
    . . . # # . # # # # . # # # # # . #
    . . . . . . . # # # # # . # # # # #
    . . . . . . . . # # # . # . # # # #
    . . . . . . # . . # # # . # # # . #
    . . . . # . # # # # # # # # # # . .

Of the 98 windows left, 67 lie in the six west columns, over the register
file array and the input strip (1.3: 65 of 96).

Weak points
-----------

- The hand-off models are written without the router timer's joint input
  switching, as sign-off times; the block's repair keeps it. Whether
  simultaneous switching speeds these gates in silicon as the router's
  timer models it is not known here; sign-off does not judge it.
- The diagnostic sessions that found the models' difference ran from
  scripts outside the repository; their reports are quoted above.
- ``equiv`` of the ECO closes because the ECO's synthesis follows the
  start's operator choices; an ECO whose change reshapes an operator that
  the start built would meet the first cut's difficulty in that operator.
- The ECO's hold on the change's own path is +9.7 ps at FF in the stage;
  sign-off gives the whole ECO layout's worst hold as +10.8 ps.
- The grade's trials (the quick look, the first placement and the first
  layout) ran on working scripts between commits.
- The route stage's cell move is seen on one cell of this grade only.

