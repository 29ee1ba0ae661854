Four-state reset check on the routed netlist
============================================

Runs: ``make reset-x`` (RTL and synthesized netlist) and the same bench on
``build/flow/final.v`` in the four-state simulator, on the layout of
``f8a78ae`` and then on the rebuilt one.

scan_out after reset
--------------------

On the first routed netlist three clk chains ended on flops without a reset
(window and line-buffer data flops), so ``scan_out[3:1]`` stayed unknown
after reset, while the RTL and the synthesized netlist, where ``scan_out``
is tied low, passed. The stitching stage now ends every chain on a flop that
has a synchronous reset and captures no crossing. On the rebuilt layout the
chains end on such flops (``u_cfg_ring.copy_recent[0]``,
``u_bilinear.s5_side[63]`` and others) and the scan flush still passes::

    scan flush: PASS 8 chains, 8843 flops, lengths 1005 1006 1005 1006 1005 1006 1006 1804, 90 s (build/flow/final.v)

Core released before the ring was reset
---------------------------------------

The bench then failed in one order only: both resets held for their minimum
from an unknown start, with the core's four clk cycles over before the
ring's reset had been applied at all::

    reset X: FAIL scan_out[6:0] is unknown (111111x) at 10.384 ns

Chain 0 ends on ``u_cfg_ring.copy_recent[0]``, which records a settings
copy. The copy is decided from the synchronized load toggle and the ring's
reset window, and both were still unknown, because the ring had not been
reset. In silicon the core would take the ring's power-up contents for a
load. The RTL passed the same sequence only because a Verilog ``if`` on an
unknown condition takes the else branch.

This is a power-up rule, not a fault of either reset alone: the interface now
states that both resets are asserted together at power-up and that
``rst_n`` is released only after ``cfg_rst_n`` has been low for four
``cfg_clk`` cycles. The bench applies that rule by default (ring released
last) and keeps the other order (core reset after the ring's release)::

    reset X: PASS no control output unknown from 4 cycles after release, ring reset last (359 clk and 30 cfg_clk samples)
    reset X: PASS no control output unknown from 4 cycles after release, core reset last (348 clk and 30 cfg_clk samples)

The RTL was not changed. A core that leaves reset before the ring has ever
been reset can still copy arbitrary settings; that stays a listed weakness.
