Wake flop and port registers against the mean arrival
=====================================================

Runs: ``make clock-report CLOCK_STAGE=11_final`` and ``make
test-clock-report`` on the layout of ``6efea29`` with the stage scripts
uncommitted.

``flow/clock_report.tcl`` reads any stage's database at SS and FF, extracts
a routed one and estimates the others, and prints each clock's insertion
delay and skew over its registers. It then holds every port register to
30 ps of its clock's mean arrival, and exits 1 when one lies further. Port
registers are those that an input reaches or that start a path to an output,
scan heads and tails included (the clock ports, ``scan_en`` and the two
reset pins aside). Arrivals are midway between early and late, as sign-off
takes them.

The tree builder balances the ungated branch against the gated ones, so the
wake flop came out 7.3 ps early at SS and 9.5 ps at FF after the tree. The
clock tree stage pads it with HB1xp67 cells only while it is more than 10 ps
early at both corners, so no delay cell was needed.

On the final layout:

=========  ======  ============================  =========  ==============  =============
clock      corner  insertion min / mean / max    skew, ps   wake vs mean    worst port
                   ps                                                       register, ps
=========  ======  ============================  =========  ==============  =============
clk        SS      220.4 / 234.7 / 245.4         25.1       -6.9            14.4
clk        FF      144.5 / 155.0 / 166.3         21.8       -9.0
cfg_clk    SS      150.6 / 153.1 / 155.2         4.6        -
cfg_clk    FF      99.0 / 102.2 / 104.8          5.8        -
=========  ======  ============================  =========  ==============  =============

227 port registers on clk and 894 on cfg_clk (``cfg_load`` reaches the whole
ring) all lie within 30 ps. Sign-off's clocks check agreed on the same
layout: mean insertion 237.7 ps at SS, skew 25.0 ps, worst port register
14.1 ps from the mean, clock slew 33.4 ps at TT.

The report must refuse the case of DR9. The test moves the wake flop's clock
pin from its leaf onto the clock port's own net, the short ungated branch
without delay cells, and runs the report on that database::

    clock clk      ss:  7039 registers, insertion min   87.0 mean  302.5 max  311.5 ps, skew 224.5 ps
      port register wake$_DFF_P_/CLK        input    87.0 ps, -215.5 ps from the mean OVER
    clock clk      ff:  7039 registers, insertion min   54.8 mean  184.0 max  195.6 ps, skew 140.8 ps
      port register wake$_DFF_P_/CLK        input    54.8 ps, -129.2 ps from the mean OVER
    worst port register 215.5 ps from the mean (limit 30 ps)
    Error: a port register lies more than 30.0 ps from the mean arrival

The report exited 1, and the make target, which expects that, passed. The
port net's longer wire also delays every other register by about 60 ps there.
