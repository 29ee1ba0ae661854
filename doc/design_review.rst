Lionfish-CAC design review
==========================

The plan was reviewed against the requirements before design work, by
reading only, in three passes: normal operation, limits and mode changes,
and budgets. A second reading of the plan added four cases (R1 to R4). Each
finding below was worked through with numbers, the plan was changed where
the finding held, and each has a test or a run that shows it.

The bench runs are named by their ``+test`` argument.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - After blanking the root gate is closed but ``s_axis_tready`` is high.
       The frame-start beat is handshaken on an edge that the gated skid
       register never sees, so the frame start is lost.
     - high
     - ``s_axis_tready`` is low whenever the root gate is closed. An ungated
       wake flop samples ``s_axis_tvalid`` and opens the gate, and tready
       rises one cycle later.
     - ``stalls`` (gaps of 1, 12, 40 and 200 cycles inside and between
       rows, tiles and frames, every beat compared); the same run at gate
       level
   * - DR2
     - With frames back to back, the next frame start is accepted right
       after the last flush row, while the old frame's last pairs are still
       in the fringe stages, so they meet the new fringe settings.
     - high
     - tready falls from the beat count one cycle ahead of a tile's last
       beat. After a frame's last flush it stays low until the stages after
       the window are empty, and only then does the frame start make the
       pending settings active.
     - ``settings`` (two back-to-back frames with different R, centre and
       fringe settings, a fringe that fires at the right edge of the last
       row, the second frame start offered at once)
   * - DR3
     - A core reset with the gates closed gives no clock edges to the gated
       registers, so they keep their old state (R reads 7 from an all-ones
       start).
     - high
     - The synchronized core reset is ORed into the root and every leaf
       enable. ``rst_n`` must be low for at least four cycles.
     - ``core_reset`` (reset while idle with the gates closed, and in
       mid-traffic, then a frame without a load); gate-level runs from
       random and all-ones starts
   * - DR4
     - ``rst_n`` falls with ``s_axis_tvalid`` high. tready is still 1 in the
       cycle before the first reset edge, so a beat is handshaken on that
       edge and then cleared.
     - high
     - A three-stage core reset synchronizer. The ports close from stage two
       and the core resets from stage three.
     - ``core_reset`` (``rst_n`` falling at several phases with tvalid high;
       no handshake from the first reset edge until the ports open; the beat
       offered in the first open cycle is the first accepted)
   * - DR5
     - The binary frame count steps from 0x0FF to 0x100 at the ``cfg_clk``
       edge that captures it, so any value can be read back.
     - high
     - Each status bit passes its own two-flop ``cfg_clk`` synchronizer and
       the frame count is Gray-coded.
     - ``ring_phase`` (loads swept across the frame-start handshake, count
       read back as N or N + 1); sign-off's crossings check
   * - DR6
     - A: after one load, a core reset alone clears the edge detector's
       last-level flop, and the detector then fires on the old toggle.
       B: a short ring reset taken raw into the core ends before the ring
       clears the toggle, so the cleared holding register is copied.
     - medium
     - The edge detector is not reset by the core reset. The ring's
       synchronized reset is brought into ``clk`` through a two-flop
       synchronizer, and while it is asserted the detector follows the
       toggle without copying.
     - ``core_reset`` (after one and after two loads, each followed by a
       frame without a load); ``ring_reset`` (ring resets of 10, 20 and
       30 ns with the toggle at 1)
   * - DR7
     - At W = 12 the window's scan flops and crossbar need about 2,400 um2,
       67% of a 60 x 60 um region meant to be the least dense, and the north
       band with every settings copy reaches 77 to 86%.
     - medium
     - The window region is at least 6,000 um2 at 40% or less. The ring,
       holding and pending copies move south of the window. The floorplan
       reports area and density inside each region.
     - trial placement with its region report and congestion map; the CI
       floorplan check
   * - DR8
     - ASAP7 rails alternate every 0.27 um and M8 is horizontal, so a wide
       M8 strap covers rails of the other net, whose vias then have no
       landing pad.
     - medium
     - M9 vertical straps feed the rails through stacked vias about every
       20 um. M8 straps are at most 0.38 um wide and centred on rails of
       their own net. Each SRAM column has its own M9 straps.
     - the power-grid stage's connectivity check (the flow fails on an
       unconnected supply); sign-off's grid and IR checks at 3 mW per SRAM
   * - DR9
     - The wake flop sits on the short ungated branch and is clocked about
       200 ps before the mean arrival of the gated flops, against a 30 ps
       window for port registers.
     - medium
     - After the tree, the wake flop's clock is delayed until it lies within
       30 ps of the mean at SS and FF. tready is launched from the gated
       side.
     - the clock report after the tree (``make clock-report``: every port
       register against the mean at SS and FF, refused when the wake flop
       sits on the short branch, ``make test-clock-report``); sign-off's
       clocks check

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After an odd number of loads the toggle and the detector are 1 and
       the root gate is closed. A ring reset alone clears the toggle, but a
       detector on the gated clock stays at 1 and later sees a load, so the
       cleared holding register is copied into pending.
     - high
     - The load edge detector is in the ungated domain and follows the
       toggle while the ring's synchronized reset is asserted.
     - ``ring_reset`` (ring reset in idle after an odd number of loads,
       then a frame with the settings unchanged)
   * - R2
     - The stream marks only starts and row ends, so the block cannot tell
       which row ends a tile or which tile ends a frame, and R is undefined
       after a core reset.
     - high
     - ``tile_rows`` and ``frame_tiles`` are settings. Zero means not
       programmed, and such frames are discarded. A core reset clears the
       settings, so R reads 1 and frames are discarded until a load.
     - ``malformed`` (a frame with zero dimensions); ``core_reset`` (frames
       after a reset without a load)
   * - R3
     - Software holds ``rst_n`` low, loads the ring and releases the reset.
       A detector that follows the toggle during core reset absorbs the
       load, and every frame then leaves uncorrected.
     - high
     - The detector is not reset by the core reset and copies only outside
       it. During the reset it follows the toggle and keeps a flag when the
       toggle moves, so the loads made during the reset are copied once when
       it ends, the last one winning, whatever their number.
     - ``core_reset`` (a load while ``rst_n`` is low); ``load_in_reset`` (two
       and three loads in one core reset, and a load whose edge falls from
       4 ns before to 8 ns after the fall of ``rst_n`` followed by one in the
       reset, each then a frame)
   * - R4
     - The last row of a frame arrives with 127 beats, and the next frame
       start is taken as the missing beat, so the new frame is misaligned
       and the old tile is never flushed.
     - medium
     - Rows end on the beat count. A start marker inside a row is held in
       the skid register, the row is completed with zero pixels, the tile is
       flushed and, for a frame start, the pipeline drains before the beat
       is accepted.
     - ``malformed`` (127-beat last row followed by a frame start, and the
       other malformed rows of the interface document)

