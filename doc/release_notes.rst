Lionfish-CAC release notes
==========================

Release 1.0
-----------

Release 1.0 is the flat ASAP7 block ``lionfish_cac`` at 1.06 GHz, built
from commit ``c6735b5``. The die is 171.612 x 122.580 um with 53,222
placed standard cells and nine 128 x 64 register files as line buffers.
Later commits change documents and run records, and move the hand-off
checks' port reader into one file, which gave the same results on the
release build.

What is signed off
~~~~~~~~~~~~~~~~~~

From a clean checkout of the release commit with an empty ``build/``, one
``make signoff`` rebuilt the block from the RTL to GDS and ran the whole
sign-off and the own checks (run record "Release 1.0 runs"):

- ``SIGNOFF PASS`` in both modes (``func`` and ``shift``) at SS, TT and FF,
  28 checks, with the sign-off record matched.
- ``signoff run signoff/lionfish_cac.toml --release`` on the same build:
  ``SIGNOFF PASS lionfish_cac: 28 passed``.
- The own checks on the final netlist with the extracted parasitics: scan
  flush through all eight chains, SLVT share, idle ratio, register file read
  slack, four-state reset in both release orders and the clock report.

==============================  ==========================  ==================
figure                          specification               release 1.0
==============================  ==========================  ==================
setup, func, SS, 5% OCV         slack >= 0 at 943 ps        +26.7 ps
hold, func, FF                  slack >= 0                  +12.1 ps
register file read slack        reported                    +136.1 ps
IR drop at full load            2% per rail                 1.97%
idle ratio                      15% at most                 3.8%
SLVT share                      25% at most                 10.0%
die area                        21,037 um2 at most          21,036 um2
==============================  ==========================  ==================

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` writes the views into ``build/handoff`` from the final
database and checks them. The integration notes describe them and what the
chip must do with each.

- GDS: the merged layout. The register file cells are empty, because the kit
  has no layout for the macro.
- LEF: the abstract, with 162 signal pins on their planned edges and layers,
  VDD and VSS on M9, and obstructions on M1 to M9 over the whole die.
- Netlists: ``lionfish_cac.v`` and ``lionfish_cac.pg.v`` with supply pins.
- SPEF: maximum and minimum RC. The platform's extraction has one model, so
  the two files hold the same extraction.
- SDC: ``lionfish_cac_func.sdc`` and ``lionfish_cac_shift.sdc``, which stand
  alone, with every budget as a number against the clock pin.
- Liberty: functional-mode models at SS and FF, each written in a session
  with one corner loaded. Every stream and ring port agreed with flat timing
  within 0.5 ps (run record "Hand-off views of the block").

``make test-handoff`` shows the three view checks refusing a wrong model, a
wrong SDC and a wrong abstract.

Weaknesses and misses
~~~~~~~~~~~~~~~~~~~~~

- IR drop takes 1.97% of the 2% limit at full load, which leaves the chip's
  grid almost nothing. The figure counts each register file at about 9 mW
  (its Liberty power and the specification's 3 mW added), and rests on the
  macro's abstract.
- DRC was judged on sampled windows: 194 of the die's 234 windows
  over 22 draws, with no rule beyond a stock block's in any of them
  (run record "DRC over the die").
- LVS traced metal and vias to every pin without device extraction, since
  ASAP7 has no LVS deck. The register files have no layout.
- Figures that involve the register files are estimates: their timing view
  is typical only (derated 10%), and their power is the Liberty model's with
  3 mW added.
- Hold at FF was timed with the platform's one RC model; there is no
  minimum-RC extraction.
- At power-up the ring reset must act before the core reset is released;
  the block does not enforce it (run record "Four-state reset check on the
  routed netlist").
- Three mutants survive in each draw. Five are shown equivalent, and the lost
  reset of ``s7_valid`` shows only with a core reset shorter than the
  interface allows (run record "Mutants and coverage").
- No shift-mode timing model and no TT views. The abstract was not tried in
  a top.

Release 1.7
-----------

Release 1.7 mends the settings ring's load edge detector, so that every
load made during a core reset is copied when the reset ends, and lays out
the 1.06 GHz grade, the 1.15 GHz grade and the portrait derivative again
from the mended RTL. Synthesis, the stage scripts, constraints, outlines,
pin edges, supply straps, regions and spare-cell plans are those of 1.6.

What changed
~~~~~~~~~~~~

- Load edge detector. Two loads made in one core reset, or a load and a
  status read, were lost: the pending settings kept the zeros of the reset
  and every frame was dropped until another load. So was a load whose
  toggle had not crossed when the reset took hold, followed by one in the
  reset. During a core reset the detector now takes each new level of the
  toggle and sets a flag, which makes one copy when the reset ends; the last
  load wins, whatever their number (specification, section "Clocks, resets
  and modes"; design review, R3). The change is one flop and a few gates.
- The bench has a tenth run, ``load_in_reset``: two and three loads in one
  core reset, and loads whose edges fall from 3.8 ns before to 7.9 ns after
  the fall of ``rst_n`` followed by one in the reset, each then a frame of
  the last image's shape. It failed on the RTL of 1.6 (run record "Loads
  during a core reset lost in pairs").
- The interface states that ``clk`` must run for eight cycles after each
  load edge and through a ring reset, when a load captures a status change,
  what loads near a ring reset capture and copy, what a status capture
  near a core reset returns, and which beats are checked for ``tlast``. The
  integration notes' clock rules carry the ``clk`` limit and note that a
  shared load strobe loads every pipe.
- All three builds are laid out again. The pins keep their edges and
  layers, and the two grades still share one placement of them, but 155 of
  the 162 signal pins move along their edges (up to 103 um, 107 um on the
  portrait): the chip must take 1.7's abstract and the other views.

What is signed off
~~~~~~~~~~~~~~~~~~

In the working checkout on ``74879c8`` (run record "Layout of release
1.7"), each build's whole sign-off ended ``SIGNOFF PASS`` with 28 checks
and the lock passing, once its record was written again for the new layout,
and every own check passed on the same netlist, including the proof of the
final netlist against the mended RTL. ``make handoff`` and ``make
test-handoff`` passed on all three builds. Release 1.7 is ``d015756``:
from clean checkouts of ``8d478b1``, which differs from it in documents
only, ``make signoff`` and ``signoff run ... --release`` ended ``SIGNOFF
PASS`` with 28 checks on all three builds, with the record matched, and
each final DEF, netlist and GDS equals the working build's (run record
"Release 1.7 runs").

==============================  ======================  ==========  ==========  ==========
figure                          aim of the release      1.06 GHz    1.15 GHz    portrait
==============================  ======================  ==========  ==========  ==========
setup, func, SS, 5% OCV         +10 ps at least         +37.5 ps    +36.3 ps    +28.8 ps
hold, func, FF                  +10 ps at least         +11.1 ps    +11.4 ps    +12.0 ps
register file read slack        reported                +102.9 ps   +76.7 ps    +64.1 ps
clk insertion, SS               250 ps (280 at 1.15)    242.4 ps    245.3 ps    247.9 ps
port registers vs mean          30 ps at most           8.6 ps      9.8 ps      12.2 ps
IR drop at full load            1.8% per rail at most   1.00%       1.04%       0.98%
SLVT share                      25% at most             10.3%       9.7%        8.4%
idle ratio                      15% at most             3.6%        3.5%        3.6%
placed cells                    53,000 at most          49,718      50,205      49,801
spare cells at placement        1.5 to 2%               1.93%       1.94%       1.93%
standard-cell power             16.0 mW at 1.15 GHz     13.34 mW    14.43 mW    13.03 mW
die area                        21,037 um2 at most      21,036 um2  21,036 um2  21,016 um2
==============================  ======================  ==========  ==========  ==========

Weaknesses and misses
~~~~~~~~~~~~~~~~~~~~~

- The pins moved, as above: a fix laid out anew moves them, since no pin
  plan is frozen.
- ``m_axis_tready`` has +34.1 ps at the 1.06 GHz grade's pin (1.6:
  +49.1 ps), so at the trial top's east ports it reads -0.1 ps, against
  +14.5 ps in 1.6; at 1.15 GHz it reads +4.5 ps (1.6: -7.9 ps). The
  block meets its own budget; the chip's remedy is in the integration
  notes.
- The new mutant survivor, the reset term of the detector flag's set
  condition, is equivalent; the draw over all modules catches 26 of 30, at
  its bar.
- The ECO trial was run again on the 1.06 GHz grade's layout only.
- The weaknesses of release 1.6 stand for all three builds.

Release 1.6
-----------

Release 1.6 adds the portrait derivative ``lionfish_cac-portrait``: the
default grade's synthesized netlist at 943 ps, laid out again from the
floorplan on for a slot of W:H 1:1.4 with the stream entering on the north
edge and leaving on the south edge. The 1.06 GHz and 1.15 GHz grades do not
change: built from this release's scripts, their final DEF, netlist and
GDS equal release 1.4's byte for byte.

What changed
~~~~~~~~~~~~

- ``OUTLINE=portrait`` selects the derivative's design description,
  sign-off configuration (which includes the locked limits unchanged) and
  settings, and builds in ``build/portrait`` from the netlist in
  ``build/synth``. Its die is 122.580 x 171.450 um, 635 rows, 21,016 um2.
- The floorplan stage takes each outline's plan from a script of its own;
  the default's moved there unchanged. The portrait plan places the nine
  register files in one row under the input strip, as pairs of MY and R0
  macros facing 8.37 um pin channels, chosen over five over four by their
  placements (run record "Portrait floorplan").
- The floorplan check holds each outline to its own ratio, frozen core, die
  area limit, pin edges, SRAM orientations, channels and region
  arrangement, and runs on the floorplan before the grid and placement.
  ``make test-check-floorplan-outline`` shows it refusing a die one row
  taller and a stream pin on the east edge.
- Placement reports its setup endpoints by class, with new classes for
  ``s_axis_tready`` and the FIFO credit, and the global route's overflow
  over the SRAM array.
- The hand-off abstract check takes the outline's pin plan and M9 pair
  table, and the trial top builds the portrait's three instances west to
  east with the ring in a corridor along their south edges.

What is signed off
~~~~~~~~~~~~~~~~~~

Release 1.6 is built from commit ``c2c9150``. From clean checkouts of it
with an empty ``build/`` and an empty HOME (run record "Release 1.6 runs"),
``make signoff``, ``make signoff GRADE=g1150`` and ``make signoff
OUTLINE=portrait`` each ended ``SIGNOFF PASS`` with 28 checks and the
record matched, and every own check passed; ``--release`` passed on all
three builds. Both grades' final DEF, netlist and GDS equal release 1.4's
byte for byte, and the derivative's equal its working build's, whose whole
sign-off in the working checkout also passed the lock (29 passed, run
record "Layout of the portrait derivative").

==============================  ==========================  ==========  ==========
figure                          aim of the release          default     portrait
==============================  ==========================  ==========  ==========
setup, func, SS, 5% OCV         +10 ps at least             +37.8 ps    +31.6 ps
hold, func, FF                  +10 ps at least             +11.9 ps    +11.6 ps
register file read slack        reported                    +88.6 ps    +59.2 ps
clk insertion, SS               250 ps at most              239.8 ps    248.1 ps
port registers vs mean          30 ps at most               9.1 ps      11.4 ps
IR drop at full load            1.8% per rail at most       1.35%       0.98%
SLVT share                      25% at most                 8.2%        8.1%
idle ratio                      15% at most                 3.4%        3.5%
placed cells                    53,000 at most              49,820      49,960
spare cells                     1.5 to 2%                   1.86%       1.92%
standard-cell power             recorded                    13.33 mW    12.84 mW
die area                        21,037 um2 at most          21,036 um2  21,016 um2
==============================  ==========================  ==========  ==========

The derivative's hand-off views pass their checks (models within 0.51 ps
of flat timing, shift models within 0.52 ps, constraints within 0.17 ps,
377,577 instances in the power netlist, the abstract's 162 pins on their
edges and its 14 pairs of supply pins), and each check refuses its wrong
input. Its trial top routes with no violation and joins all 84 straps, and
its hierarchical timing agrees with flat timing within 0.50 ps in both
modes (run record "Trial top"). The ECO trial's change ends ``SIGNOFF PASS
lionfish_cac-eco-portrait: 29 passed`` on a copy of its final database.

Weaknesses and misses
~~~~~~~~~~~~~~~~~~~~~

- At the portrait trial's south ports ``m_axis_tready`` reads +15.8 ps,
  against +51.5 ps at the block's pin.
- The portrait trial's IR drop, merged DRC, LVS and antennas were not
  run, and its pipes' own ports come out on the abutted north edge.
- Two of the derivative's scan chains end on the west side, so their
  ``scan_out`` wires cross the core.
- Five over four was placed, not routed.
- The weaknesses of release 1.5 stand for all three builds.

Release 1.5
-----------

Release 1.5 is built from commit ``38fda4c``. It completes the hand-off
with shift-mode timing models, a check of the power netlist and an
abstract whose pins a router can reach, and tries the hand-off in a
three-instance trial top. Neither grade's layout changes: both grades'
final DEF, netlist and GDS are those of release 1.4 byte for byte.

What changed
~~~~~~~~~~~~

- ``make handoff`` (and ``GRADE=g1150``) also writes
  ``lionfish_cac_shift_ss.lib`` and ``lionfish_cac_shift_ff.lib``, both
  clocks at 10 ns and ``scan_en`` at 1, from the same layout and parasitics
  as the functional models. The model check compares them with flat shift
  timing: 298 port checks within 0.51 ps (1.06 GHz) and 0.60 ps (1.15 GHz),
  and no check in one timing alone. An earlier shift model had been set
  aside for 72 ports with checks that flat timing did not make; the model
  was right, and the flat side had read the kit's clock-gate views, which
  turn off a held-open gate's clock in shift mode (run record "Hand-off
  shift-mode models").
- The abstract's obstructions leave each signal pin and each M9 strap
  clear by one routing pitch of its layer, keep the rest of the die
  obstructed on M1 to M9, and carry the layer's minimum width as their
  design-rule width on the opened layers. ``make check-handoff-lef`` now
  refuses a pin under or beside an obstruction of its own layer, and
  refuses the router's own abstract with 186 problems, one for each pin
  shape (run record "Hand-off abstract and power netlist").
- ``make check-handoff-pg`` compares ``lionfish_cac.pg.v`` with the final
  netlist, instance by instance (362,317 instances at 1.06 GHz, 361,450 at
  1.15 GHz), and checks every cell and register file for VDD and VSS on the
  nets of those names. ``make test-handoff`` shows it refusing a register
  file without VSS.
- ``make trial`` builds the trial top ``cac_trial_top`` from the hand-off
  views alone: three instances stacked north to south, channels of
  2.70 um, a ring corridor of 1.89 um on the east side, a buffer beside
  every instance pin, the settings ring chained from ``p0`` to ``p2``, and
  the instances' M9 straps joined from Pad straps above through V9. It
  routes with no violation, every one of the 72 straps has V9 vias of its
  own net, and hierarchical and flat timing agree within 0.45 ps on every
  check of every path group in both modes and both grades (run record
  "Trial top").
- The integration notes give the channel and corridor, the supply join,
  the buffers at the pins, the ring's chaining and its hold at FF, the shift
  models and the OpenSTA clock-gate setup that shift timing needs, and the
  power netlist check. The claim that the instances need no spacing between
  them is dropped, and the notes and the records agree on twelve M9 straps
  per supply.

What is signed off
~~~~~~~~~~~~~~~~~~

From a clean checkout of the release commit with an empty ``build/`` and
an empty HOME (run record "Release 1.5 runs"):

- ``make signoff`` rebuilt the 1.06 GHz grade from the RTL to GDS in
  23 minutes and ended ``SIGNOFF PASS lionfish_cac: 28 passed``, with the
  sign-off record matched and every own check passing on the same netlist.
  Its final DEF, netlist and GDS equal release 1.4's byte for byte
  (``1a8da50e``, ``8bc4fe0b``, ``2c8977ff``).
- ``make signoff GRADE=g1150``, in a second clone beside the first, rebuilt
  the 1.15 GHz grade in 24 minutes and ended ``SIGNOFF PASS
  lionfish_cac-g1150: 28 passed`` at 870 ps, with its record matched, every
  goal met and every own check passing at 870 ps. Its final DEF, netlist
  and GDS equal release 1.4's (``520b7194``, ``61b78e73``, ``386d0e65``).
- ``signoff run signoff/lionfish_cac.toml --release`` ended ``SIGNOFF PASS
  lionfish_cac: 28 passed`` in 12 minutes, and ``signoff run
  signoff/lionfish_cac_g1150.toml --release`` ``SIGNOFF PASS
  lionfish_cac-g1150: 28 passed`` in 13 minutes.
- ``make handoff`` and ``make test-handoff`` passed on both grades: the
  abstract's pins clear of its obstructions, the power netlist equal to the
  final netlist with every supply pin joined, the functional models within
  0.46 ps and 0.41 ps of flat timing and the shift models within 0.51 ps
  and 0.60 ps, and each check refusing its wrong input.
- ``make trial`` and ``make test-trial`` passed on both grades: the trial
  top routed with no violation, all 72 M9 straps joined from Pad, and
  hierarchical and flat timing within 0.45 ps on every check in both modes.
- CI (``.ci/run`` on a clean clone with an empty HOME) passed on
  ``38fda4c`` in 7 minutes and on ``0363264``, the release's records, in 6
  minutes. Commits after the release add run records and
  documents and change neither the design nor the flow.

Weaknesses and misses
~~~~~~~~~~~~~~~~~~~~~

- In the trial top ``m_axis_tready`` has -7.9 ps of setup slack at 870 ps
  and +14.5 ps at 943 ps at the top's east ports, against +26.7 ps and
  +49.1 ps at the block's pin: the top's buffer beside the pin, its wire
  and the slower edge take about 27 ps of the block's 424 ps budget, and
  the trial's way of counting the budget from its own clock buffer another
  7.5 ps. A chip that buffers the port must deliver it earlier by the
  buffer's delay, or drive the pin without a buffer.
- The trial was routed and timed but not merged: its DRC, LVS, IR drop and
  antennas were not run, as those of the chip's top are the chip's.
- The trial's constraints have no hold check on ``rst_n``, ``cfg_rst_n``
  and, in func, on the scan ports, as the block's have none.
- No TT views are handed off.
- The weaknesses of 1.4 stand (below).

Release 1.4
-----------

Release 1.4 is built from commit ``274f89f``. A first cut at ``ab4b02e``
left the grade's hand-off model check and its ECO trial's equivalence open;
``274f89f`` closes both and changes neither grade's layout. It adds a 1.15 GHz speed
grade of the block (``clk`` at 870 ps), built with ``GRADE=g1150`` from the
same RTL, scripts and floorplan, with the same signal and supply pins,
outline, regions, M9 grid, spare-cell plan, scan plan, corners, uncertainty,
derates, port budgets and latency in cycles. The 1.06 GHz grade stays the
default build, and its final DEF, netlist and GDS are those of release 1.3
byte for byte, so its base layers are unchanged.

What changed
~~~~~~~~~~~~

- The 1.15 GHz grade has its own design description, functional
  constraints (the default's with the core period at 870 ps) and sign-off
  configuration ``lionfish_cac-g1150``, with the goals ``period_ns`` at
  most 0.870 and ``macro_power_mw`` at least 29.3. A grade whose
  description and constraints give ``clk`` different periods is refused.
- Every own check and view that uses the period takes it from the grade's
  files and prints it: the register file read line, the idle ratio, the
  reset simulation, the clock report, the hand-off constraints and models
  and the ECO configuration.
- The grade's floorplan is planned on the default grade's unit areas and
  its pins are copied from the default grade's placement, so the chip takes
  either grade with the same abstract.
- The specification budgets 280 ps of mean insertion at SS for the grade,
  from 1.3's clock-gate enable paths timed at 870 ps.
- The route stage moves a cell whose pin the router cannot clear and
  routes its nets again, and the clock tree stage sizes an input's first
  buffer down to BUFx4 before fixing it. Neither changes the default
  grade.
- The hand-off timing models are written without the router timer's
  speed-up of gates whose inputs switch together, which sign-off's timing
  does not model; with it, the 1.15 GHz model read ``cfg_load``'s hold
  2.99 ps under flat timing. Both grades' models now agree with flat timing
  within 0.46 ps.
- Synthesis reports how it built each operator, and a metal-only ECO's
  synthesis builds the patched RTL's operators as the start's synthesis
  did, so that sign-off's ``equiv`` can pair the ECO's netlist with it.
  The synthesized netlists are unchanged.

What is signed off
~~~~~~~~~~~~~~~~~~

From a clean checkout of the release commit with an empty ``build/`` and
an empty HOME (run record "Release 1.4 runs"):

- ``make signoff`` rebuilt the 1.06 GHz grade from the RTL to GDS in 53
  minutes and ended ``SIGNOFF PASS lionfish_cac: 28 passed``, with the
  sign-off record matched and every own check passing on the same netlist.
  Its final DEF, netlist and GDS equal release 1.3's byte for byte
  (``1a8da50e``, ``8bc4fe0b``, ``2c8977ff``).
- ``make signoff GRADE=g1150`` rebuilt the 1.15 GHz grade in 64 minutes and
  ended ``SIGNOFF PASS lionfish_cac-g1150: 28 passed`` at 870 ps, with its
  record matched, every goal met and every own check passing at 870 ps.
  Its final DEF, netlist and GDS (``520b7194``, ``61b78e73``, ``386d0e65``)
  equal the first cut's.
- ``signoff run signoff/lionfish_cac.toml --release`` ended ``SIGNOFF PASS
  lionfish_cac: 28 passed`` in 23 minutes, and ``signoff run
  signoff/lionfish_cac_g1150.toml --release`` ``SIGNOFF PASS
  lionfish_cac-g1150: 28 passed`` in 17 minutes.
- ``make handoff`` and ``make test-handoff`` pass on both grades, and the
  ECO trial on the 1.15 GHz grade's layout ends ``SIGNOFF PASS
  lionfish_cac-eco-g1150: 29 passed``.
- CI (``.ci/run`` on a clean clone with an empty HOME) passed on
  ``4f0d4aa``, the release's records, in 9 minutes (first cut: on
  ``57878ee`` and ``663cf3a``). Commits after the release add run records and
  documents and change neither the design nor the flow.

==============================  ==========================  ==========  ==========
figure                          specification or aim        1.3         1.15 GHz
==============================  ==========================  ==========  ==========
period                          943 ps at most              943 ps      870 ps
setup, func, SS, 5% OCV         slack >= 0, +10 ps (aim)    +37.8 ps    +28.1 ps
hold, func, FF                  slack >= 0, +10 ps (aim)    +11.9 ps    +11.7 ps
register file read, SS          reported                    +88.6 ps    +54.3 ps
placed cells                    53,000 at most (aim)        49,820      50,317
spare cells                     1.5 to 2% of placed cells   1.86%       1.88%
standard-cell power, full load  16.0 mW at most (aim)       13.33 mW    14.63 mW
register files, full load       29.3 mW at least (goal)     53.6 mW     58.1 mW
IR drop at full load, VDD       2%, 1.8% (aim)              1.35%       1.21%
IR drop at full load, VSS       2%, 1.8% (aim)              1.10%       1.07%
idle ratio                      15% at most                 3.4%        3.3%
SLVT share                      25% at most                 8.2%        9.4%
clk insertion, SS mean          250 or 280 ps budget        239.8 ps    243.2 ps
port registers vs mean          30 ps                       9.1 ps      8.7 ps
==============================  ==========================  ==========  ==========

The aims are the release's, not the specification's. The 1.3 column is the
default grade of this release too.

Hand-off views
~~~~~~~~~~~~~~

``make handoff GRADE=g1150`` writes the grade's views into
``build/g1150/handoff`` at 870 ps. Its LEF check passes on 1.2's pair table,
its stand-alone constraints agree with sign-off's within 0.73 ps, and its
timing models agree with flat timing within 0.41 ps. At the first cut the
model check failed on ``cfg_load``'s hold at FF by 2.99 ps against the
check's 2 ps: the model writer, the router's timer, sped up an OAI22 whose
inputs can switch together, which flat timing does not (run record "Speed
grade 1.15 GHz"). The default grade's views are those of 1.3's layout, and
``make handoff`` and ``make test-handoff`` pass on it with this release's
scripts (models within 0.46 ps, constraints within 0.50 ps, run record
"Release 1.4 runs").

Weaknesses and misses
~~~~~~~~~~~~~~~~~~~~~

- The hand-off models leave out the router timer's speed-up of gates whose
  inputs switch together, as sign-off does; the block's repair keeps it.
  No run here judges whether silicon shows it.
- An ECO's ``equiv`` closes because its synthesis follows the start's
  operator choices; a change inside an operator would meet the first cut's
  undecided registers again in that operator.
- The grade's current is 103.9 mA per rail at full load (1.3: 95.63 mA);
  a chip grid sized for 1.3 is short for it.
- The weaknesses of 1.3 stand for both grades (below).

Release 1.3
-----------

Release 1.3 is built from commit ``fcb5b43``. It keeps the RTL, signal
pins, outline, floorplan regions, M9 grid, clocks, constraints and
spare-cell plan of 1.2, and recovers power and cells, so every base layer
is new. Later fixes are metal-only ECOs on its final database.

What changed
~~~~~~~~~~~~

- Scan chains are stitched by clock-gate leaf within their bands, so 929
  of the 8,835 links cross between gated branches (1.2: 3,077). With the
  hold stage's own changes, the block holds 991 hold cells (1.2: 4,306)
  and 49,820 placed cells (1.2: 54,989).
- Each input's first buffer is fixed beside its pin, at most 2.22 um away
  (1.2: 43.7 um for ``cfg_load``), and the floorplan check holds that
  distance. The timing models now agree with flat timing within 0.85 ps on
  every port (1.2: 1.99 ps).
- After setup repair on global routes, registers and other cells with
  slack move to a slower threshold and a smaller size. The standard cells
  draw 13.33 mW at full load (1.2: 14.09 mW), 5.4% less. The register
  files' 53.6 mW is their Liberty model's and unchanged.
- The flops that drive the register files' address and data pins get a
  delayed clock leaf where their hold at FF falls short. On this layout
  none fell short, and four hold cells serve the register files.
- The supply and signal pins are those of 1.2. The current of each M9 pair
  changed a little; the integration notes give the new figures.

What is signed off
~~~~~~~~~~~~~~~~~~

From a clean checkout of the release commit with an empty ``build/`` and
an empty HOME, one ``make signoff`` rebuilt the block from the RTL to GDS
in 63 minutes and ended ``SIGNOFF PASS lionfish_cac: 28 passed``, with the
sign-off record matched and every goal met, and every own check passed on
the same netlist, the final netlist's equivalence proof and the port buffer
check included. ``signoff run signoff/lionfish_cac.toml --release`` on the
same build ended ``SIGNOFF PASS lionfish_cac: 28 passed`` in 19 minutes.
The final DEF, netlist and GDS were identical byte for byte to those of the
working build. The runs are in the run record "Release 1.3 runs".

==============================  ==========================  ==========  ==========
figure                          specification or aim        1.2         1.3
==============================  ==========================  ==========  ==========
setup, func, SS, 5% OCV         slack >= 0 at 943 ps        +27.7 ps    +37.8 ps
hold, func, FF                  slack >= 0                  +10.7 ps    +11.9 ps
placed cells                    about 50,000                54,989      49,820
hold cells                      1,312 at most (aim)         4,306       991
spare cells                     1.5 to 2% of placed cells   1.69%       1.86%
standard-cell power, full load  12.7 mW (aim)               14.09 mW    13.33 mW
IR drop at full load, VDD       2% per rail                 1.00%       1.35%
IR drop at full load, VSS       2% per rail                 0.93%       1.10%
idle ratio                      15% at most                 3.7%        3.4%
SLVT share                      25% at most                 10.2%       8.2%
clk insertion, SS mean          250 ps budget               237.0 ps    239.8 ps
die area                        21,037 um2 at most          21,036 um2  21,036 um2
==============================  ==========================  ==========  ==========

The aims are the release's, not the specification's.

Hand-off views
~~~~~~~~~~~~~~

The same views as 1.2, from the 1.3 final database, and ``make handoff``
and ``make test-handoff`` pass. The abstract's M9 pins stand at 1.2's
pairs. The stand-alone constraints agree with sign-off's within 0.50 ps in
both modes, and the timing models with flat timing within 0.85 ps
(``cfg_load`` 0.13 ps, 1.2: 1.99 ps). The chip's port budgets hold with the
slack in the integration notes.

Weaknesses and misses
~~~~~~~~~~~~~~~~~~~~~

- Standard-cell power is 13.33 mW, 5.4% below 1.2, not the 10% aimed at
  (12.7 mW). Three different attempts are in the run record "Layout of
  release 1.3". The registers and the clock tree that drives them draw
  8.4 mW of the 13.3 mW, most of it the flops' clock pins, which the
  layout cannot change.
- The IR drop rose to 1.35% on VDD, at cells of the output FIFO at the
  east edge, 9 to 10 um from a VDD stack; it stays under the release's
  1.8% aim.
- The 1.2 notes put the tree stage's 1,833 hold cells down to the register
  files. The split of 1.2 shows that 105 of them served the register files
  and 1,571 scan links (run record "Power and hold cells of release 1.2").
- DRC was judged on sampled windows: five draws read 138 of the die's 234
  windows (run record "Layout of release 1.3").
- LVS without device extraction, no register file layout, typical-only
  register file timing, one RC model, the power-up reset order and the
  surviving mutants stand as in 1.1.
- The ECO stage was tried on a copy of the 1.3 layout with a deliberate
  change and passed the ECO's whole sign-off, with hold at FF +9.9 ps on
  the change's own path (run record "Metal-only ECO trial on release
  1.3"). No ECO is applied.

Release 1.2
-----------

Release 1.2 is built from commit ``170932a``. It keeps the RTL, signal
pins, outline, floorplan regions, clocks, constraints and spare cells of
1.1, and redraws the M9 grid east of the array with the register files'
clock cells under it, so every base layer is new. Later fixes are
metal-only ECOs on its final database.

What changed
~~~~~~~~~~~~

- The six M9 pairs east of the array moved. The first stands at the start
  of the rows beside the array and the others follow 19.73 um apart. The
  chip must feed these positions:

  =======  =========================  =========================
  pair     1.1, x um                  1.2, x um
  =======  =========================  =========================
  1 to 6   7.18, 18.44, 26.87,        unchanged
           35.34, 43.77, 52.24
  7        67.15                      61.05
  8        85.86                      80.78
  9        104.58                     100.52
  10       123.30                     120.25
  11       142.02                     139.98
  12       160.73                     159.72
  =======  =========================  =========================

  The integration notes give each pair's current per rail, and the
  hand-off LEF check holds the abstract's M9 pins to that list.
- The buffers that drive the register files' clock pins stand under the
  first pair east of their macro, and the clock tree's root gate, the
  register files' clock gate and the trunk's first buffer under a pair.
  The worst IR drop fell from 1.99% to 1.00% (VDD) and 0.93% (VSS), and
  it stays within 2% with up to about 4 times the register files' present
  clock load (run record "IR drop against the register files' clock
  load").
- The hand-off check's timing sessions read copies of the kit's clock gate
  views in which a gate held open by ``scan_en`` passes the clock, as
  sign-off's timer does. The stand-alone shift-mode constraints now agree
  with sign-off's within 0.43 ps, and ``make handoff`` passes.

What is signed off
~~~~~~~~~~~~~~~~~~

From a clean checkout of the release commit with an empty ``build/``, one
``make signoff`` rebuilt the block from the RTL to GDS in 50 minutes and
ended ``SIGNOFF PASS lionfish_cac: 28 passed``, with the sign-off record
matched and every goal met, and every own check passed on the same netlist.
``signoff run signoff/lionfish_cac.toml --release`` on the same build also
ended ``SIGNOFF PASS``. The final DEF, netlist and GDS were identical byte
for byte to those of the working build. The runs are in the run record
"Release 1.2 runs".

==============================  ==========================  ==========  ==========
figure                          specification               1.1         1.2
==============================  ==========================  ==========  ==========
setup, func, SS, 5% OCV         slack >= 0 at 943 ps        +33.0 ps    +27.7 ps
hold, func, FF                  slack >= 0                  +12.1 ps    +10.7 ps
placed cells                    about 50,000                52,417      54,989
spare cells                     1.5 to 2% of placed cells   1.77%       1.69%
IR drop at full load, VDD       2% per rail                 1.55%       1.00%
IR drop at full load, VSS       2% per rail                 1.99%       0.93%
register files in IR analysis   27 mW at least              53.6 mW     53.6 mW
idle ratio                      15% at most                 3.5%        3.7%
SLVT share                      25% at most                 9.3%        10.2%
clk insertion, SS mean          250 ps budget               239.7 ps    237.0 ps
die area                        21,037 um2 at most          21,036 um2  21,036 um2
==============================  ==========================  ==========  ==========

Hand-off views
~~~~~~~~~~~~~~

The same views as 1.1, from the 1.2 final database, and ``make handoff``
passes. The abstract's M9 pins stand at the pairs listed above and in the
integration notes. The stand-alone constraints agree with sign-off's within
0.56 ps in both modes, now that the check's own timing sessions clock the
registers behind clock gates held open in shift mode (run record "Hand-off
clock arrivals in shift mode"). The timing models agree with flat timing
within 1.99 ps, on ``cfg_load``, whose wire to its first buffer the model
times a little differently; elsewhere within 0.41 ps.

Weaknesses and misses
~~~~~~~~~~~~~~~~~~~~~

- The register files' clock leads the registers by 16.6 ps, not the 40 ps
  aimed at, because the tree builder put the root gate further from the
  array. Hold into the register files took 1,833 hold cells at the tree
  stage, and setup keeps release 1.0's margin by 1.0 ps.
- DRC was judged on sampled windows: nine draws read 174 of the die's 234
  windows (run record "Layout of release 1.2").
- LVS without device extraction, no register file layout, typical-only
  register file timing, one RC model, the power-up reset order and the
  surviving mutants stand as in 1.1.
- The ECO stage was tried on a copy of the 1.2 layout with a deliberate
  change and passed the ECO's whole sign-off (run record "Metal-only ECO
  trial on release 1.2"). No ECO is applied.

Release 1.1
-----------

Release 1.1 is built from commit ``e4cacd4``. It keeps the
RTL, pins, outline, floorplan regions, clocks and constraints of 1.0, adds
spare cells for metal-only changes, and was laid out again from the same
RTL, so every base layer is new. Later fixes are metal-only ECOs on its
final database.

What changed
~~~~~~~~~~~~

- 58 clusters of 16 spare cells (inverters, buffers, NAND2, NOR2, AOI22,
  OAI22, XOR2, AO22, two scan flops without reset and the cluster's own tie
  cells, all LVT), 928 cells or 1.77% of the placed cells. They are placed
  and fixed before global placement, on a grid over every region in
  proportion to its cells, and kept off the scan chains. The floorplan check
  and the scan flush tell them by their connections.
- The specification's limits no longer add 3 mW to each register file on
  top of its Liberty power, and a goal holds the register files' power in
  the IR analysis to at least 27 mW. The 2% IR limit is stated as the
  block's own drop from its M9 pins.
- A metal-only ECO stage (``make eco-metal``) with its own sign-off
  configuration, tried on a copy of the release layout and not applied.

What is signed off
~~~~~~~~~~~~~~~~~~

From a clean checkout of the release commit with an empty ``build/``, one
``make signoff`` rebuilt the block from the RTL to GDS in 59 minutes and
ended ``SIGNOFF PASS lionfish_cac: 28 passed``, with the sign-off record
matched and every goal met, and every own check passed on the same netlist.
``signoff run signoff/lionfish_cac.toml --release`` on the same build also
ended ``SIGNOFF PASS``. The final DEF, netlist and GDS were identical byte
for byte to those of the working build. The runs are in the run record "Release 1.1 runs".

==============================  ==========================  ==========  ==========
figure                          specification               1.0         1.1
==============================  ==========================  ==========  ==========
setup, func, SS, 5% OCV         slack >= 0 at 943 ps        +26.7 ps    +33.0 ps
hold, func, FF                  slack >= 0                  +12.1 ps    +12.1 ps
placed cells                    about 50,000                53,222      52,417
spare cells                     1.5 to 2% of placed cells   none        1.77%
IR drop at full load            2% per rail                 1.97%       1.99%
register files in IR analysis   27 mW at least              80.6 mW     53.6 mW
idle ratio                      15% at most                 3.8%        3.5%
SLVT share                      25% at most                 10.0%       9.3%
die area                        21,037 um2 at most          21,036 um2  21,036 um2
==============================  ==========================  ==========  ==========

The 1.0 power and IR figures were taken with the limits of their time.

Hand-off views
~~~~~~~~~~~~~~

The same views as 1.0, from the 1.1 final database. The abstract and the
timing models passed their checks, the models within 0.37 ps of flat timing
on every port. The stand-alone shift-mode constraints time
``s_axis_tvalid`` 2.3 ps more pessimistically than sign-off's, beyond the
check's 2 ps, so ``make handoff`` fails on that comparison. Every other port
matches within 0.5 ps.

Weaknesses and misses
~~~~~~~~~~~~~~~~~~~~~

- IR drop takes 1.99% of the block's 2% at full load, on buffers of the
  register files' clock at the ends of rows beside the array. A grid with an
  M9 pair closer to them read 1.69% but its placement lost setup margin, and
  it was not taken.
- The hand-off's shift-mode constraint check fails on ``s_axis_tvalid``, as
  above.
- DRC was judged on sampled windows (run record "DRC over the die").
- LVS without device extraction, no register file layout, typical-only
  register file timing, one RC model, the power-up reset order and the
  surviving mutants stand as in 1.0.
- The ECO stage was tried once, on a copy, and its sign-off was run in
  groups rather than as one whole run.
