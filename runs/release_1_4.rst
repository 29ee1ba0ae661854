Release 1.4 runs
================

Release 1.4's commit is ``274f89f``. A first cut at ``ab4b02e`` was run
the same way (section First cut, below); ``274f89f`` adds the hand-off
models' timer setting and the ECO synthesis's operator choices, which
change neither grade's layout.

Runs, in fresh clones of commit ``274f89f`` with an empty ``build/`` folder
and an empty HOME, on this machine (15 cores, 47 GB):

1. ``make signoff``: the 1.06 GHz grade from the RTL to GDS, the whole
   sign-off into ``build/signoff/full``, then the own checks on the final
   netlist with the parasitics that sign-off extracted. 52 minutes 32
   seconds, exit 0.
2. ``make signoff GRADE=g1150``, in a clone of its own, started once that
   clone's default grade had passed its placement (the grade's floorplan
   reads the default grade's placed DEF): the 1.15 GHz grade the same way
   into ``build/g1150``. 64 minutes 29 seconds, exit 0.
3. ``signoff run signoff/lionfish_cac.toml --release`` on the first build.
   22 minutes 40 seconds, exit 0.
4. ``signoff run signoff/lionfish_cac_g1150.toml --release`` on the second.
   17 minutes 9 seconds, exit 0.

The first attempt at run 1, in the grade's clone, was stopped by the
kernel's out-of-memory killer during sign-off, with the grade's build,
the grade's ECO sign-off and the hand-off checks on the machine at the same
time (``make: *** [Makefile:474: signoff] Killed`` after 19 minutes); its
layout had built and its checks so far had passed. The script then went
on to that build's ``--release`` run, which was stopped by hand to free
memory. Run 1 was then made again from the start in a clone of its own. The runs shared the machine
with the working checkout's rebuild, hand-off checks and ECO sign-offs, so
the durations are long against a quiet machine.

The final DEF, netlist and GDS of each grade, with those they are held to:

=======  ==========  =======================  =======================
grade    file        release build            held to
=======  ==========  =======================  =======================
1.06     final.def   ``1a8da50ebdb6f631...``  1.3, ``1a8da50e``
1.06     final.v     ``8bc4fe0b9b86cda7...``  1.3, ``8bc4fe0b``
1.06     final.gds   ``2c8977ffb65f0393...``  1.3, ``2c8977ff``
1.15     final.def   ``520b7194b048ea89...``  first cut, ``520b7194``
1.15     final.v     ``61b78e73f5e04807...``  first cut, ``61b78e73``
1.15     final.gds   ``386d0e655a882331...``  first cut, ``386d0e65``
=======  ==========  =======================  =======================

Sign-off
--------

``make signoff``::

    PASS  slack        36 of 36 items passed, 391 s
    PASS  power        4 of 4 items passed, 996 s
    PASS  mutants      2 of 2 items passed, 1031 s
    PASS  drc          3 of 3 items passed, 1048 s
    PASS  ir           2 of 2 items passed, 1198 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS lionfish_cac: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make signoff GRADE=g1150``::

    PASS  slack        36 of 36 items passed, 740 s
    PASS  power        4 of 4 items passed, 1346 s
    PASS  drc          3 of 3 items passed, 1623 s
    PASS  ir           2 of 2 items passed, 1637 s
    PASS  mutants      2 of 2 items passed, 1650 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS lionfish_cac-g1150: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``--release``:

::

    PASS  slack        36 of 36 items passed, 430 s
    PASS  gatesim      18 of 18 items passed, 1276 s
    PASS  drc          3 of 3 items passed, 1314 s
    PASS  ir           2 of 2 items passed, 1340 s
    PASS  mutants      2 of 2 items passed, 1355 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS lionfish_cac: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    PASS  slack        36 of 36 items passed, 346 s
    PASS  gatesim      18 of 18 items passed, 735 s
    PASS  drc          3 of 3 items passed, 918 s
    PASS  mutants      2 of 2 items passed, 943 s
    PASS  ir           2 of 2 items passed, 1016 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS lionfish_cac-g1150: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff/pending`` is empty.

Own checks
----------

The own checks printed the same figures as in the first cut (below): in the
1.06 GHz grade scan flush through 8 chains and 8,843 flops, SLVT 8.2%,
idle ratio 3.4%, register file read +88.6 ps at 943 ps, port registers
within 8.4 ps of the mean and 77 inputs on fixed buffers; in the 1.15 GHz
grade the same chains, SLVT 9.4%, idle ratio 3.3% at 0.87 ns, register
file read +54.3 ps at 870 ps and port registers within 7.9 ps. In each
grade the four-state reset check passed in both release orders on the RTL,
the synthesized netlist and the final netlist, and the equivalence checker
proved the final netlist equal to the RTL (``Verdict: EQUIVALENT``).

