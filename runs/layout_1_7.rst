Layout of release 1.7
=====================

Release 1.7 lays out the three builds again from the RTL of ``74879c8``,
whose load edge detector copies every load made during a core reset (run
record "Loads during a core reset lost in pairs"). The change is one flop
and a few gates. Synthesis, the stage scripts, constraints, floorplans,
pins and spare-cell plans are those of release 1.6.

Runs, in the working checkout on ``74879c8`` (8 threads for layout):

- ``make synth`` and ``make synth GRADE=g1150``, then ``make final`` for
  the default grade, ``GRADE=g1150`` and ``OUTLINE=portrait``;
- ``make signoff`` on the 1.06 GHz grade, which failed only its record
  (below), then for each build ``signoff run CONFIG --record`` on its
  layout, which wrote the build's rows in ``runs/signoff.csv``. The
  portrait's ``make signoff`` was stopped a few minutes in for its record
  run, and the 1.15 GHz grade's sign-off ran with ``--record`` alone;
- the own checks on each final netlist with the parasitics of the build's
  sign-off run (``make checks reset-x-final clock-report equivalence-final
  check-floorplan-ports`` with ``CHECK_SPEF_SS`` and ``CHECK_SPEF_TT``),
  ``make check-floorplan`` on each placement, ``make ir-pairs``,
  ``runs/power_split.py`` on each power table;
- ``make handoff``, ``make test-handoff`` and ``make trial`` for each
  build, and ``make test-trial`` for the 1.06 GHz grade and the portrait;
- ``make eco-metal ECO=tests/cases/eco_trial`` and the ECO's whole
  sign-off on the 1.06 GHz grade.

Two sign-off runs shared the machine at a time, with the own checks and
hand-off runs beside them; the machine was oversubscribed (load up to 33
on 15 cores) for about an hour, which lengthened the runs but does not
change their results.

Sign-off
--------

