Hand-off clock arrivals in shift mode
=====================================

Run: on the 1.1 layout (final DEF ``181e7c82``), OpenSTA sessions
set up as ``checks/handoff_ports.tcl`` runs them (final netlist, hand-off
SPEF, one corner's libraries, the shift-mode sign-off constraints), one router
session with one corner and one mode loaded, then ``make handoff`` (18.3
minutes) and ``make test-handoff`` (3.9 minutes) with ``-o`` on the final
database. Every run took 4 threads.

On 1.1 the shift-mode constraints check failed on ``s_axis_tvalid``::

    handoff constraints shift: FAIL 2 differences beyond 2 ps or missing
      s_axis_tvalid setup slack 4758.55 ps stand-alone, 4760.83 ps sign-off
      s_axis_tvalid hold slack 31.48 ps stand-alone, 33.74 ps sign-off

Measurement
-----------

We took the mean early and late arrival of each clock's rising edge at its
registers, counted as the router's hand-off session counts them (rising-edge
registers, without the register files and the clock gates), and the register
that ``at_mean_arrival`` picks, at SS and FF in shift mode, all with the
kit's own Liberty files. Arrivals in ps:

===============================================  =========  ===============  ===============
session                                          registers  SS early / late  FF early / late
===============================================  =========  ===============  ===============
``clk``, router, all corners and modes (1.1)     7,039      220.0 / 259.3    144.3 / 168.1
``clk``, router, one corner, shift only          7,039      220.01 / 259.31  144.34 / 168.05
``clk``, OpenSTA, functional constraints         7,039      220.06 / 259.37  144.33 / 168.02
``clk``, OpenSTA, shift constraints              12         226.18 / 257.61  146.31 / 165.45
``clk``, sign-off's reference, ``wake`` flop     1          225.96 / 257.02  146.56 / 165.56
``cfg_clk``, router, all corners and modes       1,804      149.3 / 175.6    101.1 / 117.4
``cfg_clk``, OpenSTA, shift constraints          932        149.71 / 175.24  100.74 / 116.38
``cfg_clk``, sign-off's reference, ``ring`` bit  1          149.37 / 175.19  100.61 / 116.39
===============================================  =========  ===============  ===============

The first line is ``build/handoff/clock_arrivals.txt`` of the release, which
the router measured. The second came from a throw-away router script that
loads one corner and the shift constraints alone, the rest from OpenSTA
scripts that read exactly what the check reads. In the check's session
``at_mean_arrival`` picks ``wake$_DFF_P_/CLK`` for ``clk`` at both corners,
and a ``u_cfg_ring.ring`` bit for ``cfg_clk`` (bit 755 at SS, 165 at FF).

Cause
-----

With ``scan_en`` at 1 the condition of the clock gate's conditional fall arc
(``ENA+(!ENA*SE)``) is always true, and plain OpenSTA then disables the
gate's unconditioned ``CLK`` to ``GCLK`` arc, the only one with a rising
edge::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 11.60:11.99

Every register behind a clock gate then sees only the falling edge of
``clk``, and 12 ``clk`` registers keep a rising edge: the wake flop, the
reset and toggle synchronizers and four flops beside them in the ring. The
check's sign-off side therefore took its budgets from a register near the
mean of those 12. Sign-off's own timer reads the clock gates without that
condition, so a gate held open passes the rising edge, and its
``at_mean_arrival`` picks a register near the mean of all 7,039, as the
router measured. The stand-alone file was right and the check's own
sessions were wrong:

=====================================  ================  ================
offset, stand-alone less the check's   FF early, hold    SS late, setup
sign-off side
=====================================  ================  ================
7,039 registers against the mean of    -2.01 ps          +1.69 ps
12
mean of 12 against the ``wake`` flop   -0.25 ps          +0.60 ps
total                                  -2.26 ps          +2.28 ps
=====================================  ================  ================

The same sessions left 11,217 endpoints unconstrained at FF in shift mode,
against 10 in functional mode, and no gated register had a path to its
``SI`` or ``D`` pin.

Fix
---

``make handoff`` now writes run-time copies of the kit's six SEQ libraries
(RVT, LVT and SLVT at SS and FF) into ``build/handoff/liberty`` with
``flow/handoff_liberty.py``, which drops the ``when`` line of the conditional
fall arc in each of the 10 clock gates of a library and leaves every other
line alone. The flat and sign-off port sessions, the arrival sessions and
the sessions of ``make test-handoff-sdc`` read these copies in place of the
kit's. The model sessions read the block's model and the kit's buffers only
and are unchanged.

The means stay measured in OpenSTA, one mode and corner a session, and now
count every register. ``flow/handoff_arrivals.tcl`` fails if a register of
the clock has no rising arrival, and ``make test-handoff-arrivals`` runs it
on the kit's own libraries, which it refuses::

    handoff arrivals: FAIL 7027 of 7039 clk registers see no rising edge in shift at ff

The stand-alone shift constraints are back on the mean of all registers.
The register counting and the 2 ps tolerance are unchanged.

Results
-------

``build/handoff/clock_arrivals.txt`` now gives the same means in both modes,
in ps:

===========  =====  =========  ===============  ===============
clock        mode   registers  SS early / late  FF early / late
===========  =====  =========  ===============  ===============
``clk``      func   7,039      220.06 / 259.37  144.33 / 168.02
``clk``      shift  7,039      220.06 / 259.37  144.33 / 168.02
``cfg_clk``  func   1,804      149.31 / 175.62  101.16 / 117.39
``cfg_clk``  shift  1,804      149.31 / 175.62  101.16 / 117.39
===========  =====  =========  ===============  ===============

