Metal-only ECO trial on release 1.2
===================================

Runs: ``make eco-metal ECO=tests/cases/eco_trial`` from the 1.2 layout in
``build/flow`` (``170932a``, final DEF ``e9258fb8``), which the stage reads
and never writes, then the ECO's whole sign-off twice on the result: ``make
eco-signoff ECO=tests/cases/eco_trial ECO_ONLY=`` and ``signoff run
signoff/lionfish_cac_eco.toml -D eco=tests/cases/eco_trial -D
eco_build=build/eco/eco_trial -D start=build/flow --record``, then ``make
scan-flush`` on the ECO's netlist. The change, its patches and its mapping
are those of the 1.1 trial (run record "Metal-only ECO trial: frame parity
on bit 60"), and the trial stays out of ``eco/``.

Mapping
-------

The mapping picks spares and taps by place, so it found its cells on the
new layout without an edit::

    start: 355173 instances, 812 free spares
    ECO: copy net9787 of m_axis_tready, 14.6 um away, setup slack 26.454223 ps
    ECO: spare_east_5_sdfh_0 spliced into a clk chain ahead of u_axis_out.g_entry[8].word[6]$_SDFF_PP0_, 0.5 um longer
    hold: 0 spare buffers put in
    ECO: 30 pins rewired, 9 spares taken, 20 nets routed again
    eco: setup 16.9 ps, hold 13.6 ps, 0 slew or capacitance violations, 0 endpoints of the change miss

Nine spares were taken, eight gates and the flop, all from the cluster
beside ``out_word[60]`` but the tap buffer of ``m_axis_tready``. On 1.1 the
same change took eleven, two of them hold buffers, and rewired 36 pins. No
``m_axis_tready`` branch had the 60 ps of setup slack that the mapping asks
for in the stage's own extraction, so it took the one with the most,
26.5 ps, through a spare buffer beside its driver. The stage's worst setup
and hold are those of its start (+16.9 and +13.5 ps in the router's
extraction).

Sign-off
--------

The first whole run passed 29 checks and failed one::

    SIGNOFF FAIL lionfish_cac-eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lionfish_cac-eco: run once with --record, and commit it

The ECO's configuration had never been run whole, so the record had no row
for it. The second run wrote that row:

::

    SIGNOFF PASS lionfish_cac-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  goals        7 of 7 items passed

Its figures equal those of the first run, and the row is committed, so a
later whole run of the ECO's configuration compares with it.

===========  =====================================================================
check        result
===========  =====================================================================
frozen       PASS, 0 changes to base layers, pins and outline against the
             released 1.2 DEF
equiv        PASS, 8,846 of 8,846 registers' next states proved equal to the
             patched synthesis
rtl          PASS, 8,448 of 8,846 proved, 0 differences in 64 random runs
             of 20,000 cycles
bench        PASS 13 of 13, all nine runs on the patched bench (which fails
             all nine on the unpatched RTL, 1.1 trial record)
gatesim      PASS 18 of 18, on the patched synthesis and on the ECO's netlist
slack        PASS 36 of 36, setup +27.7 ps at SS, hold +10.8 ps at FF (start:
             +27.7 and +10.7 ps)
ir           PASS, 1.00% VDD (7.02 mV), 0.93% VSS (6.54 mV), as the start
power        PASS, 67.73 mW (start 67.73 mW)
drc, lvs     PASS (default draw); PASS 7 of 7
coverage,    PASS
mutants
goals        PASS 7 of 7: cells_added, cells_removed, cells_moved and
             cells_resized all 0, row cycles 128, die area, register files
             53.6 mW
===========  =====================================================================

The own scan flush on the ECO's netlist passes with the used spare flop in
chain 6, one longer than in the release, and the 115 unused spare flops left
out by their connections::

    scan flush: 8844 scan flops, 115 unused spare flops left out
    scan flush: PASS 8 chains, 8844 flops, lengths 1005 1006 1005 1006 1005 1006 1007 1804

What went unchecked
-------------------

- The equivalence checker, run later on the trial built again from the
  same layout, found its netlist different from the frozen RTL at
  ``m_axis_tdata[60]`` and gave no answer against the patched RTL within its
  hour (run record "Equivalence of the final netlists"). The trial's
  equivalence rests on sign-off's ``equiv`` and ``rtl``.
- The ``m_axis_tready`` branch that the change taps had 26.5 ps of setup in
  the stage's extraction, under the 60 ps that the mapping aims for. Sign-off
  read no loss of setup, but a larger change on that net would need another
  branch or a buffer nearer its driver.
