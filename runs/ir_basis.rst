Register file power in the IR check
===================================

Runs: three partial sign-off runs of ``--only power,ir,goals``, each with its
own ``--out`` under ``build/e2/``, on the release 1.0 layout (the final DEF,
netlist and GDS of ``c6735b5``, unchanged since) with the limits of
``5ac2730``:

- ``before``: the project configuration with the limits of release 1.0, which
  added ``[power] macro_mw`` of 3 mW to each register file on top of its
  Liberty power;
- ``after``: the project configuration as it stands, with the new limits that
  add nothing and hold ``macro_power_mw`` to at least 27 mW;
- ``whole``: a copy of the project configuration without the ``from_ns`` and
  ``to_ns`` lines of ``[power]``, so that activity is counted over the whole
  workload run instead of its busy window.

Results
-------

=============================  ============  ============  ===========
figure                         before        after         whole
=============================  ============  ============  ===========
activity window, ns            9064-18737    9064-18737    0-41978
total power, mW                94.42         67.42         24.91
register files, mW             80.63         53.63         19.73
register files, per instance   8.96          5.96          2.19
standard cells, mW             13.79         13.79         5.18
worst drop VDD, mV (%)         11.9 (1.70)   11.9 (1.70)   6.32 (0.90)
worst drop VSS, mV (%)         13.82 (1.97)  13.82 (1.97)  4.90 (0.70)
average drop VDD, mV           0.697         0.687         0.258
goal ``macro_power_mw`` >= 27  not set       PASS          FAIL, 19.7
=============================  ============  ============  ===========

::

    after:  PASS  power  4 of 4 items passed, 435 s
            PASS  ir     2 of 2 items passed, 708 s
            note: static, with ideal supplies: VDD over its 12 pin shapes on M9; VSS over its 12 pin shapes on M9
    whole:  FAIL  goals  0 of 3 items passed, 0 s
            fail macro_power_mw: 19.728 (at least 27)

The busy window gives the register files 53.6 mW, about 6 mW for each of
the nine, which is twice the specification's 3 mW, and the goal passes. Over
the whole workload run, which also holds the settings loads with the core
clock gated, the same model gives 2.2 mW for each, and the goal fails as it
must.

The worst drop did not move
---------------------------

Taking 27 mW of register file power out of the analysis lowered the total
current on each rail from 135 mA to 96 mA, but left the worst drop of both
rails exactly where it was. The worst points are single clock cells of the
register files' clock, each at the end of a thin M1 rail:

====  =============  ===================================  =======
rail  at (um)        cell                                 drop
====  =============  ===================================  =======
VDD   74.66, 70.47   ``u_line_buffer.u_sram_gate.u_icg``  11.9 mV
VSS   59.02, 111.24  ``sram_clock_812080`` (buffer)       13.8 mV
====  =============  ===================================  =======

The register files' own current enters through their M4 supply stripes
from the three column strap pairs, which carry about 25.6 mA each and do not
feed the rows where the worst points lie. The drop there is set by the local
current of the clock cells, not by the total. The premise that removing the
added register file power brings the worst drop down does not hold on this
layout. The figure stays inside the 2% limit, which is this block's own
limit from its M9 pins to the cells.

What was not run
----------------

- In every run the ``goals`` check also reports an error for
  ``bench_row_cycles`` and ``die_area_um2``, because a run of only power, ir
  and goals measures neither. Both goals passed in the release 1.0 run.
- The whole-run copy of the configuration was not committed. It is the
  project configuration with the two lines ``from_ns`` and ``to_ns``
  deleted.