Release 1.1
-----------

Release 1.1 adds spare cells to the same RTL and is laid out again. Its
plan was read against the requirements, the locked limits and the released
project before the work, and five faults were found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The chip holds three instances, and in a hierarchy the IR limit is
       shared between the levels. With the block's own drop at 1.97% of
       the 2%, the chip's grid and package would have nothing left.
     - high
     - The 2% is this block's limit, the project's only level, on its own
       static drop from its M9 supply pins to the cells, as sign-off
       measures it. The integration notes give the drop per rail and the
       current that each M9 pin must be given.
     - sign-off ir on the 1.0 layout with the old and new limits (run
       record of the IR basis); the integration notes' IR table, from the
       1.1 sign-off run
   * - E2
     - With nothing added to the register file's Liberty power, a
       configuration that takes power over the whole workload run counts
       about 2.2 mW per instance, under the specification's 3 mW, and the
       IR check still passes.
     - high
     - A locked goal holds ``macro_power_mw`` to at least 27 mW. The busy
       window of the sustained run gives about 53.6 mW.
     - sign-off goals on the 1.0 layout with the new limits (PASS, 53.6 mW)
       and with the whole-run window (FAIL, 19.7 mW)
   * - E3
     - Clusters placed before global placement rerun placement, the clock
       tree, routing and the hold stage, so no cell of 1.0 stays in place
       and a frozen check against 1.0 fails on nearly every cell.
     - medium
     - Release 1.1 is a new base-layer release with a whole sign-off run and
       a new record. Metal-only changes start from 1.1's final database.
     - the whole ``--record`` run of 1.1 and the release run from a clean
       checkout (release 1.1 run record)
   * - E4
     - An ECO started from the routed stage lacks the released hold buffers
       and fill, so a frozen check against the release fails even for an
       empty change, and FF hold falls back. The hold repair of that stage
       also adds and moves cells, which a metal-only change cannot.
     - high
     - The metal-only stage starts from the released final database, takes
       its change as patches applied to copies of the RTL and testbench,
       mends hold and slew only with spare buffers, and has its own
       sign-off configuration with ``[frozen]`` against the released final
       layout (base layers, pins, outline).
     - the ECO trial on a copy (frozen, equivalence, bench and timing
       results in its run record)
   * - E5
     - The scan flush counts every scan flop, and a rule that exempts spares
       by their ``spare_`` prefix would still exempt a spare flop that an
       ECO puts to use, since it keeps its name. Left off the chains, it
       would break full scan and nothing would fail.
     - high
     - Checks tell a spare by its connections (inputs on tie cells, clock
       on a tie cell, no load), never by name. A spare flop put to use is
       stitched into a chain of its clock with ``scan_en``.
     - the scan flush on the 1.1 netlist (unused spare flops left out by
       connection); ``make test-scan-flush-spare`` (one spare flop put to
       use off the chains, refused)

