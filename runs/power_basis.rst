Power basis of the idle ratio
=============================

Runs: the whole sign-off of ``build/signoff/full`` and a second whole run on
the same layout, the own idle-ratio check, and partial sign-off runs of the
power check, all on the routed layout of ``ebedb5f`` (``final.def``
``c7c07431...``, ``final.v`` ``187a5d31...``) with the scripts of ``7d17618``
and the TT parasitics that sign-off extracted.

The sign-off's power check reports 51.9 mW for the workload at TT. Taking
27 mW off for the nine SRAMs (3 mW each by the specification) would leave
24.9 mW of standard cells, almost twice the 13.3 mW full load of the own
check. The two figures differ in what is counted as macro power and in the
window of the run. Once both are the same, they agree within 3%.

The SRAM figure comes on top of Liberty's
-----------------------------------------

The sign-off adds ``[power] macro_mw`` to each SRAM on top of what the
register file's Liberty model gives, so the 27 mW is not all of the macro
power. Over the whole workload run the Liberty model adds 19.7 mW (2.19 mW
per instance), which is left in the 24.9 mW::

    power_mw 51.8806  macro_power_mw 46.7282  sequential 2.3454  combinational 1.8163  clock 0.9907
    power/instances.tsv: total 24.8806 mW, fakeregfile_128x64 19.7282 mW, standard cells 5.1524 mW
    46.7282 = 19.7282 (Liberty) + 9 x 3.0 (macro_mw)

The sign-off's standard-cell power is therefore 5.15 mW, which is lower than
the own check's figure, not higher. The own check takes the Liberty macro row
off the total and never adds ``macro_mw``.

The sign-off averages the whole run
-----------------------------------

With ``[power]`` naming only ``workload = "test=workload"``, the sign-off
counts activity over all 41,977.6 ns of the run (``workload_ns``). The run
loads the settings over the ring three times at 100 MHz, mostly with the
core clock gated, and an input beat enters in only 28% of its 44,515
cycles. The own check takes the busy window that the bench marks
(``busy_from_ns`` 9,064 to ``busy_to_ns`` 18,737), two frames at full rate.
We split the run at the marks and measured each part with the own check's
scripts:

===========================  ============  =====================
part of the workload run     length, ns    standard cells, mW
===========================  ============  =====================
settings load, 0 to 9,064    9,064         0.63
busy window                  9,673         13.32
load, frame, load, to end    23,240        3.21
time-weighted                41,977        4.98
whole run, one dump          41,977        5.00
===========================  ============  =====================

The own method gives 5.00 mW over the whole run against the sign-off's
5.15 mW. With the busy window given to the sign-off, it gives 13.72 mW
against the own check's 13.32 mW. On the idle window of the ``idle`` run
the two give 0.498 and 0.499 mW. Over the whole run the clock and
combinational groups agree within 0.1%. The 3% left over is mostly the
internal power of the scan flops (0.14 mW), whose pins get different static
probabilities from the two activity counts, while the toggle rates agree.
Clock-tree nets, annotation (207,116 pins in the sign-off, 207,278 in the
own check, none unannotated in either), leakage, corner and zero-delay
activity do not explain the gap.

Result
------

The own check is right and was not changed. Idle and full load already come
from the same netlist, parasitics, corner and simulator, with full load taken
from the busy window of the sustained run. Dividing the idle power by the
sign-off's whole-run figure would give 9.7%, but the whole run is not full
load.

The sign-off can be put on the same basis with two keys in the ``[power]``
table of ``signoff/lionfish_cac.toml``::

    [power]
    workload = "test=workload"
    from_ns = "busy_from_ns"
    to_ns = "busy_to_ns"

This also matches the specification's IR budget of 3 mW per SRAM at full
rate, since the IR check works from the same power. We measured it first
with these keys in a configuration that includes the project's one, and then
made the change. ``power_mw`` moves from 51.88 to 94.35 mW, so
``runs/signoff.csv`` is recorded again by the next whole run. The IR drop
rises from 0.90% to 1.97% against the 2% limit. Both power and IR rest on
the abstract, typical-only register file model and on ``macro_mw`` added to
it, so they are estimates.

