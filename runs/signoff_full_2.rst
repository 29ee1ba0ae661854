Second whole sign-off run
=========================

Run: ``signoff run signoff/lionfish_cac.toml --out build/signoff/full
--record`` on the layout of ``18d25a9`` (grid stacks of five columns, chains
ending on reset flops, the dead crossing entries removed), 14 minutes.

Result
------

27 checks passed and one failed; frozen, antenna, rebuilt, levels, faults
and record had nothing to judge::

    FAIL  drc          3 of 5 items passed, 840 s
          fail rule/M5.W.3: 1726 of 'M5 horizontal width may not be an even integer multiple
               of its minimum width' at (140.70, 108.78) ... and 1723 more; stock blocks have none
          fail pending/rule/M7.W.2: nothing fails under the pending row lionfish_cac:drc:rule/M7.W.2: remove the row
    SIGNOFF FAIL lionfish_cac (not signed off): 27 passed; failed: drc

The M7 pads are fixed: five columns give 0.51 um pads. The same stacks now
leave M5 pads 0.48 um wide, which is ten times the 48 nm that the deck
forbids among the even multiples of the 24 nm minimum width (48 to 480 nm).
By the 0.114 um cut pitch, four columns should give pads of about 0.37 um on
both layers, clear of both rules, so the grid stage now uses four; the next
run checks it.

Figures
-------

=========================  ==================  =================
figure                     first run           this run
=========================  ==================  =================
setup slack, func SS       +38.9 ps            +20.3 ps
hold slack, func FF        +6.9 ps             +8.3 ps
clock skew                 25.0 ps             21.4 ps
clock latency, clk SS      237.7 ps            246.4 ps
port skew                  14.1 ps             7.5 ps
placed cells               50,792              50,733
utilization                49.6%               49.6%
IR drop                    0.70%               0.79% (5.5 mV)
power, workload at TT      52.0 mW             51.9 mW
DRC markers judged         1,013 (M7.W.2)      1,726 (M5.W.3)
crossings                  7 of 10             7 of 7
structure                  fail (beat bits)    7 of 7
=========================  ==================  =================

The setup slack moved from +38.9 to +20.3 ps with the same RTL and scripts
but for the grid and the chain ends; the worst path was not compared between
the runs. Of the 51.9 mW, sign-off counts 46.7 mW as macro power, so the
standard cells draw about 5.2 mW in the workload.