With the copies, ``at_mean_arrival`` in the check's session picks
``u_axis_in.skid_data[50]$_SDFF_PP0_/CLK`` at SS (219.90 / 259.41 ps) and
``u_window_rf.g_slot[0].word_r[67]$_DFF_P_/CLK`` at FF (144.32 / 167.94 ps)
for ``clk``, and ``u_cfg_ring.holding`` bits 564 at SS (148.90 / 176.02 ps)
and 578 at FF (100.96 / 117.59 ps) for ``cfg_clk``. The shift session at FF
now has 2 unconstrained endpoints, the first stages of the two reset
synchronizers.

``s_axis_tvalid``, stand-alone against sign-off, in ps:

===========  =======================  =======================  =======================
check        1.1                      12 registers             copies
===========  =======================  =======================  =======================
setup, SS    4758.55 / 4760.83 -2.28  4760.25 / 4760.83 -0.58  4653.79 / 4653.78 +0.01
hold, FF     31.48 / 33.74 -2.26      33.48 / 33.74 -0.26      28.03 / 28.05 -0.02
===========  =======================  =======================  =======================

The slack itself moved by about 107 ps (setup) and 5.7 ps (hold), because
the port's worst paths now end at gated registers. Scan shift behind the
clock gates is now timed in the check's sessions in shift mode: 300 of the
320 shift-mode port checks are timed in both, against 14 before, and the
stream ports are timed in shift mode as in functional mode. The largest
difference is 0.43 ps in either mode, on ``cfg_sdi`` setup in shift mode,
where ``at_mean_arrival`` picks a ring bit 0.40 ps from the mean. The
functional results did not change::

    handoff LEF: PASS 162 signal pins for 162 ports on their planned edges and layers, VDD and VSS on M9 at the 12 listed pairs, obstructions on M1 to M9
    handoff constraints func: PASS 284 port checks within 2 ps (largest 0.43 ps), 0 bounded ones timed in both, 36 untimed in both, of 320
    handoff constraints shift: PASS 300 port checks within 2 ps (largest 0.43 ps), 0 bounded ones timed in both, 20 untimed in both, of 320
    handoff model func: PASS 266 port checks within 2 ps (largest 0.37 ps), 18 bounded ones timed in both, 36 untimed in both, of 320

In ``make test-handoff`` the constraints with the 10 ps tighter ring budget
now fail on ``cfg_sdo`` and ``scan_out[7]``, which share that budget, and the
other refusals are as before.

Supply pins
-----------

The abstract check holds the M9 supply pins to the pairs of the IR drop
table in the integration notes, which it reads itself. That table gives the
centres to two decimals, as the grid script prints them (67.15 um where it
had 67.2), and every pin lies within 0.006 um of its pair against a
tolerance of 0.01 um. The wrong abstract of ``make test-handoff`` also moves
the VDD strap of the pair at 67.15 um 2 um east::

    handoff LEF: FAIL 6 problems
      scan_in[3] has no pin
      cfg_sdo is on M6, planned on M5
      VSS is on M8, not on M9 alone
      VDD pin at x 67.024 to 68.624 um belongs to no listed M9 pair (centre 69.144 um)
      M9 pair at 67.15 um has no VDD pin
      no obstruction on M3, which the layout uses

A net that is off M9 altogether (VSS here) is reported once, not at each of
its pairs.

On the 1.2 layout
-----------------

``make handoff`` and ``make test-handoff`` on the 1.2 layout (``170932a``,
4 threads, beside other runs):

::

    handoff LEF: PASS 162 signal pins for 162 ports on their planned edges and layers, VDD and VSS on M9 at the 12 listed pairs, obstructions on M1 to M9
    handoff constraints func: PASS 284 port checks within 2 ps (largest 0.56 ps), 0 bounded ones timed in both, 36 untimed in both, of 320
    handoff constraints shift: PASS 300 port checks within 2 ps (largest 0.56 ps), 0 bounded ones timed in both, 20 untimed in both, of 320
    handoff model func: PASS 266 port checks within 2 ps (largest 1.99 ps), 18 bounded ones timed in both, 36 untimed in both, of 320

The wrong abstract of ``make test-handoff`` now moves the VDD strap of the
pair at 80.78 um, since 1.2 has no pair at 67.15 um, and every wrong view
is refused as before.

The model check passes with 0.01 ps to spare, on ``cfg_load``: setup at SS
reads 4185.30 ps flat and 4183.31 ps through the model, hold at FF 76.26 and
77.74 ps (1.1: within 0.33 ps). Both are register checks on the ring's load
select. The port's only load, a repair buffer, stands 44 um from the pin on
1.2 (about 30 um on 1.1), and the two timings treat that wire differently.
Flat timing drives the extracted network from the driving cell, so the
wire's delay goes into the cell's delay. The model is written with an ideal
ramp at the pin, adds the wire's delay (3.4 ps at SS) and a slower slew at
the buffer, and the wrapper's driving cell then sees only the lumped
6.85 fF. Replaying the model writer's view in OpenSTA gave the table value
within 0.06 ps. Through the model, setup is 2.0 ps pessimistic and hold
1.5 ps optimistic against 76 ps of slack. The check and its tolerance stay
as they are; a longer wire on a later layout would fail it for this reason,
and the remedy then is a buffer at the pin.

What went unchecked
-------------------

- Sign-off was not run again. Its shift timing was not compared with the
  check's beyond the port slacks above.
- The unconstrained endpoints were counted at FF only.
- The reason given for having no shift-mode model (the model writer times
  the scan flops' data pins in shift mode, flat timing does not) was found
  with the kit's libraries. With the copies, flat timing in shift mode times
  the ``D`` pins of gated scan flops too, and a shift model was not tried
  here. Release 1.5 tried it and it agrees (run record "Hand-off shift-mode
  models").