Hand-off and ECO
----------------

Not part of ``make signoff``, so run in the working checkout on ``274f89f``,
whose layouts of both grades were rebuilt with the same hashes. ``make
handoff`` and ``make test-handoff`` passed on both grades::

    handoff constraints func: PASS 284 port checks within 2 ps (largest 0.50 ps), 0 bounded ones timed in both, 36 untimed in both, of 320
    handoff constraints shift: PASS 300 port checks within 2 ps (largest 0.50 ps), 0 bounded ones timed in both, 20 untimed in both, of 320
    handoff model func: PASS 266 port checks within 2 ps (largest 0.46 ps), 18 bounded ones timed in both, 36 untimed in both, of 320

    handoff constraints func: PASS 284 port checks within 2 ps (largest 0.73 ps), 0 bounded ones timed in both, 36 untimed in both, of 320
    handoff constraints shift: PASS 300 port checks within 2 ps (largest 0.73 ps), 0 bounded ones timed in both, 20 untimed in both, of 320
    handoff model func: PASS 266 port checks within 2 ps (largest 0.41 ps), 18 bounded ones timed in both, 36 untimed in both, of 320

The ECO trial on the 1.15 GHz grade's layout ended ``SIGNOFF PASS
lionfish_cac-eco-g1150: 29 passed`` (run record "Speed grade 1.15 GHz").
The same trial on the 1.06 GHz grade's layout, with the ECO's synthesis
now following the start's choices, ended ``SIGNOFF PASS lionfish_cac-eco:
29 passed`` with ``--record`` in 24 minutes (``equiv`` 388 s); of its 23
record rows only ``synth_cells`` changed, from 42,966 to 42,798, and its
layout, timing and power figures are those of the 1.3 trial (run record
"Metal-only ECO trial on release 1.3").

CI
--

``.ci/run`` on a clean clone of ``4f0d4aa`` (the release commit and these
records) with an empty HOME passed in 8 minutes 39 seconds, after the
release runs had ended. Its last step, sign-off's lock and design checks
on the grade's configuration, passed the design check (``PASS  design
14 of 14 items passed``); the lock check had nothing to compare in a clone
that stands alone.

The first cut's CI runs are below.

First cut
---------

Runs, in a fresh clone of commit ``ab4b02e`` with an empty ``build/``
folder and an empty HOME, on this machine (15 cores, 47 GB):

1. ``make signoff``: the 1.06 GHz grade from the RTL to GDS, the whole
   sign-off into ``build/signoff/full``, then the own checks on the final
   netlist with the parasitics that sign-off extracted. 52 minutes,
   exit 0.
2. ``make signoff GRADE=g1150``, started once the first run had passed its
   placement (the grade's floorplan reads the default grade's placed DEF):
   the 1.15 GHz grade the same way into ``build/g1150``. 56 minutes, exit 0.
3. ``signoff run signoff/lionfish_cac.toml --release`` on the first build.
   27 minutes 21 seconds, exit 0.
4. ``signoff run signoff/lionfish_cac_g1150.toml --release`` on the second.
   22 minutes 8 seconds, exit 0.

The grade's DRC draws, CI and the working build's own checks ran on the
machine at the same time, so the durations are long against a quiet
machine.

The final DEF, netlist and GDS of each grade, with those they are held to:

=======  ==========  =======================  =======================
grade    file        release build            held to
=======  ==========  =======================  =======================
1.06     final.def   ``1a8da50ebdb6f631...``  1.3, ``1a8da50e``
1.06     final.v     ``8bc4fe0b9b86cda7...``  1.3, ``8bc4fe0b``
1.06     final.gds   ``2c8977ffb65f0393...``  1.3, ``2c8977ff``
1.15     final.def   ``520b7194b048ea89...``  working build, the same
1.15     final.v     ``61b78e73f5e04807...``  working build, the same
1.15     final.gds   ``386d0e655a882331...``  working build, the same
=======  ==========  =======================  =======================

The 1.06 GHz grade's layout is release 1.3's byte for byte, and the
1.15 GHz grade's is the one on which the run record "Speed grade 1.15 GHz"
took its figures and wrote the sign-off record.

Sign-off
~~~~~~~~

``make signoff``::

    PASS  slack        36 of 36 items passed, 421 s
    PASS  power        4 of 4 items passed, 1282 s
    PASS  drc          3 of 3 items passed, 1322 s
    PASS  mutants      2 of 2 items passed, 1346 s
    PASS  ir           2 of 2 items passed, 1473 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS lionfish_cac: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make signoff GRADE=g1150``::

    PASS  slack        36 of 36 items passed, 600 s
    PASS  power        4 of 4 items passed, 1255 s
    PASS  drc          3 of 3 items passed, 1278 s
    PASS  mutants      2 of 2 items passed, 1309 s
    PASS  ir           2 of 2 items passed, 1413 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS lionfish_cac-g1150: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``--release``:

::

    PASS  slack        36 of 36 items passed, 492 s
    PASS  gatesim      18 of 18 items passed, 1420 s
    PASS  drc          3 of 3 items passed, 1480 s
    PASS  mutants      2 of 2 items passed, 1567 s
    PASS  ir           2 of 2 items passed, 1634 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS lionfish_cac: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    PASS  slack        36 of 36 items passed, 637 s
    PASS  drc          3 of 3 items passed, 1218 s
    PASS  gatesim      18 of 18 items passed, 1225 s
    PASS  ir           2 of 2 items passed, 1311 s
    PASS  mutants      2 of 2 items passed, 1317 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS lionfish_cac-g1150: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check has nothing to compare in a clone that stands alone; in the
working checkout it passed (2 of 2 items) at the start of the grade's
whole ``--record`` run. ``signoff/pending`` is empty.

Own checks
~~~~~~~~~~

1.06 GHz::

    scan flush: PASS 8 chains, 8843 flops, lengths 1005 1006 1005 1006 1005 1006 1006 1804, 292 s (build/flow/final.v)
    SLVT share: PASS 8.2% (4090 of 49820 standard cells, limit 25%) (build/flow/final.v)
    idle ratio: PASS 3.4% (idle 0.4403 mW over workload 12.9471 mW, limit 15%, parasitics extracted, period 0.943 ns, 623 s) (build/flow/final.v)
    rf_read slack: PASS 88.6 ps at SS, period 943.0 ps, uncertainty 28.0 ps, 5% OCV, parasitics extracted, propagated clock
    worst port register 8.4 ps from the mean (limit 30 ps)
    PASS ports: 77 inputs start on a FIXED buffer within 3 um, the farthest s_axis_tdata[23] at 2.22 um

1.15 GHz::

    scan flush: PASS 8 chains, 8843 flops, lengths 1005 1006 1005 1006 1005 1006 1006 1804, 125 s (build/g1150/flow/final.v)
    SLVT share: PASS 9.4% (4738 of 50317 standard cells, limit 25%) (build/g1150/flow/final.v)
    idle ratio: PASS 3.3% (idle 0.4729 mW over workload 14.2188 mW, limit 15%, parasitics extracted, period 0.87 ns, 752 s) (build/g1150/flow/final.v)
    rf_read slack: PASS 54.3 ps at SS, period 870.0 ps, uncertainty 28.0 ps, 5% OCV, parasitics extracted, propagated clock
    reset X: clk period 0.870 ns
    clk period 870 ps from constraints/lionfish_cac_g1150_func.sdc
    worst port register 7.9 ps from the mean (limit 30 ps)
    PASS ports: 77 inputs start on a FIXED buffer within 3 um, the farthest s_axis_tdata[23] at 2.22 um

In each grade the four-state reset check passed in both release orders on
the RTL, the synthesized netlist and the final netlist (six runs), and the
equivalence checker proved the final netlist equal to the RTL (``make
equivalence-final``, ``Verdict: EQUIVALENT``). The figures equal those of
the working builds.

Not in these runs: ``make handoff`` (its model check fails on the 1.15 GHz
grade, run record "Speed grade 1.15 GHz") and the ECO trial, which are not
part of ``make signoff``. ``eco/`` holds no ECO, so neither grade's ``make
signoff`` built one. In the working checkout, on the default grade's
layout rebuilt with the release's scripts (the same DEF, netlist and GDS),
``make handoff`` and ``make test-handoff`` passed::

    handoff constraints func: PASS 284 port checks within 2 ps (largest 0.50 ps), 0 bounded ones timed in both, 36 untimed in both, of 320
    handoff constraints shift: PASS 300 port checks within 2 ps (largest 0.50 ps), 0 bounded ones timed in both, 20 untimed in both, of 320
    handoff model func: PASS 266 port checks within 2 ps (largest 0.85 ps), 18 bounded ones timed in both, 36 untimed in both, of 320

CI
~~

``.ci/run`` on a clean clone of ``57878ee`` (the release commit and the
grade's documents) with an empty HOME: ``make ci``, which now also
regenerates the grade's constraints and compares them, shows the grade
refusal and runs sign-off's lock and design checks on the grade's
configuration, passed in 19 minutes 55 seconds, beside the two
``--release`` runs and two DRC draws. On ``663cf3a`` (the release documents)
it passed again in 9 minutes 2 seconds on a quiet machine.
