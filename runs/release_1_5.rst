Release 1.5 runs
================

Release 1.5's commit is ``38fda4c``. It changes the hand-off views, their
checks and the trial top, and neither grade's layout.

Runs, in two fresh clones of commit ``38fda4c`` with an empty ``build/``
folder and an empty HOME each, side by side on this machine (15 cores,
47 GB), the second started 15 seconds after the first. Each clone ran its
steps in turn, and every step ended with exit 0:

=======================================================  ==============  ==============
step                                                     1.06 GHz        1.15 GHz
=======================================================  ==============  ==============
``make signoff`` (with ``GRADE=g1150`` in the second)    23 min 4 s      24 min 8 s
``signoff run signoff/lionfish_cac.toml --release``      12 min 29 s     12 min 35 s
(``signoff/lionfish_cac_g1150.toml`` in the second)
``make handoff``                                         7 min 21 s      7 min 18 s
``make test-handoff``                                    99 s            97 s
``make -j2 trial``                                       4 min 39 s      4 min 41 s
``make test-trial``                                      2 s             2 s
=======================================================  ==============  ==============

``make signoff`` builds the grade from the RTL to GDS, runs the whole
sign-off into ``build/signoff/full`` (``build/g1150/signoff/full``) and then
the own checks on the final netlist with the parasitics that sign-off
extracted. In the second clone it also built the default grade's placement
first, which the 1.15 GHz floorplan reads. The machine ran nothing else, so
the durations are about half of release 1.4's, whose runs shared it.

The final DEF, netlist and GDS of each grade, with those of release 1.4:

=======  ==========  =======================  ===========================
grade    file        release build            release 1.4
=======  ==========  =======================  ===========================
1.06     final.def   ``1a8da50ebdb6f631...``  ``1a8da50e``, equal
1.06     final.v     ``8bc4fe0b9b86cda7...``  ``8bc4fe0b``, equal
1.06     final.gds   ``2c8977ffb65f0393...``  ``2c8977ff``, equal
1.15     final.def   ``520b7194b048ea89...``  ``520b7194``, equal
1.15     final.v     ``61b78e73f5e04807...``  ``61b78e73``, equal
1.15     final.gds   ``386d0e655a882331...``  ``386d0e65``, equal
=======  ==========  =======================  ===========================

The hashes are SHA-256 of ``build/flow/final.*`` and
``build/g1150/flow/final.*``.

Sign-off
--------

The last lines of each run's verdict, ``make signoff``::

    PASS  gatesim      18 of 18 items passed, 592 s
    PASS  drc          3 of 3 items passed, 651 s
    PASS  ir           2 of 2 items passed, 692 s
    PASS  mutants      2 of 2 items passed, 716 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS lionfish_cac: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make signoff GRADE=g1150``::

    PASS  gatesim      18 of 18 items passed, 636 s
    PASS  power        4 of 4 items passed, 638 s
    PASS  ir           2 of 2 items passed, 716 s
    PASS  mutants      2 of 2 items passed, 725 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS lionfish_cac-g1150: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``--release``, on each clone's build::

    PASS  gatesim      18 of 18 items passed, 658 s
    PASS  routing      6 of 6 items passed, 669 s
    PASS  ir           2 of 2 items passed, 730 s
    PASS  mutants      2 of 2 items passed, 741 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS lionfish_cac: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    PASS  exceptions   3 of 3 items passed, 714 s
    PASS  ir           2 of 2 items passed, 748 s
    PASS  mutants      2 of 2 items passed, 751 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS lionfish_cac-g1150: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every one of the 28 groups passed in each of the four runs. The lock group
is not applicable in a clone that stands alone. In the working checkout,
with the lock copied in, ``signoff run signoff/lionfish_cac.toml --only lock``
passed 3 of 3 items and the 1.15 GHz configuration 2 of 2, on sign-off
1.6d. ``signoff/pending`` is empty.

Own checks
----------

The own checks in ``make signoff`` printed release 1.4's figures::

    scan flush: PASS 8 chains, 8843 flops, lengths 1005 1006 1005 1006 1005 1006 1006 1804, 96 s (build/flow/final.v)
    SLVT share: PASS 8.2% (4090 of 49820 standard cells, limit 25%) (build/flow/final.def)
    idle ratio: PASS 3.4% (idle 0.4403 mW over workload 12.9471 mW, limit 15%, parasitics extracted, period 0.943 ns, 273 s) (build/flow/final.v)
    rf_read slack: PASS 88.6 ps at SS, period 943.0 ps, uncertainty 28.0 ps, 5% OCV, parasitics extracted, propagated clock
    PASS ports: 77 inputs start on a FIXED buffer within 3 um, the farthest s_axis_tdata[23] at 2.22 um

    scan flush: PASS 8 chains, 8843 flops, lengths 1005 1006 1005 1006 1005 1006 1006 1804, 58 s (build/g1150/flow/final.v)
    SLVT share: PASS 9.4% (4738 of 50317 standard cells, limit 25%) (build/g1150/flow/final.def)
    idle ratio: PASS 3.3% (idle 0.4729 mW over workload 14.2188 mW, limit 15%, parasitics extracted, period 0.87 ns, 268 s) (build/g1150/flow/final.v)
    rf_read slack: PASS 54.3 ps at SS, period 870.0 ps, uncertainty 28.0 ps, 5% OCV, parasitics extracted, propagated clock
    PASS ports: 77 inputs start on a FIXED buffer within 3 um, the farthest s_axis_tdata[23] at 2.22 um

In each grade the clock report found none of the 227 ``clk`` and 894
``cfg_clk`` port registers more than 30 ps from the mean, the four-state
reset check passed in both release orders on the RTL, the synthesized
netlist and the final netlist, and the equivalence checker proved the final
netlist equal to the RTL.

