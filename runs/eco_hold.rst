ECO stage with a hold target
============================

Runs: ``make final`` on ``daf5cf9`` from the routed database of the frozen
flow, then ``signoff run signoff/lionfish_cac.toml --out build/signoff/full
--record`` with the configuration of ``540bea8`` (power over the busy window
of the workload run), 25 minutes, and the own checks on the same netlist.

The layout of ``ebedb5f`` passed sign-off with hold at FF met by 5.5 ps. The
worst hold paths were scan links, a flop's output wired straight to the next
flop's scan input across two clock-gate branches, with no hold buffer
(the run record "Timing record of the signed-off layout"). Repair at the tree stage aimed at 10 ps, but
routing took the margin, and the ECO stage acted only on a negative slack,
so routing's +6.3 ps stood.

The ECO stage now runs its round whenever hold is below +10 ps, with a
repair margin of 14 ps. It holds every standing cell in place, legalizes only
the new and resized ones, and routes again each net whose pins changed or
moved::

    routed: setup 19.2 ps, hold 6.3 ps, 0 slew or capacitance violations
    [INFO RSZ-0046] Found 611 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1603 hold buffers.
    ECO: 1630 new or resized cells, 3319 nets routed again
    router violations: 0
    stage 10_eco runtime 44.6 s

The layout through routing is unchanged. A second build of ``7d17618`` from
an empty build folder in a clean clone gave every database from the
floorplan to routing identical byte for byte to the working build, so the
flow repeats exactly at 8 threads.

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 477 s
    PASS  drc          3 of 3 items passed, 1381 s
    PASS  ir           2 of 2 items passed, 1514 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lionfish_cac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ==============  ==============
figure                         ``ebedb5f``     ``daf5cf9``
=============================  ==============  ==============
setup slack, func SS           +27.1 ps        +26.7 ps
hold slack, func FF            +5.5 ps         +12.1 ps
hold slack, func SS            +21.5 ps        +32.1 ps
setup slack, shift SS          +4.39 ns        +4.39 ns
clock skew                     20.9 ps         20.9 ps
port skew                      9.7 ps          10.0 ps
placed cells                   51,619          53,222
cell area                      6,993 um2       7,087 um2
utilization                    48.7%           49.2%
wire length                    463,692 um      466,414 um
die area (goal 21,037 um2)     21,036 um2      21,036 um2
power, busy window, TT         94.35 mW        94.42 mW
IR drop, busy window           1.97%           1.974%
DRC markers judged             0               0
=============================  ==============  ==============

The power and IR figures of ``ebedb5f`` are those of the busy window
measured in the run record "Power basis of the idle ratio"; the recorded whole-run figure of that
layout was 51.88 mW and 0.90%. The record check had nothing to compare,
since this run wrote ``runs/signoff.csv`` anew.

Own checks
----------

``make checks reset-x-final`` with the final netlist and the SS and TT
parasitics of this run, and ``make clock-report`` on the final database::

    scan flush: PASS 8 chains, 8843 flops, lengths 1005 1006 1005 1006 1005 1006 1006 1804, 180 s (build/flow/final.v)
    SLVT share: PASS 10.0% (5297 of 53222 standard cells, limit 25%) (build/flow/final.def)
    idle ratio: PASS 3.8% (idle 0.5031 mW over workload 13.3944 mW, limit 15%, parasitics extracted, period 0.943 ns, 658 s) (build/flow/final.v)
    rf_read slack: PASS 136.1 ps at SS, period 943.0 ps, uncertainty 28.0 ps, 5% OCV, parasitics extracted, propagated clock
    reset X: PASS no control output unknown from 4 cycles after release, core reset last (348 clk and 30 cfg_clk samples)
    worst port register 9.3 ps from the mean (limit 30 ps)

The four-state reset check passed on the RTL, the synthesized and the final
netlist, in both release orders. The SLVT share fell from 10.3% to 10.0%,
since the hold buffers are not SLVT, and the idle ratio rose from 3.7% to
3.8%.

Not checked
-----------

- The hold repair takes the fast corner with the platform's one RC model;
  there is no minimum-RC extraction.
- DRC was judged on the 47 windows of the default draw; the other draws are
  in the run record "DRC over the die".
