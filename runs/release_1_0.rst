Release 1.0 runs
================

Runs, in a fresh clone of commit ``c6735b5`` with no ``build/`` folder, on
this machine (15 cores, 47 GB):

1. ``make signoff``: synthesis, the layout from floorplan to GDS, the whole
   sign-off into ``build/signoff/full``, then the own checks
   (``make checks reset-x-final clock-report``) on the final netlist with the
   parasitics that sign-off extracted. 45 minutes 59 seconds, at most 7.5 GB,
   exit 0.
2. ``signoff run signoff/lionfish_cac.toml --release --out
   build/signoff/release`` on the same build. 20 minutes 17 seconds, at
   most 7.4 GB, exit 0.
3. ``make handoff test-handoff`` on the same build. 17 minutes 28 seconds,
   exit 0 (the run record "Hand-off views of the block").

Other work ran on the machine at the same time, so the durations are long
against a quiet machine. The layout stages took 4.8 minutes in all; clock
tree, routing and the ECO stage were the longest::

    stage 8_cts runtime 80.7 s
    stage 9_route runtime 74.3 s
    stage 10_eco runtime 51.2 s

The final DEF, netlist and GDS were identical byte for byte to those of the
working build on which the run record "ECO stage with a hold target" recorded the figures, so the
record check had the same figures to compare.

Sign-off
--------

``make signoff``::

    PASS  slack        36 of 36 items passed, 420 s
    PASS  drc          3 of 3 items passed, 1061 s
    PASS  mutants      2 of 2 items passed, 1115 s
    PASS  ir           2 of 2 items passed, 1203 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS lionfish_cac: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``--release``::

    PASS  gatesim      18 of 18 items passed, 1035 s
    PASS  drc          3 of 3 items passed, 1078 s
    PASS  mutants      2 of 2 items passed, 1115 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS lionfish_cac: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check has nothing to compare in a clone that stands alone; in the
working checkout ``signoff run signoff/lionfish_cac.toml --only lock``
passed on the same limits (2 of 2 items). No item is open:
``signoff/pending`` is empty, and the release bars, which fail any open item,
passed.

Own checks
----------

::

    scan flush: PASS 8 chains, 8843 flops, lengths 1005 1006 1005 1006 1005 1006 1006 1804, 175 s (build/flow/final.v)
    SLVT share: PASS 10.0% (5297 of 53222 standard cells, limit 25%) (build/flow/final.def)
    idle ratio: PASS 3.8% (idle 0.5031 mW over workload 13.3944 mW, limit 15%, parasitics extracted, period 0.943 ns, 863 s) (build/flow/final.v)
    rf_read slack: PASS 136.1 ps at SS, period 943.0 ps, uncertainty 28.0 ps, 5% OCV, parasitics extracted, propagated clock
    reset X: PASS no control output unknown from 4 cycles after release, ring reset last (359 clk and 30 cfg_clk samples)
    reset X: PASS no control output unknown from 4 cycles after release, core reset last (348 clk and 30 cfg_clk samples)
    worst port register 9.3 ps from the mean (limit 30 ps)

The four-state reset check passed on the RTL, the synthesized netlist and the
final netlist, each in both release orders.

Figures
-------

=============================  ===========================  ==================
figure                         specification                release 1.0
=============================  ===========================  ==================
setup slack, func SS           >= 0 at 943 ps, 5% OCV       +26.7 ps
hold slack, func FF            >= 0                         +12.1 ps
setup slack, shift SS          >= 0 at 10 ns                +4.39 ns
register file read slack, SS   reported                     +136.1 ps
clock skew, clk                -                            20.9 ps
port registers vs mean         within 30 ps                 10.0 ps
placed cells                   about 50,000                 53,222
utilization                    -                            49.2%
die area                       21,037 um2 at most           21,036 um2
power at full load, TT         -                            94.4 mW (estimate)
IR drop at full load           2%                           1.97%
idle ratio                     15% at most                  3.8%
SLVT share                     25% at most                  10.0%
coverage, lines and branches   90%                          99.6%, 95.4%
mutants, all and control       26 of 30, 14 of 20           27 of 30, 17 of 20
gate-level runs                all pass                     18 of 18
DRC markers judged             none                         0 (sampled)
=============================  ===========================  ==================

Not checked
-----------

- DRC was judged on the 47 windows of the default draw in each run; over
  22 draws 194 of the die's 234 windows were read (the run record "DRC over the die").
- LVS traced metal and vias without device extraction, and the register
  files are black boxes with no layout.
- Power, IR drop and every path through a register file rest on the macro's
  abstract and typical-only view, so they are estimates.
