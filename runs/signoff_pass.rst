Whole sign-off: pass
====================

Run: ``signoff run signoff/lionfish_cac.toml --out build/signoff/full
--record`` on the routed layout of ``ebedb5f`` (grid stacks of four via
columns, frozen outline), 19 minutes; then the own checks on the same
``final.v`` with the SS and TT parasitics that the run extracted.

Sign-off
--------

::

    PASS  drc          3 of 3 items passed, 1011 s
          note: the deck ran on 47 of the die's 234 windows; --seed draws others
          note: 23205 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 1145 s
    SIGNOFF PASS lionfish_cac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Four via columns cleared both M7.W.2 and M5.W.3, and no other rule appeared
in the windows drawn. ``signoff/pending`` is empty.

=============================  ==========  ==========  ==========
figure                         run 2       run 3       limit
=============================  ==========  ==========  ==========
setup slack, func SS           +20.3 ps    +27.1 ps    0
hold slack, func FF            +8.3 ps     +5.5 ps     0
setup slack, shift SS          -           +4.39 ns    0
clock skew                     21.4 ps     20.9 ps     -
clock latency, clk SS          246.4 ps    235.6 ps    -
port skew                      7.5 ps      9.7 ps      30 ps
clock slew at TT               -           32.3 ps     60 ps
placed cells                   50,733      51,619      -
utilization                    49.6%       48.7%       -
IR drop                        0.79%       0.90%       2%
power, workload at TT          51.9 mW     51.9 mW     -
DRC markers judged             1,726       0           0
=============================  ==========  ==========  ==========

Own checks
----------

=====================  ======================================================  ======
check                  result on build/flow/final.v                            limit
=====================  ======================================================  ======
rf_read slack          +136.1 ps at SS, extracted, propagated clock            0
idle ratio             3.7% (0.4990 over 13.3223 mW standard cells)            15%
SLVT share             10.3% (5,297 of 51,619 cells)                           25%
scan flush             8 chains, 8,843 flops, 1005 1006 1005 1006 1005 1006
                       1006 1804                                               -
reset from X           pass, ring reset last and core reset last               -
clock report           clk SS mean 233.7 ps, skew 23.7 ps; 227 port registers
                       within 30 ps; wake +1.7 ps SS, -4.8 ps FF               30 ps
=====================  ======================================================  ======

The idle run holds the stream stalled with the ring clock running
(10,228 to 14,000 ns of the bench's ``idle`` run) and the workload is the
busy window of the ``workload`` run (9,064 to 18,737 ns), both at TT with
207,278 pins annotated. The DRC was sampled, LVS traced metal without device
extraction, and the SRAM has only a typical timing view and no layout, so
the figures that involve it are estimates.