Hand-off
--------

``make handoff`` passed on both grades, 1.06 GHz first::

    handoff LEF: PASS 162 signal pins for 162 ports on their planned edges and layers, VDD and VSS on M9 at the 12 listed pairs with 12 straps each, obstructions on M1 to M9 clear of every pin by one pitch of its layer (build/handoff/lionfish_cac.lef)
    handoff pg netlist: PASS 362317 instances with the final netlist's cells and signal connections, 362317 with VDD and VSS on VDD and VSS (9 register files), 20 port declarations and VDD, VSS
    handoff constraints func: PASS 284 port checks within 2 ps (largest 0.50 ps), 0 bounded ones timed in both, 36 untimed in both, of 320
    handoff constraints shift: PASS 300 port checks within 2 ps (largest 0.50 ps), 0 bounded ones timed in both, 20 untimed in both, of 320
    handoff model func: PASS 266 port checks within 2 ps (largest 0.46 ps), 18 bounded ones timed in both, 36 untimed in both, of 320
    handoff model shift: PASS 298 port checks within 2 ps (largest 0.51 ps), 2 bounded ones timed in both, 20 untimed in both, of 320

    handoff LEF: PASS 162 signal pins for 162 ports on their planned edges and layers, VDD and VSS on M9 at the 12 listed pairs with 12 straps each, obstructions on M1 to M9 clear of every pin by one pitch of its layer (build/g1150/handoff/lionfish_cac.lef)
    handoff pg netlist: PASS 361450 instances with the final netlist's cells and signal connections, 361450 with VDD and VSS on VDD and VSS (9 register files), 20 port declarations and VDD, VSS
    handoff constraints func: PASS 284 port checks within 2 ps (largest 0.73 ps), 0 bounded ones timed in both, 36 untimed in both, of 320
    handoff constraints shift: PASS 300 port checks within 2 ps (largest 0.73 ps), 0 bounded ones timed in both, 20 untimed in both, of 320
    handoff model func: PASS 266 port checks within 2 ps (largest 0.41 ps), 18 bounded ones timed in both, 36 untimed in both, of 320
    handoff model shift: PASS 298 port checks within 2 ps (largest 0.60 ps), 2 bounded ones timed in both, 20 untimed in both, of 320

``make test-handoff`` passed on both grades: each check refused its wrong
input as expected, with the same lines on both grades (paths aside)::

    handoff LEF: FAIL 22 problems (build/handoff_test/lionfish_cac.lef)
    handoff LEF: FAIL 186 problems (build/handoff/abstract/lionfish_cac.lef)
    handoff pg netlist: FAIL 1 problems (build/handoff_test/lionfish_cac.pg.v)
    handoff constraints shift: FAIL 2 differences beyond 2 ps or missing
    handoff model func: FAIL 6 differences beyond 2 ps or missing
    handoff model shift: FAIL 1 differences beyond 2 ps or missing

The second line is the router's own abstract, with every pin under an
obstruction, as release 1.4 handed it off. The views equal those of the run
records "Hand-off shift-mode models" and "Hand-off abstract and power
netlist" (MD5 of the abstract ``ac13fe24`` on both grades; of the models
``d323c701``, ``b3beab2d``, ``a0ea91b0`` and ``272ea459`` at 1.06 GHz and
``bac2b4bc``, ``065a8985``, ``fdc7a9b8`` and ``f0edcdb5`` at 1.15 GHz, the
functional SS and FF and shift SS and FF models in that order).

Trial top
---------

``make -j2 trial`` passed on both grades with the same lines, grade names
aside::

    router violations: 0
    trial straps: PASS 72 straps of 3 instances (VDD 12, VSS 12 each), each with V9 vias of its own net (fewest 7, most 8)
    trial timing func default: PASS 1690 checks within 2 ps (largest 0.44 ps), 210 untimed in both, of 1900
    trial timing shift default: PASS 1786 checks within 2 ps (largest 0.44 ps), 114 untimed in both, of 1900

    trial timing func g1150: PASS 1690 checks within 2 ps (largest 0.45 ps), 210 untimed in both, of 1900
    trial timing shift g1150: PASS 1786 checks within 2 ps (largest 0.45 ps), 114 untimed in both, of 1900

The router's power-grid check found every shape of VDD and VSS connected
after the grid, after placement and after fill. The trial's routed DEF, netlist and SPEF (MD5 ``c19031f5``,
``669bb247``, ``89740ee0``) are those of the run record "Trial top" on both
grades, so its tables hold for this build. ``make test-trial`` passed on
both grades: the strap check refused the DEF with one strap's vias taken
out (``trial straps: FAIL 1 problems on 72 straps``), and the timing
comparison refused the moved hold and the dropped port (``trial timing func
default: FAIL 2 checks differ beyond 2 ps or are missing``, and the same
for ``g1150``).

The trial's merged DRC and LVS, IR drop and antennas were not run; they are
the chip's.

CI
--

``.ci/run`` on a clean clone of ``38fda4c`` with an empty HOME passed in
7 minutes 15 seconds, while the two clones' ``make signoff`` runs of an
earlier, interrupted attempt at these runs were starting on the same
machine.

``.ci/run`` on a clean clone of ``0363264`` (the release commit with these
records and the documents) with an empty HOME passed in 6 minutes 12
seconds, after the release runs had ended. Its last step, sign-off's lock
and design checks on the 1.15 GHz configuration, passed the design check
(``PASS  design 14 of 14 items passed``); the lock check had nothing to
compare in a clone that stands alone.
