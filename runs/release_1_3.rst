Release 1.3 runs
================

Runs, in a fresh clone of commit ``fcb5b43`` with an empty ``build/``
folder and an empty HOME, on this machine (15 cores, 47 GB):

1. ``make signoff``: synthesis, the layout from floorplan to GDS, the whole
   sign-off into ``build/signoff/full``, then the own checks (``make checks
   reset-x-final clock-report equivalence-final check-floorplan-ports``) on
   the final netlist with the parasitics that sign-off extracted. 63 minutes
   25 seconds, exit 0.
2. ``signoff run signoff/lionfish_cac.toml --release`` on the same build.
   19 minutes 7 seconds, exit 0.

Four DRC draws, the ECO trial's two whole sign-offs and CI ran on the
machine at the same time, so the durations are long against a quiet
machine.

The final DEF, netlist and GDS were identical byte for byte to those of the
working build on which the run record "Layout of release 1.3" took its
figures and wrote the sign-off record::

    final.def  1a8da50ebdb6f631...
    final.v    8bc4fe0b9b86cda7...
    final.gds  2c8977ffb65f0393...

Sign-off
--------

``make signoff``::

    PASS  slack        36 of 36 items passed, 561 s
    PASS  drc          3 of 3 items passed, 1700 s
    PASS  power        4 of 4 items passed, 1730 s
    PASS  mutants      2 of 2 items passed, 1766 s
    PASS  ir           2 of 2 items passed, 1935 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS lionfish_cac: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``--release``::

    PASS  slack        36 of 36 items passed, 455 s
    PASS  gatesim      18 of 18 items passed, 954 s
    PASS  drc          3 of 3 items passed, 1097 s
    PASS  mutants      2 of 2 items passed, 1122 s
    PASS  ir           2 of 2 items passed, 1139 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS lionfish_cac: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check has nothing to compare in a clone that stands alone; in the
working checkout it passed (3 of 3 items) at the start of the whole
``--record`` run. ``signoff/pending`` is empty.

Own checks
----------

::

    scan flush: PASS 8 chains, 8843 flops, lengths 1005 1006 1005 1006 1005 1006 1006 1804, 194 s (build/flow/final.v)
    SLVT share: PASS 8.2% (4090 of 49820 standard cells, limit 25%) (build/flow/final.v)
    idle ratio: PASS 3.4% (idle 0.4403 mW over workload 12.9471 mW, limit 15%, parasitics extracted, period 0.943 ns, 584 s) (build/flow/final.v)
    rf_read slack: PASS 88.6 ps at SS, period 943.0 ps, uncertainty 28.0 ps, 5% OCV, parasitics extracted, propagated clock
    worst port register 8.4 ps from the mean (limit 30 ps)
    PASS ports: 77 inputs start on a FIXED buffer within 3 um, the farthest s_axis_tdata[23] at 2.22 um

The four-state reset check passed in both release orders on the RTL, the
synthesized netlist and the final netlist (six runs), and the equivalence
checker proved the final netlist equal to the RTL (``make
equivalence-final``, ``Verdict: EQUIVALENT``, fill and tap instances
dropped). The figures equal those of the working build.

CI
--

``.ci/run`` on a clean clone of ``4296b29`` (the release commit and the run
records of the layout and the ECO trial) with an empty HOME: ``make ci``
(the generated cases, sign-off's function checks, placement, the floorplan
checks and their failing inputs, the placed netlist's equivalence, the
early sign-off and the own checks on the placed netlist) passed in 15
minutes 10 seconds.
