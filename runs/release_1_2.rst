Release 1.2 runs
================

Runs, in a fresh clone of commit ``170932a`` with an empty ``build/``
folder, on this machine (15 cores, 47 GB):

1. ``make signoff``: synthesis, the layout from floorplan to GDS, the whole
   sign-off into ``build/signoff/full``, then the own checks (``make checks
   reset-x-final clock-report``) on the final netlist with the parasitics
   that sign-off extracted. 50 minutes 11 seconds, exit 0.
2. ``signoff run signoff/lionfish_cac.toml --release --out
   build/signoff/release`` on the same build. 16 minutes 21 seconds, exit 0.

DRC draws, the ECO trial's sign-off, CI and the hand-off ran on the machine
at the same time, so the durations are long against a quiet machine. The
clone ran with the machine's HOME, not an empty one; CI ran with an empty
HOME (below), and so did a second clean build on a new machine (below).

The final DEF, netlist and GDS were identical byte for byte to those of the
working build on which the run record "Layout of release 1.2" took its
figures and wrote the sign-off record::

    final.def  e9258fb8711536e8...
    final.v    88d0d8e61a9cbd97...
    final.gds  e17860b2b79d7fd1...

Sign-off
--------

``make signoff``::

    PASS  slack        36 of 36 items passed, 444 s
    PASS  drc          3 of 3 items passed, 1122 s
    PASS  mutants      2 of 2 items passed, 1138 s
    PASS  ir           2 of 2 items passed, 1151 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS lionfish_cac: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``--release``::

    PASS  slack        36 of 36 items passed, 293 s
    PASS  gatesim      18 of 18 items passed, 694 s
    PASS  drc          3 of 3 items passed, 809 s
    PASS  mutants      2 of 2 items passed, 865 s
    PASS  ir           2 of 2 items passed, 969 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS lionfish_cac: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check has nothing to compare in a clone that stands alone; in the
working checkout ``signoff run signoff/lionfish_cac.toml --only lock``
passed on the lock that now also holds the testbench and the generated
cases (3 of 3 items, 30 locked files). ``signoff/pending`` is empty.

Own checks
----------

::

    scan flush: 8843 scan flops, 116 unused spare flops left out
    scan flush: PASS 8 chains, 8843 flops, lengths 1005 1006 1005 1006 1005 1006 1006 1804, 182 s (build/flow/final.v)
    SLVT share: PASS 10.2% (5586 of 54989 standard cells, limit 25%) (build/flow/final.def)
    idle ratio: PASS 3.7% (idle 0.5030 mW over workload 13.6882 mW, limit 15%, parasitics extracted, period 0.943 ns, 717 s) (build/flow/final.v)
    rf_read slack: PASS 117.9 ps at SS, period 943.0 ps, uncertainty 28.0 ps, 5% OCV, parasitics extracted, propagated clock
    reset X: PASS no control output unknown from 4 cycles after release, ring reset last (359 clk and 30 cfg_clk samples)
    reset X: PASS no control output unknown from 4 cycles after release, core reset last (348 clk and 30 cfg_clk samples)
    worst port register 11.3 ps from the mean (limit 30 ps)

The four-state reset check passed on the RTL, the synthesized netlist and the
final netlist, each in both release orders.

Figures
-------

============================  ==========================  ===========  ===========
figure                        specification               1.1          1.2
============================  ==========================  ===========  ===========
setup slack, func SS          >= 0 at 943 ps, 5% OCV      +33.0 ps     +27.7 ps
hold slack, func FF           >= 0                        +12.1 ps     +10.7 ps
placed cells                  about 50,000                52,417       54,989
spare cells                   1.5 to 2% of placed cells   928 (1.77%)  928 (1.69%)
utilization                   48% at the trial placement  50.4%        50.1%
IR drop, VDD                  2% from the M9 pins         1.55%        1.00%
IR drop, VSS                  2% from the M9 pins         1.99%        0.93%
register files in the IR run  27 mW at least              53.6 mW      53.6 mW
power, total (estimate)       -                           67.7 mW      67.7 mW
SLVT share                    25% at most                 9.3%         10.2%
idle ratio                    15% at most                 3.5%         3.7%
register file read slack      reported                    +121.3 ps    +117.9 ps
clk insertion, SS mean        250 ps budget               239.7 ps     237.0 ps
die area                      21,037 um2 at most          21,036 um2   21,036 um2
============================  ==========================  ===========  ===========

Hand-off
--------

``make handoff`` and ``make test-handoff`` ran on the working build, whose
final database gave the same DEF, netlist and GDS, and both passed (run
record "Hand-off clock arrivals in shift mode"). The hand-off was not run
again in the clean clone.

CI
--

``.ci/run`` on a clean clone of ``dc11bb9`` (the new lock alone) with an
empty HOME: exit 0; on a clean clone of ``e36d11a``, with the 1.2 layout
flow, the hand-off changes and the ECO trial's record: exit 0 in 13 minutes
57 seconds, with the release run and DRC draws on the machine at the same
time.

Second clean build, empty HOME
------------------------------

The next day the machine had been replaced, and the runs were repeated on
the new one (15 cores, 47 GB) in a fresh clone of ``170932a`` with an empty
``build/`` folder and an empty HOME, as CI runs:

1. ``make signoff``: 44 minutes 28 seconds, exit 0.
2. ``signoff run signoff/lionfish_cac.toml --release --out
   build/signoff/release``: 26 minutes 31 seconds, exit 0, with four DRC
   draws on the machine at the same time (run record "Layout of release
   1.2", DRC).

The final DEF, netlist and GDS were again ``e9258fb8``, ``88d0d8e6`` and
``e17860b2``. Both runs ended ``SIGNOFF PASS lionfish_cac: 28 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults``, with the
record's 25 items passed, and the own checks printed the same lines as
above (scan flush 169 s, idle ratio 810 s). The DRC check of this ``make
signoff``, the default draw::

    PASS  drc          3 of 3 items passed, 1031 s
            note: the deck ran on 47 of the die's 234 windows; --seed draws others
            note: 23820 markers lie in 15 rules that stock blocks break too, and are not judged

Not run
-------

- Releases 1.1 and 1.0 were not rebuilt here. Their commits ``e4cacd4`` and
  ``c6735b5`` hold their own flows and the limits of their time.