Release 1.2
-----------

Release 1.2 keeps the RTL, pins, outline, regions, clocks, constraints and
spare-cell plan of 1.1 and redraws the power grid and the places of the
register files' clock cells, to win IR margin and to mend the hand-off's
shift-mode constraints. Its plan was read against the requirements, the
locked limits and the released 1.1 project before the work, and five
faults were found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The M9 straps are the block's supply pins. The 1.1 notes give the
       chip twelve pairs per rail at fixed x positions. A grid that moves
       or adds a pair leaves a chip grid drawn to those notes landing on
       no strap, and the drop under an unfed pair is unbounded.
     - high
     - 1.2 may move pairs. The integration and release notes give each
       pair's position and current per rail, and the hand-off LEF check
       reads the pairs from the integration notes' table and holds the
       abstract's M9 pins to it.
     - ``make check-handoff-lef`` on the 1.2 abstract; ``make
       test-handoff-lef`` (the VDD strap of the pair at 80.78 um moved
       2 um, refused)
   * - F2
     - The shift-mode miss of 1.1 was put down to sign-off's reference
       register. With about 7,000 registers over 16 ps of skew the
       register nearest the mean lies within hundredths of a picosecond of
       it, so that cannot explain 2.3 ps.
     - high
     - The arrivals were measured in the check's own timer session. There
       the kit's clock gates, held open by ``scan_en``, pass no rising
       edge, so the check's sign-off side counted 12 registers, not the
       7,039 that sign-off's timer and the router clock. The check's
       sessions now read copies of the gates' Liberty in which a held-open
       gate passes the clock, and the stand-alone file stays on the mean
       of all registers. The 2 ps tolerance is unchanged.
     - run record "Hand-off clock arrivals in shift mode"; ``make handoff``
       and ``make test-handoff`` on the 1.2 layout
   * - F3
     - Setup over five layouts of this RTL read +19.2 to +33.0 ps, the
       router's extraction reads about 8 ps tighter than sign-off's, and
       hold repair only mends hold below +10 ps, so a floor above that is
       not aimed at.
     - medium
     - Setup is judged after the hold stage with sign-off's extraction, at
       least release 1.0's +26.7 ps at SS. Hold is held to the hold
       stage's own target, +10 ps at FF. The ``m_axis_tready`` cone's
       margin is measured.
     - sign-off slack on the 1.2 layout (+27.7 ps, +10.7 ps) and the
       table against 1.1 in the run record "Layout of release 1.2"
   * - F4
     - The 1.1 trial moved one pair and widened the next span to 24.3 um,
       which put the register files' clock gate 9.9 um from a strap. That
       gate stands beside its trunk tap's driver, with 10.3 ps of
       insertion headroom.
     - medium
     - A pair at the start of each row stretch beside a macro, the pitch
       counted from it (19.73 um east of the array). After the tree is
       built the root gate, its feeding buffer and the trunk's first
       buffer move together under the nearest pair. The tap search weighs
       the gate's distance to the stacks. The buffers that drive the
       register files stand under the first pair east of their macro.
     - sign-off ir with each clock cell's drop and stack distances
       (``make ir-cells``, run record "Layout of release 1.2"); ``make
       clock-report`` (237.0 ps mean at SS); ``make test-pdn-stacks``
   * - F5
     - Taking 27 mW of register-file power out of the analysis left the
       worst drops on the same clock cells, so the margin was held against
       the wrong sensitivity. What raises them is the clock cells' own
       load.
     - medium
     - The plan and the integration notes state that the drop follows the
       clock cells' load and give the load that the margin holds, measured
       by sign-off's ir with heavier clock pins on the register files.
     - sign-off ir on the 1.2 layout with the drop on each register-file
       clock cell (run record "Layout of release 1.2"); ``make ir-load`` at
       3.5, 4.0 and 4.5 times the clock pins' load: 2% holds to about 4
       times (run record "IR drop against the register files' clock
       load"); integration notes, IR drop

Release 1.3
-----------

Release 1.3 recovers power and cells on the RTL, signal pins, outline,
regions, M9 grid, clocks, constraints and spare-cell plan of 1.2, and is
laid out again. Its plan was read against the requirements, the earlier
findings and the signed-off 1.2 project before the work, and three serious
faults and one minor one were found. The split of 1.2's power and hold
cells that the fixes rest on came first (run record "Power and hold cells
of release 1.2"). It also showed that the register files' inputs held 110
of 1.2's 4,306 hold cells and the scan links 3,554, not the 1,833 that the
plan gave to the register files.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A 40 ps register-file clock lead does not fit the insertion budget:
       the gate already taps the root gate's own output, and 23.4 ps more
       lead against 13.0 ps of headroom moved every register later
       (262.2 ps in a trial). The 50 ps hold is checked at FF, where the
       lead is smaller.
     - high
     - The flops that drive the register files' address and data pins get
       a delayed clock leaf of their own, sized from the hold shortfall at
       FF and capped by the hold slack at the flops' own inputs, with
       their setup into the register files reported at SS. Flops that also
       feed the gate enable keep hold cells.
     - hold cells into the register files counted on the 1.3 layout, with
       sign-off hold at FF and setup at SS (run record "Layout of release
       1.3")
   * - G2
     - The listed measures (hold cells, SLVT leakage, sub-x1 sizes) give
       about a tenth of a 10% saving, the clock tree and registers had no
       measure, and the aim was set on a different power figure from the
       one that was split.
     - high
     - Every power figure is sign-off's at TT over the busy window. The
       split comes first. The tree's buffer list, registers and other
       cells moved to a slower threshold and a smaller size where slack
       allows, recovery kept off the port buffers and the ``m_axis_tready``
       cone, each measure's gain recorded, a miss listed after three
       attempts.
     - sign-off power on 1.2 and 1.3 by group (run records "Power and hold
       cells of release 1.2" and "Layout of release 1.3")
   * - G3
     - The cell aim did not close: 1.2's 51,716 cells that are not hold
       cells left room for 701 hold cells, and the scan links that cross
       clock-gate branches, which held most hold cells, were not
       addressed.
     - high
     - The aim is at most 1,312 hold cells. Scan chains walk each band by
       clock-gate leaf within the floorplan check's bands and lengths; the
       resizer's hold repair takes what remains.
     - hold cells by group on 1.2 and 1.3, the scan flush and the
       floorplan check on 1.3 (run record "Layout of release 1.3")
   * - G4
     - The hand-off model check passed on 1.2 by 0.01 ps on ``cfg_load``,
       whose only load stood 44 um from the pin; the model's error grows
       with that wire.
     - medium
     - Each input's first buffer is placed beside its pin and fixed once
       the tree stands, dont_touch with the pin's net, and the floorplan
       check holds the pin-to-first-cell distance. The 2 ps tolerance
       stays.
     - ``make handoff`` on 1.3 with each port's model difference (run
       record "Layout of release 1.3"); ``make check-floorplan-ports`` and
       ``make test-check-floorplan-ports`` (a buffer moved 40 um and one
       left movable, refused)

The minor finding: the release aims (power, cells, IR 1.8%, the timing
floors) are the release's, not limits of the specification, and the
integration notes still gave some 1.1 figures. The documents of 1.3 name
the aims as the release's, and the integration notes take 1.3's figures.

Release 1.4
-----------

Release 1.4 adds a 1.15 GHz grade of the same block (870 ps) beside the
1.06 GHz grade, which stays the default build and 1.3's layout. Its plan was
read against the requirements, the earlier findings and the signed-off 1.3
project before the work, and five serious faults were found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The 870 ps period would reach the grade's constraints and no other
       check: the read slack line and the hand-off views took the period
       from the locked limits (943 ps), and the idle ratio, the reset
       simulation and sign-off's bench from the design description
       (0.943 ns). The grade's read line would read +88.6 ps where it has
       about +15.6 ps.
     - high
     - The grade has its own design description (``clk`` at 0.870 ns,
       which sign-off passes to the bench as ``period_ns``) and its own
       constraints. Every own check, view and the ECO configuration takes
       the period from the grade's files and prints it, and a grade whose
       description and constraints disagree is refused.
     - ``make test-grade-period``; the grade's read line, idle ratio,
       reset simulation, clock report and hand-off constraints each print
       870 ps, and its whole sign-off runs power on the 870 ps workload
       (run record "Speed grade 1.15 GHz")
   * - H2
     - One set of integration notes would not fit two grades: the grade
       builds a new tree, and at 1.15 GHz the register files draw about
       58 mW, so a chip grid sized to 1.3's 95.6 mA per rail is short.
     - high
     - The integration notes give each grade's period, insertion and skew
       at SS and FF, port slacks, power, current per M9 pair and IR margin,
       and the chip sizes its grid for the grade that it places.
     - ``make ir-pairs`` and ``make clock-report`` on the grade, with both
       grades' tables in the integration notes
   * - H3
     - The need would be measured on a power-recovered layout: 1.3's slacks
       are what recovery left, so its class table would steer the measures
       by recovery, and a power ceiling scaled from 13.33 mW assumes
       savings whose slack is gone.
     - high
     - The class table that decides the measures comes from a first grade
       placement repaired on global routes at 870 ps with no recovery; 1.3
       at 870 ps is only a quick look. The power ceiling is 16.0 mW, 1.2's
       unrecovered 14.09 mW scaled by 943/870 with 5% for closure.
     - ``make quick-look GRADE=g1150`` and ``make route-classes
       GRADE=g1150``, both tables and power by group against 1.3 and 1.2
       (run record "Speed grade 1.15 GHz")
   * - H4
     - The RTL fallback would spend latency that the chip depends on: a
       retimed stage after the window adds a cycle to both grades, and the
       interface promises exactly (R + 1) x 128 + 12 cycles.
     - high
     - No change of this release moves either grade's latency. An RTL
       change must keep it, with a placement's timing report as its
       reason, and both grades are then signed off again.
     - the locked testbench's latency run (``test=reach``) in both grades'
       whole sign-off, on their final netlists: 268, 396, 524 and 652
       cycles for R = 1 to 4
   * - H5
     - ``m_axis_tready`` would miss at 870 ps (+49.1 ps at SS in 1.3 with
       its 424 ps budget), and its endpoints are port registers and gate
       pins where skew cannot help.
     - high
     - ``m_axis_tready`` is a class of its own from the first grade run.
       Where the class table shows it short, its first buffer is resized
       for 870 ps before it is fixed, with SLVT and sizing on its cone
       first, and if that is not enough a latency-neutral RTL change,
       never a looser budget. The grade is synthesized and repaired at
       870 ps, and its cone then had +29.3 ps on global routes, so none of
       these was needed.
     - the port's slack at SS in both class tables and in the hand-off's
       port table: -22.5 ps on 1.3 at 870 ps, +29.3 ps on the grade's
       global routes, +27.7 ps at sign-off (run record "Speed grade
       1.15 GHz")

Release 1.5
-----------

Release 1.5 completes the hand-off of both grades and tries it in a trial
top, with neither grade's layout changed. Its plan was read against the
released integration notes and hand-off record before the work, and five
serious faults were found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - ``cfg_sdi`` and ``cfg_sdo`` are both on the north edge and the
       abstract blocks the whole die, so a ring link from ``p0`` to ``p1``
       runs around ``p0`` (about 300 um). With the stream pins at the
       stack's west and east edges and no side space, a router cannot reach
       ``p1``'s and ``p2``'s ring pins nor bring them ``cfg_clk``,
       ``cfg_rst_n`` and ``cfg_load``.
     - high
     - A ring corridor on the stack's east side carries the ring links and
       the fan-out with repeaters, the west edge stays abutted, and the
       corridor's wire counts against the east ports' budgets. The notes
       give the corridor and drop "no spacing".
     - ``make trial``: routed with no violation at a 1.89 um corridor and
       2.70 um channels; ``m_axis_tready`` at the top's east ports +14.5 ps
       at 943 ps and -7.9 ps at 870 ps (run record "Trial top")
   * - I2
     - The abstract covered each used layer with one die-sized
       obstruction, its own pins included, so no router finds an access
       point on an M4 or M5 pin and a V9 via lands on obstructed M9.
     - high
     - The chip's abstract opens each obstruction around every pin and
       strap by one routing pitch of its layer and spaces the opened
       obstructions as minimum-width metal. ``make check-handoff-lef``
       refuses a pin under or within a pitch of an obstruction of its
       layer.
     - ``make test-handoff-lef``: the router's abstract refused on all 186
       pin shapes; the trial's route reaches all 486 block pins with no
       violation (run records "Hand-off abstract and power netlist" and
       "Trial top")
   * - I3
     - Bounds with ``set_max_delay -ignore_clock_latency`` read one
       insertion delay apart between a model and flat timing (``rst_n``
       797.4 against 1008.4 ps), so a top that bounds its resets and scan
       ports that way misses 2 ps by 131 to 254 ps.
     - high
     - The trial's constraints time the resets and scan ports against
       their clocks with the latency counted, and those groups keep the
       2 ps.
     - ``make trial-timing`` on both grades: resets within 0.14 ps and
       scan ports within 0.37 ps in both modes (run record "Trial top")
   * - I4
     - The models were checked with a ``BUFx2`` on each input and 4 fF on
       each output. An unbuffered ring link of about 250 um loads
       ``cfg_sdo`` with about 43 fF and slows ``cfg_sdi``, outside those
       conditions.
     - high
     - The trial drives every instance input from a ``BUFx2`` beside its
       pin and loads every output with a buffer beside its pin, and the
       notes give these as the models' conditions.
     - ``make trial-timing``: ring links within 0.45 ps, every pin buffer
       within 0.58 um of its pin (run record "Trial top")
   * - I5
     - With the kit's clock gate views OpenSTA leaves all but 12 of the
       7,039 ``clk`` registers unclocked in shift mode, so the chains'
       ``scan_out`` checks would appear in a model and not in flat timing.
     - high
     - Both of the trial's analyses run in OpenSTA with the hand-off's
       clock gate copies, and the notes give that setup. The shift models
       are checked against flat shift timing read the same way.
     - ``make check-handoff-model``: shift models within 0.51 ps and
       0.60 ps, none in one timing only; ``make trial-timing`` shift mode,
       1,786 checks within 0.45 ps on both grades (run records "Hand-off
       shift-mode models" and "Trial top")

Release 1.6
-----------

Release 1.6 adds the portrait derivative, the same netlist laid out again
from the floorplan on for a 1:1.4 slot with the stream running north to
south. Its plan was read against the requirements, the locked limits and
the kit's register file and technology abstracts before any script, and
four faults were found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - The die is about 171 um tall. A 12 um input strip and a 104 um
       array of three rows of three leave about 55 um below them, and the
       window alone needs 6,000 um2 (49 um across the full width), which
       leaves about 6 um for the interpolators, the fringe stage and the
       output FIFO (about 1,540 um2 of cells).
     - high
     - Two arrays are placed and judged: one row of nine (pairs of R0 and
       MY macros facing shared pin channels) and two rows of five over
       four. If neither closes, the floorplan is drawn again from their
       reports.
     - Both placed at ``023a797``: overflow 5 tracks (one row) against
       1,046 (five over four, 977 in the array), every class positive in
       both, ``rf_read`` +98.5 and +102.6 ps; one row of nine chosen (run
       record "Portrait floorplan")
   * - J2
     - Every ring pin is on its instance's west edge, so ``p0``'s
       ``cfg_sdo`` passes round ``p0`` to reach ``p1``'s ``cfg_sdi``, and
       ``cfg_clk``, ``cfg_rst_n`` and ``cfg_load`` reach ``p2`` over about
       400 um. The north edges abut the demosaic, so nothing can pass
       north.
     - high
     - A ring corridor along the instances' south edges, between them and
       the top's ``m_axis`` ports, with the top's ring ports at its west
       end, sized with its repeaters; its wire counts against the output
       budgets and ``m_axis_tready``.
     - ``make trial OUTLINE=portrait``: routed with no violation at a
       2.16 um corridor and 1.404 um channels, all 84 straps joined,
       hierarchical against flat within 0.50 ps in both modes, ring links
       +283.1 ps of hold at FF, ``m_axis_tready`` at the top's south ports
       +15.8 ps at SS (run record "Trial top", section Portrait derivative)
   * - J3
     - The default's die transposed is 122.6 x 171.6 um, 21,038 um2, over
       the locked 21,037 um2; rounding its height up to whole rows gives
       21,049 um2.
     - high
     - The height is rounded down to whole rows: 122.580 x 171.450 um
       (635 rows, 21,016 um2, 1:1.399). The floorplan check refuses a die
       over the limit, and a ratio more than 0.5% from 1:1.4, before
       placement.
     - The outline check after the floorplan stage stops the flow before
       the grid; it passes at 21,016.3 um2 and W:H 0.7150, and ``make
       test-check-floorplan-outline OUTLINE=portrait`` shows it refusing a
       die one row taller (21,049.4 um2)
   * - J4
     - The requirements fix the outline at 1.4:1 with the stream west to
       east and the ring north. The derivative is 1:1.4 with the stream
       north to south and the ring west, and sign-off checks only the die
       area, so nothing would record the change.
     - medium
     - The specification gives the derivative's outline and pin edges in a
       section of their own, the requirements' outline and edges stay
       those of ``lionfish_cac`` and its 1.15 GHz grade, and the README
       lists the derivative's targets in a column of its own.
     - ``make check-floorplan`` and ``make check-handoff-lef`` hold each
       outline to its own plan; ``make test-check-floorplan-outline``
       refuses a stream pin on the east edge for each outline, and the
       specification's section "Portrait derivative"