The first ``make signoff`` passed every check but its record::

    FAIL  record       24 of 25 items passed, 0 s
            fail wire_length_um: 4.6026e+05, recorded as 4.7428e+05 (within 9.49e+03)
    SIGNOFF FAIL lionfish_cac (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The new layout routes 3.0% less wire than release 1.3's. The runs with
``--record``::

    SIGNOFF PASS lionfish_cac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lionfish_cac-g1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lionfish_cac-portrait: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check passed in all three (``PASS  lock``). The record is not
applicable while it is written; the release runs compare against these
rows (run record "Release 1.7 runs").

Figures
-------

Each build against its release 1.6 layout (1.06 GHz: release 1.3's layout,
run record "Layout of release 1.3"; 1.15 GHz: run record "Speed grade
1.15 GHz"; portrait: run record "Layout of the portrait derivative"):

=============================  =====================  =====================  =====================
figure                         1.06 GHz, 1.6 to 1.7   1.15 GHz, 1.6 to 1.7   portrait, 1.6 to 1.7
=============================  =====================  =====================  =====================
setup, func, SS                +37.8, +37.5 ps        +28.1, +36.3 ps        +31.6, +28.8 ps
hold, func, FF                 +11.9, +11.1 ps        +11.7, +11.4 ps        +11.6, +12.0 ps
``rf_read`` at SS              +88.6, +102.9 ps       +54.3, +76.7 ps        +59.2, +64.1 ps
clk insertion, SS, mean        239.8, 242.4 ps        243.2, 245.3 ps        248.1, 247.9 ps
clk skew, SS                   20.6, 20.2 ps          19.1, 17.2 ps          24.2, 24.2 ps
port registers vs mean         9.1, 8.6 ps            8.7, 9.8 ps            11.4, 12.2 ps
IR drop VDD                    1.35, 1.00%            1.21, 1.04%            0.75, 0.75%
IR drop VSS                    1.10, 0.93%            1.07, 0.91%            0.98, 0.98%
standard-cell power            13.33, 13.34 mW        14.63, 14.43 mW        12.84, 13.03 mW
placed cells                   49,820, 49,718         50,317, 50,205         49,960, 49,801
spares at placement            1.86, 1.93%            1.88, 1.94%            1.92, 1.93%
SLVT share                     8.2, 10.3%             9.4, 9.7%              8.1, 8.4%
idle ratio                     3.4, 3.6%              3.3, 3.5%              3.5, 3.6%
routed wire                    474,280, 460,261 um    478,334, 469,705 um    457,142, 453,592 um
synthesized cells              42,885, 42,736         43,663, 43,520         42,885, 42,736
=============================  =====================  =====================  =====================

Every aim of release 1.6 holds on the new layouts: setup and hold at least
+10 ps, IR drop at most 1.8%, insertion within 250 ps (280 ps at
1.15 GHz), port registers within 30 ps of the mean, SLVT at most 25%, idle
ratio within 15%, placed cells at most 53,000 with spares at 1.5 to 2%, and
standard-cell power at most 16.0 mW at 1.15 GHz. The spare share is now
counted by ``make check-floorplan`` on each placement; the 1.6 column of
the default grade is 1.3's count.

The worst drops stand elsewhere than in 1.6: on the 1.06 GHz grade VDD
drops 6.98 mV at a repair buffer in the input strip (11.93, 65.07) and VSS
6.54 mV at a clock leaf buffer near the interpolators (149.36, 88.56),
against 9.43 mV at the output FIFO in 1.3. On the 1.15 GHz grade the worst
are clock leaf buffers at (69.44, 21.87) on VDD and (111.73, 111.78) on
VSS; on the portrait they are the register file in the north-west corner
on VDD (5.25 mV) and a register file clock buffer on VSS (6.85 mV).

Standard-cell power by group (``runs/power_split.py``, mW):

========================  ========  ========  ========
group                     1.06 GHz  1.15 GHz  portrait
========================  ========  ========  ========
clock tree buffers        2.440     2.652     2.414
clock gates               0.143     0.153     0.134
registers                 5.823     6.315     5.759
hold cells                0.060     0.086     0.086
combinational             4.877     5.218     4.635
spare cells               0.001     0.001     0.001
all standard cells        13.343    14.425    13.030
========================  ========  ========  ========

The SLVT share of the 1.06 GHz grade rose from 8.2% to 10.3% (5,140 of
49,718 cells), which draws 4.48 mW of its 13.34 mW as leakage-weighted
total of those cells; the power stays that of 1.3 within 0.02 mW.

Own checks
----------

On each final netlist with the extracted parasitics:

::

    scan flush: PASS 8 chains, 8844 flops, lengths 1005 1006 1006 1005 1006 1006 1006 1804, 221 s (build/flow/final.v)
    SLVT share: PASS 10.3% (5140 of 49718 standard cells, limit 25%) (build/flow/final.v)
    idle ratio: PASS 3.6% (idle 0.4612 mW over workload 12.9635 mW, limit 15%, parasitics extracted, period 0.943 ns, 1559 s) (build/flow/final.v)
    rf_read slack: PASS 102.9 ps at SS, period 943.0 ps, uncertainty 28.0 ps, 5% OCV, parasitics extracted, propagated clock
    clock clk      ss:  7040 registers, insertion min  233.6 mean  242.4 max  253.8 ps, skew  20.2 ps
    worst port register 8.6 ps from the mean (limit 30 ps)
    PASS ports: 77 inputs start on a FIXED buffer within 3 um, the farthest s_axis_tdata[9] at 2.33 um

    scan flush: PASS 8 chains, 8844 flops, lengths 1005 1006 1006 1005 1006 1006 1006 1804, 275 s (build/portrait/flow/final.v)
    SLVT share: PASS 8.4% (4160 of 49801 standard cells, limit 25%) (build/portrait/flow/final.v)
    idle ratio: PASS 3.6% (idle 0.4558 mW over workload 12.6494 mW, limit 15%, parasitics extracted, period 0.943 ns, 866 s) (build/portrait/flow/final.v)
    rf_read slack: PASS 64.1 ps at SS, period 943.0 ps, uncertainty 28.0 ps, 5% OCV, parasitics extracted, propagated clock
    clock clk      ss:  7040 registers, insertion min  235.1 mean  247.9 max  259.3 ps, skew  24.2 ps
    worst port register 12.2 ps from the mean (limit 30 ps)
    PASS ports: 77 inputs start on a FIXED buffer within 3 um, the farthest s_axis_tdata[53] at 2.21 um

::

    scan flush: PASS 8 chains, 8844 flops, lengths 1005 1006 1006 1005 1006 1006 1006 1804, 186 s (build/g1150/flow/final.v)
    SLVT share: PASS 9.7% (4866 of 50205 standard cells, limit 25%) (build/g1150/flow/final.v)
    idle ratio: PASS 3.5% (idle 0.4891 mW over workload 14.0135 mW, limit 15%, parasitics extracted, period 0.87 ns, 1137 s) (build/g1150/flow/final.v)
    rf_read slack: PASS 76.7 ps at SS, period 870.0 ps, uncertainty 28.0 ps, 5% OCV, parasitics extracted, propagated clock
    clock clk      ss:  7040 registers, insertion min  237.4 mean  245.3 max  254.5 ps, skew  17.2 ps
    worst port register 9.8 ps from the mean (limit 30 ps)
    PASS ports: 77 inputs start on a FIXED buffer within 3 um, the farthest s_axis_tdata[9] at 2.33 um

The four-state reset check passed in both release orders on the RTL and
on each final netlist, and each final netlist was proved equal to the
mended RTL (``make equivalence-final``). The chains hold 8,844 flops,
one more than in 1.6: the detector's flag.

Hand-off and trial tops
-----------------------

``make handoff`` on each build::

    handoff LEF: PASS 162 signal pins for 162 ports on their planned edges and layers, VDD and VSS on M9 at the 12 listed pairs with 12 straps each, ...
    handoff pg netlist: PASS 361779 instances with the final netlist's cells and signal connections, ...
    handoff constraints func: PASS 284 port checks within 2 ps (largest 0.52 ps), 0 bounded ones timed in both, 36 untimed in both, of 320
    handoff constraints shift: PASS 300 port checks within 2 ps (largest 0.52 ps), 0 bounded ones timed in both, 20 untimed in both, of 320
    handoff model func: PASS 266 port checks within 2 ps (largest 0.35 ps), 18 bounded ones timed in both, 36 untimed in both, of 320
    handoff model shift: PASS 298 port checks within 2 ps (largest 0.48 ps), 2 bounded ones timed in both, 20 untimed in both, of 320

=========================  ==========  ==========  ==========
figure                     1.06 GHz    1.15 GHz    portrait
=========================  ==========  ==========  ==========
constraints vs sign-off    0.52 ps     0.21 ps     1.35 ps
models vs flat             0.35 ps     0.41 ps     0.38 ps
shift models vs flat       0.48 ps     0.54 ps     0.47 ps
power netlist instances    361,779     361,181     377,221
abstract pin shapes        186         186         190
=========================  ==========  ==========  ==========

The two grades' abstracts are the same file, since the 1.15 GHz grade
copies the default grade's pins. The portrait's stand-alone constraints
agree with sign-off's within 1.35 ps (1.6: 0.17 ps), inside the check's
2 ps.

The pins against release 1.6's: the placements of ``c2c9150`` were built
again from that commit in a separate worktree (``make`` to the placed
database, default and portrait), and each pin of the two placed DEFs
compared. Every pin keeps its edge and layer; 155 of the 162 signal pins of
the default outline move, by 5.0 um at the median and at most 103.0 um
(``m_axis_tuser[0]``), and 154 of the portrait's, by 8.3 um at the median
and at most 106.6 um (``m_axis_tdata[6]``). The flow places the pins from
each layout's cell locations within their planned edges and layers, so a
new layout moves them. The 1.15 GHz grade's pins equal the default's.

Flat timing of the stream and ring ports in the hand-off (stand-alone
constraints, worst of each group, setup at SS and hold at FF, ps):

=================================  ===============  ===============  ===============
ports                              1.06 GHz         1.15 GHz         portrait
=================================  ===============  ===============  ===============
``s_axis_*`` inputs                +115.7, +17.4    +67.5, +15.0     +140.8, +14.0
``m_axis_tready``                  +34.1, +20.9     +36.7, +21.7     +50.8, +29.9
outputs                            +327.9, +56.3    +189.9, +54.8    +296.2, +48.1
``cfg_sdi``, ``cfg_load``          +3,722, +37.9    +4,019, +51.9    +4,145, +35.6
``cfg_sdo``                        +4,676, +113.3   +4,629, +128.7   +4,642, +127.8
=================================  ===============  ===============  ===============

``m_axis_tready`` lost 15 ps at the 1.06 GHz grade's pin (1.6: +49.1 ps)
and gained 10 ps at 1.15 GHz (1.6: +26.7 ps): the port's cone is placed
anew with each layout.

The 1.06 GHz trial top (``make trial``)::

    trial straps: PASS 72 straps of 3 instances (VDD 12, VSS 12 each), each with V9 vias of its own net (fewest 7, most 8)
    trial timing func default: PASS 1690 checks within 2 ps (largest 0.32 ps), 210 untimed in both, of 1900
    trial timing shift default: PASS 1786 checks within 2 ps (largest 0.32 ps), 114 untimed in both, of 1900

The router left no violation. At the trial's east ports ``m_axis_tready``
reads -0.1 ps (``p0``), -0.1 ps (``p1``) and +1.9 ps (``p2``) at SS in the
hierarchical timing and 0.0, +0.1 and +2.0 ps flat (1.6: +14.8, +14.5 and
+17.1 ps), the 15 ps that the block's pin lost: the top's buffer, wire and
budget counting take the rest, as run record "Trial top" reads them.
The other two trial tops::

    trial straps: PASS 72 straps of 3 instances (VDD 12, VSS 12 each), each with V9 vias of its own net (fewest 7, most 8)
    trial timing func g1150: PASS 1690 checks within 2 ps (largest 0.58 ps), 210 untimed in both, of 1900
    trial timing shift g1150: PASS 1786 checks within 2 ps (largest 0.58 ps), 114 untimed in both, of 1900
    trial straps: PASS 84 straps of 3 instances (VDD 14, VSS 14 each), each with V9 vias of its own net (fewest 10, most 11)
    trial timing func portrait: PASS 1690 checks within 2 ps (largest 0.37 ps), 210 untimed in both, of 1900
    trial timing shift portrait: PASS 1786 checks within 2 ps (largest 0.37 ps), 114 untimed in both, of 1900

Both routed with no violation. Worst of the hierarchical and flat figures
at each trial's ports, ps:

=======================  ===========  ===========  ===========
figure                   1.06 GHz     1.15 GHz     portrait
=======================  ===========  ===========  ===========
``m_axis_tready`` setup  -0.1         +4.5         +17.6
(1.6)                    (+14.5)      (-7.9)       (+15.8)
ring links, hold at FF   +246.7       +276.1       +268.2
(1.6)                    (+258.0)     (+284.2)     (+283.1)
``cfg_clk`` pins, SS     17.9 apart,  17.9 apart,  12.3 apart,
                         ``p2`` last  ``p2`` last  ``p0`` last
=======================  ===========  ===========  ===========

At 1.15 GHz the port now passes, since the block's pin gained 10 ps; at
943 ps it misses by 0.1 ps, since the pin lost 15 ps. ``make test-handoff``
on each build and ``make test-trial`` on the 1.06 GHz grade and the
portrait passed, each check refusing its broken copy.

Metal-only ECO trial
--------------------

``make eco-metal ECO=tests/cases/eco_trial`` took the trial change (frame
parity on bit 60) onto a copy of the 1.06 GHz grade's final database::

    start: 361779 instances, 812 free spares
    cells added, removed, resized or moved: 0
    ECO: 33 pins rewired, 10 spares taken, 21 nets routed again
    eco: setup 28.8 ps, hold 9.8 ps, 0 slew or capacitance violations, 0 endpoints of the change miss

Its whole sign-off (``signoff/lionfish_cac_eco.toml`` with ``--record``,
which wrote the ECO's rows in ``runs/signoff.csv``) ended ``SIGNOFF PASS
lionfish_cac-eco: 29 passed``, with no cell added, removed, resized or
moved, setup +37.7 ps and hold +8.9 ps.

Not run
-------

The ECO trial ran on the 1.06 GHz grade only. On the 1.15 GHz grade and
the portrait it last ran on the layouts that release 1.6 shipped (the
grade's at ``274f89f``, run record "Release 1.4 runs"; the portrait's at
``a64381d``, run record "Layout of the portrait derivative"), and their
record rows in ``runs/signoff.csv`` are from those runs. ``make
ir-cells``, ``make ir-load`` and ``make ir-map`` were not run on these
layouts. The sign-off DRC read 47 of the die's 234 windows in each build,
as in every sign-off here; the other windows were not read.
