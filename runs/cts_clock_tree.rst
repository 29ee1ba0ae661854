Clock tree buffers and insertion delay
======================================

Runs: ``flow/cts.tcl`` as a trial on the placed database of ``c388cb0``,
with ``-max_skew 30``, clock wires estimated on M5 and the register files
taken off the tree. Figures are before timing repair, on placement
estimates, SS for setup and FF for hold.

The tree builder's own choice of buffers (RVT, BUFx10 to BUFx24) gave a tree
of 12 levels under the root gate and a mean insertion of 380 ps at SS,
against the 250 ps that the specification budgets. The first path to fail
was the root gate's enable, which is launched from gated flops at the full
insertion and captured at the root gate's own clock pin about 70 ps after
the port::

    u_sequencer.in_flight[1]$_SDFF_PP0_/CLK   407.5 (propagated)
    u_root_gate.u_icg/ENA                     964.5 arrival
    u_root_gate.u_icg/CLK                     72.2 + 943 capture, -61.3 setup
    slack                                     -26.0

Every picosecond of insertion is taken from that path, so we restricted the
tree to one threshold voltage at a time.

========================  =======  =======  =======  ==========
tree buffers              RVT      LVT      SLVT     LVT, 50 ps
========================  =======  =======  =======  ==========
levels under clk          12       10       10       9
clk mean at SS, ps        380.3    296.1    245.3    283.3
clk mean at FF, ps        219.6    183.2    162.3    181.2
clk spread at SS, ps      9.4      21.5     21.3     19.0
worst setup, ps           -26.0    -2.2     -7.5     -6.5
worst hold, ps            -79.2    -43.4    -43.4    -48.7
========================  =======  =======  =======  ==========

Only the SLVT tree meets the budget, so ``flow/cts.tcl`` builds the tree from
BUFx4 to BUFx24 in SLVT with a BUFx24 root. A slew target of 50 ps saved one
level and 13 ps and was not kept, because sign-off holds clock pins to 60 ps
at TT. The setup misses of the SLVT trial were all on the root enable and the
window read paths, and repair closed them. The tree's cells add about 400
SLVT cells, and the final SLVT share is 11.2%.

The hold figures are not comparable with the final ones, since the register
files were still off the tree (see the record of the SRAM clock).
