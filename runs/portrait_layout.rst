Layout of the portrait derivative
=================================

Runs: ``make final OUTLINE=portrait`` (8 threads) after each change below,
``signoff run signoff/lionfish_cac_portrait.toml`` on layout B and with
``--record`` on C,
``--only slack,electrical`` on layout D, then ``make signoff
OUTLINE=portrait`` on D at ``a64381d`` (``build/portrait/signoff/full``,
with the own checks on the same netlist), ``runs/power_split.py`` on its
power table, ``make ir-pairs OUTLINE=portrait``, ``make handoff
test-handoff OUTLINE=portrait`` and ``make eco-metal ECO=tests/cases/eco_trial
OUTLINE=portrait`` with the ECO's whole sign-off. The array is one row of
nine (run record "Portrait floorplan"). D's sign-off matched the record
rows written by ``--record`` on layout C, and ``signoff run
signoff/lionfish_cac_portrait.toml --record`` on D then wrote the rows of
``lionfish_cac-portrait`` in ``runs/signoff.csv`` (``SIGNOFF PASS
lionfish_cac-portrait: 28 passed``, the record not applicable while it is
written). The ECO trial's rows (``lionfish_cac-eco-portrait``) come from
its whole sign-off with ``--record`` on D (``SIGNOFF PASS
lionfish_cac-eco-portrait: 29 passed``).

::

    SIGNOFF PASS lionfish_cac-portrait: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       25 of 25 items passed
    scan flush: PASS 8 chains, 8843 flops, lengths 1005 1006 1005 1006 1005 1006 1006 1804
    SLVT share: PASS 8.1% (4038 of 49960 standard cells, limit 25%)
    idle ratio: PASS 3.5% (idle 0.4398 mW over workload 12.4604 mW, limit 15%, parasitics extracted, period 0.943 ns)
    rf_read slack: PASS 59.2 ps at SS, period 943.0 ps, uncertainty 28.0 ps, 5% OCV, parasitics extracted, propagated clock
    clock clk      ss:  7039 registers, insertion min  236.8 mean  248.1 max  261.1 ps, skew  24.2 ps
    PASS ports: 77 inputs start on a FIXED buffer within 3 um, the farthest s_axis_tdata[41] at 2.20 um

What was tried
--------------

- **A, back-to-back macros.** The pairs first stood 0.01 um apart, as the
  site grid left them. The route kept 12 violations, M1 to M3 spacing
  between the two macros' obstructions along each shared edge, which no
  routing can clear, and the stage stopped when its last measure tried to
  move a macro. The pairs now stand 0.108 um apart, and the channels shrank
  from 8.424 to 8.37 um to keep the row within the core.
- **B, scan enable tree.** The first whole sign-off failed ``electrical``:
  688 pins over the 0.32 ns slew limit at SS, all scan enables, the worst
  0.745 ns at ``u_coord_gen.g_lane[3].st6_ddx[0]$_SDFF_PP0_/SE``. The scan
  chains are walked in a frame turned a quarter, so that they end at the
  east edge's scan pins, and the enable tree's buffers were placed at the
  turned coordinates instead of their sinks. The tree now takes the cells'
  own locations.
- **C, insertion.** The second sign-off passed every item but the record,
  which had no rows yet. The final clock report read 250.9 ps of mean
  insertion at SS, 0.9 ps over the 250 ps that the root gate's enable path
  allows: the placer had put the root gate at x = 40 um, west of the core's
  middle, near its enable logic. It is now held at the core's middle
  through global placement (``root_gate_central``), so the clock pin lands
  level with it on the east edge and the tree starts from the centre.

============================  ===========  ===========  ===========
figure                        B            C            D (final)
============================  ===========  ===========  ===========
setup, func, SS               +27.9 ps     +21.4 ps     +31.6 ps
hold, func, FF                +11.8 ps     +13.2 ps     +11.6 ps
slew over the limit, SS       688 pins     0            0
clk insertion, SS, mean       (1)          250.9 ps     248.1 ps
clk skew, SS                  (1)          28.7 ps      24.2 ps
IR drop VDD, VSS              0.75, 0.99%  0.75, 0.99%  0.75, 0.98%
standard-cell power           (1)          12.92 mW     12.84 mW
``rf_read`` at SS             (1)          +75.2 ps     +59.2 ps
sign-off                      FAIL         PASS (2)     PASS 29
============================  ===========  ===========  ===========

(1) Not measured on that layout. (2) Every item but the record, which was
written by ``--record`` on this layout.

Standard-cell power
-------------------

By group from sign-off's power table at full load (``runs/power_split.py``,
mW), against the default grade's layout (run record "Layout of release
1.3"):

========================  ========  =========  ===========
group                     default   portrait   change
========================  ========  =========  ===========
clock tree buffers        2.435     2.228      -0.207
clock gates               0.149     0.147      -0.002
registers                 5.822     5.794      -0.028
hold cells                0.080     0.093      +0.013
combinational             4.841     4.578      -0.263
spare cells               0.001     0.001      0
all standard cells        13.327    12.841     -0.486
========================  ========  =========  ===========

The derivative draws 3.6% less, most of it in the clock tree buffers
(421 of them) and the combinational cells. Its routed wire is 457,142 um
against the default's 474,280 um. The register files' 53.43 mW are the
same Liberty model in both.

Other figures
-------------

- Placed cells 49,960 (the default's 49,820), spares 928 in 58 clusters
  (1.92% at placement), SLVT 8.1%, utilization 47.7% of the core.
- Port registers within 30 ps of the mean at SS and FF (the wake flop
  +2.4 ps at SS, +0.2 ps at FF; 227 on ``clk``, 894 on ``cfg_clk``).
- The register files' clock cells stand under the pairs over the pin
  channels: the nine buffers drop at most 4.03 mV on VDD and 1.32 mV on
  VSS in sign-off's ir (``make ir-cells OUTLINE=portrait``).
- The final netlist is proved equal to the RTL (``make equivalence-final``).

Metal-only ECO trial
--------------------

``make eco-metal ECO=tests/cases/eco_trial OUTLINE=portrait`` took the
trial change (frame parity on bit 60) onto a copy of D's final database::

    start: 377577 instances, 812 free spares
    cells added, removed, resized or moved: 0
    ECO: 39 pins rewired, 12 spares taken, 24 nets routed again
    eco: setup 8.9 ps, hold 12.7 ps, 0 slew or capacitance violations, 0 endpoints of the change miss

Its whole sign-off (``signoff/lionfish_cac_eco.toml`` with ``-D
grade=-portrait``, ``-D start=build/portrait/flow`` and ``--record``) ended
``SIGNOFF PASS lionfish_cac-eco-portrait: 29 passed``, with the frozen
base layers, pins and outline held to D's, setup +31.6 ps and hold
+11.6 ps.

Not checked
-----------

The sign-off DRC ran on 47 of the die's 234 windows, as in every sign-off
here; the other windows were not read. Two chains end 21 to 23 um from
the west edge, where the last reset flop of their walk stands, so their
``scan_out`` wires cross the core to the scan pins on the east edge. Shift
mode meets its 5 ns budgets with them, but the wires are longer than they
need to be.
