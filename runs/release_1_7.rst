Release 1.7 runs
================

Release 1.7's commit is ``d015756``. The runs below are from fresh clones
of ``8d478b1``, the commit before it; ``git diff 8d478b1 d015756`` touches
only ``README.rst``, ``doc/integration.rst``, ``doc/release_notes.rst`` and
``runs/layout_1_7.rst``, so the design, the bench, the flow, the
constraints and the sign-off records are the same.

Three clones, each with an empty ``build/`` folder and an empty HOME, on
this machine (15 cores, 47 GB). The 1.06 GHz and portrait clones started
15 seconds apart; the 1.15 GHz clone started 44 minutes later. CI ran on a
fourth clone of ``d015756`` at the same time. Each clone ran ``make
signoff`` (with ``GRADE=g1150`` or ``OUTLINE=portrait``), which builds the
configuration from the RTL to GDS, runs the whole sign-off and then the own
checks on the final netlist, and then ``signoff run CONFIG --release``.

Runs stopped by the memory limit
--------------------------------

Two ``make signoff`` runs were stopped by the kernel's out-of-memory
killer::

    make: *** [Makefile:726: signoff] Killed
    Out of memory: Killed process 17319 (python3) total-vm:11400036kB, anon-rss:7084020kB, ...

The 1.06 GHz clone's run stopped after 20 minutes 42 seconds, in sign-off
after the layout was complete, while the portrait clone's sign-off ran
beside it. The 1.15 GHz clone's stopped after 23 minutes 54 seconds, also
in sign-off, while the other two clones' ``--release`` runs ran beside it,
three whole sign-off runs at once. Each was run again in the same clone
(``make signoff``, which found the layout up to date and redid the whole
sign-off and the own checks), and the 1.15 GHz clone's second run had the
machine to itself from its second minute on: used memory, sampled every 15 seconds, peaked at
18.6 GB, in line with the Makefile's note of about 17 GB for a whole run.
Nothing was changed in the clones. Two sign-off runs at once had fitted
before (run record "Release 1.6 runs"); here their peaks met.

Steps
-----

Every step below ended with exit 0, but for the two first runs marked as
stopped:

===================================  ==============  ==============  ==============
step                                 1.06 GHz        1.15 GHz        portrait
===================================  ==============  ==============  ==============
``make signoff``, first              stopped         stopped         59 min 42 s
``make signoff`` again               41 min 40 s     29 min 3 s      \-
``signoff run ... --release``        32 min 57 s     12 min 51 s     34 min 19 s
===================================  ==============  ==============  ==============

The times are long against release 1.6's (26 minutes for ``make signoff``)
because the clones, CI and the other sign-off runs shared the cores
throughout (load 20 to 30 on 15 cores).

Sign-off
--------

::

    SIGNOFF PASS lionfish_cac: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lionfish_cac-g1150: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lionfish_cac-portrait: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Each ``make signoff`` matched the rows that the working checkout recorded
(``PASS  record  25 of 25 items passed``), and each ``--release`` run ended
with the same line. The lock is not applicable in a clone, which holds no
lock to compare; in the working checkout it passed (run record "Layout of
release 1.7").

The final DEF, netlist and GDS of each clone (SHA-256) equal those of the
working build of run record "Layout of release 1.7":

==========  ==========  =======================
build       file        clone and working build
==========  ==========  =======================
1.06 GHz    final.def   ``f95beffb4d3f...``
1.06 GHz    final.v     ``bab3b2c62b37...``
1.06 GHz    final.gds   ``f3f2239e1dac...``
1.15 GHz    final.def   ``12dd0ccccecb...``
1.15 GHz    final.v     ``8c77e978acbb...``
1.15 GHz    final.gds   ``908338b0b8f3...``
portrait    final.def   ``2737a11ebd90...``
portrait    final.v     ``265e12d46c4c...``
portrait    final.gds   ``ab9af993fdfe...``
==========  ==========  =======================

The synthesized netlists are ``06e1c2dbe140...`` (1.06 GHz, which the
portrait lays out too) and ``de094c678b2b...`` (1.15 GHz) in the clones and
the working checkout alike.

The own checks of each ``make signoff`` gave the figures of the working
build: scan flush of 8,844 flops in 8 chains, SLVT 10.3%, 9.7% and 8.4%,
idle ratio 3.6%, 3.5% and 3.6%, ``rf_read`` +102.9, +76.7 and +64.1 ps,
port registers within 8.6, 9.8 and 12.2 ps of the mean, the four-state
reset in both release orders, every input's first cell a fixed buffer
within 2.33 um of its pin, and the final netlist proved equal to the RTL
(``make equivalence-final``).

CI
--

``.ci/run`` on a clean clone of ``d015756`` with an empty HOME passed in
16 minutes 47 seconds, while the clones ran beside it, and on ``59432ed``,
which adds this record, in 12 minutes 16 seconds.

Not run
-------

The hand-off, its tests and the trial tops were not run again in the
clones: their inputs are the final databases, which equal the working
builds', and they passed there (run record "Layout of release 1.7"). The
ECO trial ran in the working checkout only.
