Hand-off views of the block
===========================

The chip builds Lionfish-CAC from a set of views written from the final
database: the merged GDS, an abstract, two netlists, parasitics, stand-alone
constraints for both modes and timing models at SS and FF. ``make handoff``
writes them into ``build/handoff`` and checks the abstract against the
layout, the constraints against the sign-off's and the timing models against
flat timing of the same layout. Every tool run takes 4 threads.

Run: ``make handoff`` and ``make test-handoff`` on the layout of ``daf5cf9``
(the ECO stage with a hold target), the layout that the whole sign-off run of
the run record "ECO stage with a hold target" passed, 11.1 and 2.0 minutes. The runs read a copy of
its ``11_final.odb``, DEF, netlist and GDS (the same DEF checksum,
``50cccf9a...``) through ``FLOW_BUILD``, with ``-o`` on the final database,
so that other work could go on in ``build/flow``.

The release build of ``c6735b5`` (the run record "Release 1.0 runs") ran ``make
handoff test-handoff`` again from its own final database in a clean clone,
17.5 minutes: every check passed and every refusal failed as below, the SS
model was identical byte for byte, and the comparison tables were the same.

Views
-----

============================  ========================================  =======  ================================
file in ``build/handoff``     view                                      size     made by
============================  ========================================  =======  ================================
``lionfish_cac.gds``          merged layout, with the register file     91.0 MB  copy of the final GDS
                              cells empty, as the kit has no layout
                              for them
``lionfish_cac.lef``          abstract, 171.612 by 122.58 um            28 kB    ``write_abstract_lef
                                                                                 -bloat_occupied_layers``
``lionfish_cac.v``            final netlist (same as ``final.v``)       18.7 MB  ``write_verilog``
``lionfish_cac.pg.v``         netlist with VDD and VSS on every cell,   27.6 MB  ``write_verilog
                              for the chip's LVS                                 -include_pwr_gnd``
``lionfish_cac.max.spef``     parasitics, slow corner (max RC)          73.0 MB  ``extract_parasitics`` with the
                                                                                 platform's rules
``lionfish_cac.min.spef``     parasitics, fast corner (min RC)          73.0 MB  copy of the same extraction
``lionfish_cac_func.sdc``     stand-alone constraints, functional mode  5.1 kB   ``flow/handoff_sdc.py``
``lionfish_cac_shift.sdc``    stand-alone constraints, shift mode       5.2 kB   ``flow/handoff_sdc.py``
``lionfish_cac_func_ss.lib``  timing model at SS 0.63 V 100 C, max RC   401 kB   ``write_timing_model``, one
                                                                                 corner a session
``lionfish_cac_func_ff.lib``  timing model at FF, min RC                405 kB   ``write_timing_model``, one
                                                                                 corner a session
============================  ========================================  =======  ================================

``flow/handoff.tcl`` writes the abstract, both netlists and the parasitics in
one session of the router, which alone reads its own database, and measures
the mean clock arrivals for the constraints. ``flow/handoff_model.tcl`` writes
one model a session with one corner loaded, from a copy of the constraints
without ``set_driving_cell``: with both corners loaded the fast model takes
the slow clock-to-output, and a driving cell on the clock port goes into
every arc. The generated SDC and Liberty files are build outputs and are not
committed.

