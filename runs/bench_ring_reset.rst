Short ring reset copied the cleared settings
============================================

Run: the testbench's ``ring_reset`` run in Verilator, on commit ``1423a0b``
(the RTL of ``2cb0439``).

Failure
-------

A ring reset of one ``cfg_clk`` cycle (10 ns), given while the core was idle
with its clocks gated and the load toggle at 1, made the core copy the
cleared holding register into its pending settings. The next frame was then
discarded for zero dimensions::

    NOTE ring reset of 1 cfg_clk cycles at cycle 100703
    NOTE status read: frame_count 2 tuser_error 0 tlast_error 0 frame_dropped 1
    BENCH FAIL status bit 18 read 1, expected 0 (cycle 113248, 106793217)

These lines are from a later repeat with the old ring file on the 10-column
build; the first failure, at 12 columns, was the same at cycle 100,735.

Ring resets of 20, 30 and 40 ns passed, and so did a 40 ns ring reset in
mid-traffic.

Cause
-----

With a one-cycle pulse, the ring's synchronized reset is released on the same
``cfg_clk`` edge that clears the toggle. The core's window, in which the load
detector follows the toggle without copying, is that reset brought into
``clk`` through two flops, and the toggle crosses through two flops of its
own. The two crossings can resolve one cycle apart, so the toggle's fall could
arrive just after the window closed and look like a load.

Fix
---

The window now lasts three ``clk`` cycles longer than the synchronized ring
reset (``f91b961``). The specification's minimum of four ``cfg_clk`` cycles
for ``cfg_rst_n`` is unchanged, but a shorter pulse is now handled too.

=====================  ======  =====
ring reset             before  after
=====================  ======  =====
10 ns, core idle       FAIL    PASS
20, 30, 40 ns          PASS    PASS
all nine bench runs    8 of 9  9 of 9
=====================  ======  =====
