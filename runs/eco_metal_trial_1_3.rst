Metal-only ECO trial on release 1.3
===================================

Runs: ``make eco-metal ECO=tests/cases/eco_trial`` from the 1.3 layout in
``build/flow`` (final DEF ``1a8da50e``), which the stage reads and never
writes, then the ECO's whole sign-off twice on the result: ``make
eco-signoff ECO=tests/cases/eco_trial ECO_ONLY=`` and ``signoff run
signoff/lionfish_cac_eco.toml -D eco=tests/cases/eco_trial -D
eco_build=build/eco/eco_trial -D start=build/flow --record``, then ``make
scan-flush`` on the ECO's netlist. The change (frame parity on bit 60), its
patches and its mapping are those of the 1.1 and 1.2 trials, and the trial
stays out of ``eco/``.

Mapping
-------

The mapping picks spares and taps by place, so it found its cells on the
new layout without an edit::

    start: 362317 instances, 812 free spares
    ECO: copy net6128 of m_axis_tready, 18.0 um away, setup slack 40.908813 ps
    ECO: spare_east_5_sdfh_0 spliced into a clk chain ahead of u_axis_out.g_entry[6].word[6]$_SDFF_PP0_, 0.0 um longer
    hold: 1 spare buffers put in
    ECO: 33 pins rewired, 10 spares taken, 21 nets routed again
    eco: setup 24.8 ps, hold 10.9 ps, 0 slew or capacitance violations, 0 endpoints of the change miss

Ten spares were taken, nine for the change and one buffer for hold (1.2:
nine, no hold buffer). The ``m_axis_tready`` branch that the change taps
had 40.9 ps of setup in the stage's extraction (1.2: 26.5 ps), still under
the 60 ps that the mapping aims for.

Sign-off
--------

The first whole run passed 29 checks and failed one::

    SIGNOFF FAIL lionfish_cac-eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
    FAIL  record       24 of 25 items passed, 0 s
            fail cell_area_um2: 6905.3, recorded as 7251.5 (within 145)

The ECO configuration's record row was that of the 1.2 trial, whose cell
area is 5% larger. The second run, with ``--record``, wrote the row for
1.3:

::

    SIGNOFF PASS lionfish_cac-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  goals        7 of 7 items passed

Its figures equal those of the first run but the RTL simulation time, and
the row is committed, so a later whole run of the ECO's configuration
compares with it.

===========  =====================================================================
check        result (first run)
===========  =====================================================================
frozen       PASS, 0 changes to base layers, pins and outline against the
             released 1.3 DEF
equiv        PASS, 8,846 of 8,846 registers' next states proved equal to the
             patched synthesis
rtl          PASS, 8,445 of 8,846 proved, the rest by random runs
bench        PASS 13 of 13 on the patched bench
gatesim      PASS 18 of 18
slack        PASS 36 of 36, setup +37.8 ps at SS, hold +9.9 ps at FF (start:
             +37.8 and +11.9 ps)
ir           PASS, 1.37% VDD (9.62 mV), 1.10% VSS (7.71 mV)
power        PASS, 66.95 mW (start 66.94 mW)
drc, lvs     PASS (default draw); PASS 7 of 7
goals        PASS 7 of 7
===========  =====================================================================

The own scan flush on the ECO's netlist passes with the used spare flop in
chain 6, one longer than in the release, and the 115 unused spare flops left
out by their connections::

    scan flush: 8844 scan flops, 115 unused spare flops left out
    scan flush: PASS 8 chains, 8844 flops, lengths 1005 1006 1005 1006 1005 1006 1007 1804

What went unchecked
-------------------

- Hold at FF after the change is +9.9 ps, on the change's own path from
  ``m_axis_tready`` to the new flop, under the release's +10 ps aim and
  above sign-off's limit of zero. The stage's own extraction read more
  there, and the one spare buffer it put in was enough for that reading.
- The equivalence checker was not run on this trial; on the 1.2 trial it
  gave no answer against the patched RTL within its hour (run record
  "Equivalence of the final netlists"), so the trial's equivalence rests on
  sign-off's ``equiv`` and ``rtl``.
