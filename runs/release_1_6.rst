Release 1.6 runs
================

Release 1.6's commit is ``c2c9150``. It adds the portrait derivative and
changes neither grade's layout.

Runs, in three fresh clones of commit ``c2c9150`` with an empty ``build/``
folder and an empty HOME each, on this machine (15 cores, 47 GB). The
portrait and 1.06 GHz clones ran side by side, the second started 15
seconds after the first; the 1.15 GHz clone started when both had finished
their sign-off runs, so that no more than two whole sign-off runs shared
the memory. Each clone ran its steps in turn, and every step ended with
exit 0:

=======================================  ==============  ==============  ==============
step                                     1.06 GHz        1.15 GHz        portrait
=======================================  ==============  ==============  ==============
``make signoff`` (with ``GRADE=g1150``   25 min 43 s     23 min 9 s      26 min 6 s
or ``OUTLINE=portrait``)
``signoff run ... --release``            13 min 56 s     8 min 27 s      14 min 43 s
``make handoff OUTLINE=portrait``        \-              \-              8 min 39 s
``make test-handoff OUTLINE=portrait``   \-              \-              2 min 4 s
``make -j2 trial OUTLINE=portrait``      \-              \-              5 min 51 s
``make test-trial OUTLINE=portrait``     \-              \-              2 s
=======================================  ==============  ==============  ==============

``make signoff`` builds its configuration from the RTL to GDS, runs the
whole sign-off into ``build[/g1150|/portrait]/signoff/full`` and then the
own checks on the final netlist with the parasitics that sign-off
extracted. The portrait clone synthesized the netlist in ``build/synth``
first, as the default grade does, and the 1.15 GHz clone built the default
grade's placement first, which its floorplan reads.

The final DEF, netlist and GDS of each build (SHA-256), with those of
release 1.4 and of the derivative's working build at ``a64381d``:

==========  ==========  =======================  ===============================
build       file        release build            reference
==========  ==========  =======================  ===============================
1.06 GHz    final.def   ``1a8da50ebdb6...``      1.4 ``1a8da50e``, equal
1.06 GHz    final.v     ``8bc4fe0b9b86...``      1.4 ``8bc4fe0b``, equal
1.06 GHz    final.gds   ``2c8977ffb65f...``      1.4 ``2c8977ff``, equal
1.15 GHz    final.def   ``520b7194b048...``      1.4 ``520b7194``, equal
1.15 GHz    final.v     ``61b78e73f5e0...``      1.4 ``61b78e73``, equal
1.15 GHz    final.gds   ``386d0e655a88...``      1.4 ``386d0e65``, equal
portrait    final.def   ``4c00f126ea34...``      ``a64381d``, equal
portrait    final.v     ``13193612ec8d...``      ``a64381d``, equal
portrait    final.gds   ``375006277027...``      ``a64381d``, equal
==========  ==========  =======================  ===============================

The synthesized netlist that the portrait derivative lays out,
``build/synth/lionfish_cac.v``, is the default grade's: ``4e7fbe50dc2a...``
in both clones.

Sign-off
--------

The verdicts of ``make signoff`` and of ``--release`` in each clone::

    SIGNOFF PASS lionfish_cac: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lionfish_cac-g1150: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lionfish_cac-portrait: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Each ``make signoff`` matched its record (``PASS  record  25 of 25 items
passed``) and each ``--release`` run ended with the same line as its
``make signoff``. The lock is not applicable in a clone, which holds no
lock to compare; in the working checkout sign-off compares it and passed
(``PASS  lock  2 of 2 items``, 29 passed, run record "Layout of the
portrait derivative").

The own checks of ``make signoff OUTLINE=portrait``::

    scan flush: PASS 8 chains, 8843 flops, lengths 1005 1006 1005 1006 1005 1006 1006 1804
    SLVT share: PASS 8.1% (4038 of 49960 standard cells, limit 25%)
    idle ratio: PASS 3.5% (idle 0.4398 mW over workload 12.4604 mW, limit 15%, parasitics extracted, period 0.943 ns)
    rf_read slack: PASS 59.2 ps at SS, period 943.0 ps, uncertainty 28.0 ps, 5% OCV, parasitics extracted, propagated clock
    clock clk      ss:  7039 registers, insertion min  236.8 mean  248.1 max  261.1 ps, skew  24.2 ps
    PASS ports: 77 inputs start on a FIXED buffer within 3 um, the farthest s_axis_tdata[41] at 2.20 um

and the final netlist's proof ended ``Verdict: EQUIVALENT (exit 0)``. The
grades' own checks gave their release 1.5 figures (1.06 GHz: SLVT 8.2%,
idle 3.4%, ``rf_read`` +88.6 ps; 1.15 GHz: 9.4%, 3.3%, +54.3 ps).

Portrait hand-off and trial
---------------------------

``make handoff OUTLINE=portrait``::

    handoff LEF: PASS 162 signal pins for 162 ports on their planned edges and layers, VDD and VSS on M9 at the 14 listed pairs with 14 straps each
    handoff pg netlist: PASS 377577 instances with the final netlist's cells and signal connections
    handoff constraints func: PASS 284 port checks within 2 ps (largest 0.17 ps)
    handoff constraints shift: PASS 300 port checks within 2 ps (largest 0.17 ps)
    handoff model func: PASS 266 port checks within 2 ps (largest 0.51 ps)
    handoff model shift: PASS 298 port checks within 2 ps (largest 0.52 ps)

``make test-handoff OUTLINE=portrait`` showed each check refusing its
wrong view (the abstract with 24 problems and the router's own abstract
with 190). ``make trial OUTLINE=portrait`` and ``make test-trial
OUTLINE=portrait``::

    trial straps: PASS 84 straps of 3 instances (VDD 14, VSS 14 each), each with V9 vias of its own net (fewest 10, most 11)
    trial timing func portrait: PASS 1690 checks within 2 ps (largest 0.50 ps), 210 untimed in both, of 1900
    trial timing shift portrait: PASS 1786 checks within 2 ps (largest 0.50 ps), 114 untimed in both, of 1900
    trial straps: FAIL 1 problems on 84 straps of 3 instances (VDD 14, VSS 14 each)
    trial timing func portrait: FAIL 2 checks differ beyond 2 ps or are missing

The two FAIL lines are the refusals of ``make test-trial``, on its broken
copies.

CI
--

``.ci/run`` on a clean clone of ``c2c9150`` with an empty HOME passed in 8
minutes 32 seconds, while the 1.15 GHz clone and the portrait trial ran;
it now takes the portrait derivative through placement, its floorplan
check, the outline check's refusals and sign-off's early checks.

Not run
-------

The grades' hand-off and trial were not run again in the release clones;
their scripts changed only in the trial's outline branch, and the default
trial, built in the working checkout from the scripts before and after that
branch, gave the same netlist, DEF, parasitics and timing tables. The ECO trial on the portrait layout ran in the
working checkout only (run record "Layout of the portrait derivative").