====================================  ===============  ===============
figure                                sign-off as set  busy window
====================================  ===============  ===============
sign-off total                        51.88 mW         94.35 mW
macros (Liberty + 9 x 3 mW)           46.73 mW         80.63 mW
macros, Liberty part                  19.73 mW         53.63 mW
standard cells, sign-off              5.15 mW          13.72 mW
own check, full load                  13.32 mW         13.32 mW
own check, idle                       0.499 mW         0.499 mW
idle ratio, own check                 3.7%             3.7%
idle over sign-off standard cells     9.7%             3.6%
IR drop, worst rail                   0.90%, 6.3 mV    1.97%, 13.8 mV
====================================  ===============  ===============

Commands
--------

- Sign-off as set: ``signoff run signoff/lionfish_cac.toml --out
  build/signoff/full --record`` (the run record "Whole sign-off: pass"). A second whole
  run on the same layout gave the same power figures to the last digit. The
  split of the macros is the sum of ``power/instances.tsv`` by cell.
- Busy window: ``signoff run busy.toml --only power,ir -j 4 --out
  /var/cache/lionfish_cac/pow_busy``, where ``busy.toml`` holds
  ``include = "signoff/lionfish_cac.toml"`` and the two keys above.
- Idle window in the sign-off: ``--only power -j 4 --out
  /var/cache/lionfish_cac/pow_idle`` with a copy of the configuration whose
  ``[power]`` reads ``workload = "test=idle"``, ``from_ns = "idle_from_ns"``,
  ``to_ns = "idle_to_ns"``.
- Own check: ``make idle-ratio CHECKS=build/checks/power_basis
  CHECK_NETLIST=build/flow/final.v CHECK_DEF=build/flow/final.def
  CHECK_SPEF_SS=build/signoff/full/parasitics/SS.spef
  CHECK_SPEF_TT=build/signoff/full/parasitics/TT.spef``, which printed::

    idle: 0.4990 mW standard cells, window 10228 to 14000 ns, 207278 pins annotated, 0 not
    workload: 13.3223 mW standard cells, window 9064 to 18737 ns, 207278 pins annotated, 0 not
    idle ratio: PASS 3.7% (idle 0.4990 mW over workload 13.3223 mW, limit 15%, parasitics extracted, period 0.943 ns, 882 s)

- Whole run and its parts: the check's bench binary with ``+test=workload
  +dump_to_ns=41977``, ``checks/saif_window.py`` for the last part, and
  ``checks/power.tcl`` on each activity file.
- Refusal: ``make test-idle-ratio`` with the same variables, on the copy of
  the netlist named below, which still fails with 2,000 free-running flops::

    idle ratio: FAIL 52.9% (idle 14.4196 mW over workload 27.2427 mW, limit 15%, parasitics extracted, period 0.943 ns, 667 s)

With the window on the ECO layout
---------------------------------

The ECO stage of ``daf5cf9`` added hold buffers to the layout. With the
window set in ``signoff/lionfish_cac.toml``, ``signoff run
signoff/lionfish_cac.toml --only power,ir -j 4`` on that layout gave::

    PASS  power        4 of 4 items passed, 412 s
            note: activity is counted from 9064 to 18737 ns of the run's 41977.6
    PASS  ir           2 of 2 items passed, 662 s
    power_mw=94.421 macro_power_mw=80.631 ir_drop_pct=1.974 ir_drop_mv=13.82

Standard cells take 13.79 mW of it. The worst drop lies on the VSS rails of
the rows just east of the north SRAM column (about x = 59 um, y = 111 um),
and nearly all the current is the register files'. Each register file
counts at about 9 mW at full rate, 6 mW from its Liberty model and the
specification's 3 mW added, so the drop is pessimistic against the
specification's figure of 3 mW per SRAM. We did not measure the drop with
3 mW alone, since the sign-off has no setting for it.

Not checked
-----------

- Glitch power is left out on both sides, since both simulate without cell
  delays.
- The scan-flop difference of 0.14 mW was traced to the static probabilities
  on the flop pins but not further. The switching power of the register
  files' read-data nets (0.44 mW) is booked to the macros in the sign-off and
  is zero in the own check. It does not enter either standard-cell figure.
- The final stage wrote ``build/flow/final.*`` again while these runs went
  on. The new files were not measured. The refusal test ran on a copy of the
  earlier ``final.v`` and ``final.def`` with the same checksums.
