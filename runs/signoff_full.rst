Whole sign-off of the routed layout
===================================

Run: ``signoff run signoff/lionfish_cac.toml --out build/signoff/full
--record`` on the final layout of ``6efea29`` with the stage scripts
uncommitted (``make final``: clock tree, route, ECO, final). It took about
15.5 minutes, the machine's used memory stayed under 17 GB, and it wrote
``runs/signoff.csv``.

The layout
----------

The design was placed by the committed flow, and the new stages took it to
GDS in 2 minutes 30 seconds on 8 threads.

=========  ===========  ==============================================
stage      runtime, s   what it did
=========  ===========  ==============================================
8_cts      55.5         port buffers, SLVT tree, SRAM clocks, repair
9_route    58.9         global route, repair, detailed route, fill
10_eco     11.3         found nothing to mend
11_final   9.1          database, DEF, netlist, GDS and picture
=========  ===========  ==============================================

The route closed with no violation, the global route with 213 tracks over
the adjusted capacity on 204 gcell edges, all with free tracks. Since the
routed timing met at both corners in both modes, the ECO stage wrote the
routed database as it was.

Results
-------

=================================  ==================  ===============
figure                             flow (extracted)    sign-off
=================================  ==================  ===============
setup slack, func SS, ps           +29.7               +38.9
hold slack, FF, ps                 +7.6                +6.9
setup slack, func TT / FF, ps      -                   +168.6 / +236.3
hold slack, shift SS, ps           -                   +27.1
clk mean insertion at SS, ps       234.7               237.7
clk skew, ps                       25.1 (SS)           25.0
worst port register, ps            14.4                14.1
clock slew at TT, ps               -                   33.4
IR drop                            -                   0.70% (4.9 mV)
power (workload), mW               -                   52.0
placed cells (no taps, fill)       50,792              50,792
cell area, um2                     7,163.7             7,163.7
utilization                        49.6%               49.6%
router violations                  0                   0
=================================  ==================  ===============

Of 32 checks, 25 passed and 5 were not applicable. Three failed:

- structure: the top four bits of both stream words are constant outputs and
  unread inputs. They are so by the interface's beat format, and two
  ``[[allow]]`` entries now list them; ``--only structure`` then passed 7 of 7.
- crossings (7 of 10): the four new entries for the synchronizers and the
  qualified holding register pass. The two shift-mode entries for the reset
  pins and ``static/scan_in*`` match nothing and stand in ``signoff/pending``.
- drc: ``rule/M7.W.2``, 1,013 markers in the 47 windows checked, at the power
  grid's via stacks (see the record of the fill and grid vias). It stands in
  ``signoff/pending``.

With the allow entries and the pending rows, ``--only crossings,structure``
reports crossings as open. Everything else that failed is now on the pending
list, so a whole run of the same layout should end OPEN; it was not run
again. The drc row stays until the grid stage is changed.