The abstract holds 164 pins: the 162 signal ports, each on its planned edge
and layer (``s_axis_*`` west and ``m_axis_*`` east on M4, ``cfg_*`` north and
``clk``, ``rst_n`` and ``scan_*`` south on M5), and VDD and VSS with 12 M9
straps each. This record gave 13 until release 1.5, a count that no check
had read. The 12 are counted in both grades' abstracts of the 1.4 layouts by
``make check-handoff-lef`` (run record "Hand-off abstract and power
netlist"), as the integration notes give them.
Every layer the layout uses, M1 to M9, and the threshold implant
layers are obstructed over the whole die, so the chip routes nothing across
the block and joins its supply at the M9 pins. Up to release 1.4 that
obstruction covered the pins too; since 1.5 the chip's abstract leaves
each pin clear (same record).

Parasitics
----------

The ASAP7 platform's extraction rules (``rcx_patterns.rules``) hold a single
model (``DensityModel 0`` only), and sign-off extracts its SS, TT and FF
parasitics with that same model, so its three SPEF files are identical. The
minimum RC file is therefore the same extraction as the maximum one, copied
under the fast corner's name. The spread that a minimum and maximum model
would give is left to the 5% net derates of the constraints.

The router's extractor reads the layout somewhat more pessimistically than
sign-off's. On the layout of ``ebedb5f``, OpenSTA with the sign-off constraints gave a
worst setup slack of 19.2 ps at SS with this extraction and 27.1 ps with
sign-off's ``SS.spef``, on the same netlist.

Constraints
-----------

Sign-off places the port budgets at the mean clock arrival at the registers,
through a Tcl procedure of its own that the chip's tools do not have, which picks a register
near the mean as ``-reference_pin``. The stand-alone files give every budget
as a number against the clock pin instead, which is the clock as the chip
sees the block: the specification's budget plus the mean arrival on the
final layout. Sign-off's reference moves by the late arrival for a ``-max``
figure and by the early arrival for a ``-min`` one, so the generator takes
the late arrival at SS for setup and the early arrival at FF for hold:

==========  ========  ========  ========  ========
clock       SS early  SS late   FF early  FF late
==========  ========  ========  ========  ========
clk         214.7     252.8     141.2     164.5
cfg_clk     136.5     161.0     91.6      106.5
==========  ========  ========  ========  ========

The functional stream inputs thus read ``-max 676.8`` (424 + 252.8) and
``-min 141.2``, and the stream outputs ``-max 124.2`` (377 - 252.8) and
``-min -141.2``. Setup at SS and hold at FF, the checks that bind, come out
as sign-off's (table below). Setup at FF and hold at SS are off by the
difference between the corners (74 and 88 ps on ``clk``, 45 and 55 ps on
``cfg_clk``), tighter for inputs and looser for outputs. Hold at SS reads
+1.1 ps at worst in the session that writes the SS model. A chip that needs
those two checks exact can set their figures from the table.

The generator reads the budgets, periods, uncertainties, driver and load from
the specification's limits file, and writes the exceptions of the sign-off
constraints with their reasons. Its port groups and exceptions are written
out in the generator, so a change to the sign-off constraints must be made
there too, and the constraints check below fails when the two drift apart.

Timing models
-------------

Each model is one cell, ``lionfish_cac``, with 162 pins and the VDD and VSS
supply pins:

==========================================  =====  ==============================================
pins                                        count  arcs
==========================================  =====  ==============================================
``clk``, ``cfg_clk``                        2      insertion delay (min and max clock tree path),
                                                   minimum pulse width, minimum period
stream and ring inputs                      67     setup and hold
stream, ring and scan outputs               74     clock to output, late and early tables
``rst_n``, ``cfg_rst_n``, ``scan_in[*]``    10     setup only, as their hold is a false path
``scan_en``, ``s_axis_tdata[63:60]``,       9      none: held at 0, unread, and constant by the
``m_axis_tdata[63:60]``                            interface's beat format
==========================================  =====  ==============================================

==============================  ==================  ==================
figure                          SS                  FF
==============================  ==================  ==================
clk insertion, min / max        170.0 / 240.1 ps    104.8 / 159.1 ps
cfg_clk insertion, min / max    131.7 / 143.5 ps    88.7 / 98.5 ps
clk minimum period              923.7 ps            531.7 ps
clk pin capacitance             2.64 fF             3.14 fF
==============================  ==================  ==================

The insertion figures are for an ideal clock edge at the pin. The area,
9,563.6 um2, is that of the cells and register files, and the footprint is the
abstract's 21,036 um2. The model writer leaves out exceptions with ``-to``
and warns so, and the chip keeps the bound on ``scan_out`` of the functional
constraints itself. The clock-to-output tables carry no derate while the
setup and hold tables already hold the block's: a top that derates cell
delays by 5%, as these constraints do, times the model as flat timing does,
and one that leaves the model underated reads its outputs about 23 ps early
at SS.

Up to release 1.4 we delivered no shift-mode models: a shift model had 72
ports with setup and hold that flat timing did not time, and
``s_axis_tvalid`` 144 ps tighter than flat, which was put down to the
router's timer. Release 1.5 found the cause on the flat side, which then read
the kit's clock gate views, and delivers shift models that pass the same
check (run record "Hand-off shift-mode models").

Checks
------

``make check-handoff-lef`` reads the abstract against the netlist's ports,
the DEF's die and layers, the pin plan of the flow settings and the
specification's supply layer::

    handoff LEF: PASS 162 signal pins for 162 ports on their planned edges and layers, VDD and VSS on M9, obstructions on M1 to M9

``make check-handoff-sdc`` times the final netlist with the hand-off SPEF in
OpenSTA, once under the stand-alone constraints and once under the
sign-off's, setup at SS and hold at FF, and compares each port's worst slack.
``make check-handoff-model`` times the model in a wrapper (the block as one
Liberty cell, the stand-alone constraints on the wrapper's ports, the
specification's driver and load) against flat timing under the same
constraints. Both fail on a difference over 2 ps, on a port missing from a
model, and on a port that one side times and the other does not. The model
reproduced flat timing to 0.5 ps, and 2 ps leaves room for interpolation in
its tables and for the register that sign-off takes as the mean, and none
for a wrong arc.

The inputs and outputs that the constraints bound with ``set_max_delay
-ignore_clock_latency`` (the two resets and, in functional mode, the scan
ports) cannot be compared through a model, whose checks already hold the
clock latency: their slack reads about one insertion delay apart, and only
their presence is judged.

Model against flat timing, functional mode, worst slack of each port group
in ps:

==========================  =====  ==========  ===========  ======  =========  ==========  ======
ports                       count  setup flat  setup model  diff    hold flat  hold model  diff
==========================  =====  ==========  ===========  ======  =========  ==========  ======
``s_axis_tdata``            64     215.0       215.1        +0.06   16.3       16.2        -0.14
``s_axis_tuser``            2      223.1       223.1        +0.04   40.5       40.3        -0.12
``s_axis_tvalid``           1      118.4       118.4        -0.01   32.5       32.2        -0.33
``s_axis_tlast``            1      224.4       224.5        +0.02   41.9       41.8        -0.11
``s_axis_tready``           1      333.6       333.2        -0.34   72.8       72.9        +0.09
``m_axis_tdata``            64     342.2       341.9        -0.36   51.3       51.3        +0.10
``m_axis_tuser``            2      362.3       362.0        -0.33   53.4       53.5        +0.09
``m_axis_tvalid``           1      285.9       285.6        -0.33   93.2       93.2        +0.05
``m_axis_tlast``            1      362.6       362.3        -0.33   58.6       58.7        +0.09
``m_axis_tready``           1      28.8        28.9         +0.04   32.1       32.0        -0.11
``cfg_sdi``                 1      4764.2      4764.2       0.00    32.1       32.0        -0.05
``cfg_load``                1      4386.3      4385.8       -0.50   55.8       56.3        +0.46
``cfg_sdo``                 1      4708.9      4708.5       -0.31   105.5      105.5       -0.04
``rst_n`` (bounded)         1      797.4       1008.4       +211    -          -           -
``cfg_rst_n`` (bounded)     1      9873.8      10004.8      +131    -          -           -
``scan_in`` (bounded)       8      702.6       917.2        +215    -          -           -
``scan_out`` (bounded)      8      721.9       472.1        -254    -          -           -
==========================  =====  ==========  ===========  ======  =========  ==========  ======

::

    handoff model func: PASS 266 port checks within 2 ps (largest 0.50 ps), 18 bounded ones timed in both, 36 untimed in both, of 320

Stand-alone constraints against the sign-off's on flat timing:

==========  ===============================  ====================  ==============
mode        port checks within 2 ps          largest difference    untimed in both
==========  ===============================  ====================  ==============
func        284 of 320                       0.46 ps               36
shift       14 of 320                        0.54 ps               306
==========  ===============================  ====================  ==============

In shift mode only the ring, scan and reset ports and ``s_axis_tvalid`` are
timed, under either set of constraints, since every flop takes its scan
input. Worst slacks of the whole block with the stand-alone constraints:
setup +19.3 ps at SS and hold +13.7 ps at FF, the same as under sign-off's
constraints with the same parasitics. In the flat sessions 55 drivers carry
no parasitics: 19 tie cells and the 36 unused outputs of the register files.

Refusal runs
------------

``make test-handoff`` makes a wrong view from each right one with
``checks/break_handoff_view.py`` and the recipe in ``tests/cases``, and
expects its check to fail with the named ports.

The model recipe (``handoff_model_wrong.txt``) moves the late clock-to-output
table of ``m_axis_tvalid`` by 10 ps, drops the hold arcs of ``s_axis_tvalid``
and drops the pin ``cfg_sdo``, in both models::

    handoff model func: FAIL 6 differences beyond 2 ps or missing
      cfg_sdo is missing from lionfish_cac_func_ss.lib
      cfg_sdo is missing from lionfish_cac_func_ff.lib
      cfg_sdo has no setup arc in the model, 4708.85 ps flat
      cfg_sdo has no hold arc in the model, 105.50 ps flat
      m_axis_tvalid setup slack 275.09 ps model, 285.92 ps flat
      s_axis_tvalid has no hold arc in the model, 32.51 ps flat

The constraints recipe (``handoff_sdc_wrong.txt``) tightens the ring's output
budget in shift mode by 10 ps::

    handoff constraints shift: FAIL 2 differences beyond 2 ps or missing
      cfg_sdo setup slack 4698.85 ps stand-alone, 4708.84 ps sign-off
      scan_out[7] setup slack 4831.90 ps stand-alone, 4841.89 ps sign-off

The abstract recipe (``handoff_lef_wrong.txt``) moves ``cfg_sdo`` to M6 and
VSS to M8, drops ``scan_in[3]`` and the M3 obstruction::

    handoff LEF: FAIL 4 problems
      scan_in[3] has no pin
      cfg_sdo is on M6, planned on M5
      VSS is on M8, not on M9 alone
      no obstruction on M3, which the layout uses

Each check exited 1 and each test target, which expects that, passed.

What went unchecked
-------------------

- The minimum RC file is the maximum one. No extraction with other rules was
  tried.
- The flat side of the model check uses the hand-off SPEF and the kit's
  sequential Liberty, where sign-off reads its own extraction and its own copy
  of the sequential libraries. Their difference on port paths was not
  measured on this layout.
- The bounded ports are compared for their presence only. Through the model,
  the resets and scan inputs read one insertion delay optimistic against
  their ``set_max_delay -ignore_clock_latency`` bounds, and the functional
  ``scan_out`` one insertion delay pessimistic.
- No TT view (shift-mode models came with release 1.5).
- The power netlist was not run through LVS against the GDS. Until release
  1.5 it was not compared with the final netlist, and the abstract was not
  placed in a top (run records "Hand-off abstract and power netlist" and
  "Trial top"). It has no antenna figures, as ASAP7 has none.
- The constraints are exact for setup at SS and hold at FF only.
- The hand-off targets need the routed layout, so CI runs none of them.

Release 1.1
-----------

Run: ``make -k handoff test-handoff`` on the 1.1 layout of ``b8b233b`` in
``build/flow``, whose final DEF, netlist and GDS the release build of
``e4cacd4`` wrote again byte for byte (run record "Release 1.1 runs")::

    handoff LEF: PASS 162 signal pins for 162 ports on their planned edges and layers, VDD and VSS on M9, obstructions on M1 to M9
    handoff constraints func: PASS 284 port checks within 2 ps (largest 0.43 ps), 0 bounded ones timed in both, 36 untimed in both, of 320
    handoff constraints shift: FAIL 2 differences beyond 2 ps or missing
      s_axis_tvalid setup slack 4758.55 ps stand-alone, 4760.83 ps sign-off
      s_axis_tvalid hold slack 31.48 ps stand-alone, 33.74 ps sign-off
    handoff model func: PASS 266 port checks within 2 ps (largest 0.37 ps), 18 bounded ones timed in both, 36 untimed in both, of 320

Each test refused its wrong view (``handoff LEF: FAIL 4 problems``,
``handoff constraints shift: FAIL 4 differences``, ``handoff model func:
FAIL 6 differences``).

The shift-mode miss is on one port. Its worst hold path in shift mode ends
on the wake flop, and sign-off's constraints take the budget from one
register near the mean clock arrival (at FF
``u_window_rf.g_slot[4].word_r[162]``, 146.56 ps) where the stand-alone
constraints take the mean of all registers (144.30 ps). The 2.26 ps between
the two is the whole difference, and the stand-alone constraints are the
more pessimistic. The check and its 2 ps tolerance stay as they are, and the
miss is listed in the README and the integration notes. The hand-off was not
run again in the clean clone of the release.
