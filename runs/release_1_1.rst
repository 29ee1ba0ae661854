Release 1.1 runs
================

Runs, in a fresh clone of commit ``e4cacd4`` with an empty
``build/`` folder and an empty HOME, on this machine (15 cores, 47 GB):

1. ``make signoff``: synthesis, the layout from floorplan to GDS with the
   spare clusters, the whole sign-off into ``build/signoff/full``, then the
   own checks (``make checks reset-x-final clock-report``) on the final
   netlist with the parasitics that sign-off extracted. 58 minutes 50
   seconds, exit 0.
2. ``signoff run signoff/lionfish_cac.toml --release --out
   build/signoff/release`` on the same build. 24 minutes 55 seconds, exit 0.

DRC draws, an ECO trial, CI and the other runs of this release went on the
machine at the same time, so the durations are long against a quiet machine
(release 1.0 took 46 minutes). Peak memory was not measured.

The final DEF, netlist and GDS were identical byte for byte to those of the
working build on which the run record "Layout of release 1.1" took its
figures and wrote the sign-off record::

    final.def  181e7c820624c389...
    final.v    ba9ab469dc118fee...
    final.gds  e0c116f8e62d61c0...

Sign-off
--------

``make signoff``::

    PASS  slack        36 of 36 items passed, 583 s
    PASS  drc          3 of 3 items passed, 1778 s
    PASS  mutants      2 of 2 items passed, 1797 s
    PASS  ir           2 of 2 items passed, 2030 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS lionfish_cac: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``--release``::

    PASS  slack        36 of 36 items passed, 602 s
    PASS  gatesim      18 of 18 items passed, 1265 s
    PASS  drc          3 of 3 items passed, 1303 s
    PASS  mutants      2 of 2 items passed, 1373 s
    PASS  ir           2 of 2 items passed, 1483 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS lionfish_cac: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check has nothing to compare in a clone that stands alone; in the
working checkout ``signoff run signoff/lionfish_cac.toml --only lock``
passed on the same limits (2 of 2 items). ``signoff/pending`` is empty.

Own checks
----------

::

    scan flush: 8843 scan flops, 116 unused spare flops left out
    scan flush: PASS 8 chains, 8843 flops, lengths 1005 1006 1005 1006 1005 1006 1006 1804, 176 s (build/flow/final.v)
    SLVT share: PASS 9.3% (4886 of 52417 standard cells, limit 25%) (build/flow/final.def)
    idle ratio: PASS 3.5% (idle 0.4817 mW over workload 13.6881 mW, limit 15%, parasitics extracted, period 0.943 ns, 702 s) (build/flow/final.v)
    rf_read slack: PASS 121.3 ps at SS, period 943.0 ps, uncertainty 28.0 ps, 5% OCV, parasitics extracted, propagated clock
    reset X: PASS no control output unknown from 4 cycles after release, ring reset last (359 clk and 30 cfg_clk samples)
    reset X: PASS no control output unknown from 4 cycles after release, core reset last (348 clk and 30 cfg_clk samples)
    worst port register 12.7 ps from the mean (limit 30 ps)

The four-state reset check passed on the RTL, the synthesized netlist and the
final netlist, each in both release orders.

Figures
-------

=============================  ===========================  ==========  ==========
figure                         specification                1.0         1.1
=============================  ===========================  ==========  ==========
setup slack, func SS           >= 0 at 943 ps, 5% OCV       +26.7 ps    +33.0 ps
hold slack, func FF            >= 0                         +12.1 ps    +12.1 ps
placed cells                   about 50,000                 53,222      52,417
spare cells                    1.5 to 2% of placed cells    none        928 (1.77%)
utilization                    48% at the trial placement   49.2%       50.4%
IR drop, worst rail            2% from the M9 pins          1.97%       1.99%
register files in the IR run   27 mW at least               80.6 mW     53.6 mW
power, total (estimate)        -                            94.4 mW     67.7 mW
SLVT share                     25% at most                  10.0%       9.3%
idle ratio                     15% at most                  3.8%        3.5%
register file read slack       reported                     +136.1 ps   +121.3 ps
die area                       21,037 um2 at most           21,036 um2  21,036 um2
=============================  ===========================  ==========  ==========

The 1.0 power and IR figures were taken with the limits of their time, which
added 3 mW to each register file.

Hand-off
--------

``make -k handoff test-handoff`` ran on the working build, whose final
database gave the same DEF, netlist and GDS. The LEF check and the model
check passed, the stand-alone constraints matched sign-off's in functional
mode, and the shift-mode comparison failed on ``s_axis_tvalid`` by 0.28 ps
beyond its 2 ps tolerance (run record "Layout of release 1.1"). Each check
refused its wrong view. The hand-off was not run again in the clean clone.

CI
--

``.ci/run`` on a clean clone of ``d53715b`` with an empty HOME: exit 0 in
35 minutes 28 seconds, with the release run and DRC draws on the machine at
the same time; on a clean clone of ``d2e3ee2``, which adds the ECO stage:
exit 0 in 12 minutes 44 seconds; on ``bc722b4``, which lets ``make
signoff`` build any ECO in ``eco/``: exit 0 in 11 minutes 1 second.

Not run
-------

- The release build of 1.0 was not rebuilt here. Its commit ``c6735b5``
  holds its own flow and the limits of its time.
