Register file clocks
====================

Runs: ``flow/cts.tcl`` on the placed database of ``c388cb0`` (the first
two) and of ``6efea29`` (the last), with the SLVT tree.

The nine register files take their clock from one leaf gate,
``u_line_buffer.u_sram_gate``, which drives their 18 clock pins of 25 fF
each. The stage takes the pins off before the tree and puts them back after
it.

Behind a leaf, the macros were clocked 290 ps late
---------------------------------------------------

The first trial put the pins back on the gate where the tree builder had left
it, at a leaf of the gated tree, with one BUFx6f for each column of three
macros. Each buffer drove 150 fF, the gate was still ICGx1, and the register
files were clocked long after the registers::

    u_line_buffer.g_sram[4].u_sram.u_regfile/rclk   514.3 at SS, slew 239.4
    register mean                                   245.3 at SS
    hold  u_line_buffer.g_sram[2].u_sram.u_regfile/wdata_in[31]   -262.9

Hold repair then put 2,748 buffers on the write data and addresses.

A tap on the gated trunk
------------------------

Each macro now gets its own BUFx12f beside its clock pins, and the gate
becomes ICGx4. Its clock pin moves to the net of the gated trunk whose
arrival, with the gate and buffer behind it, comes nearest a lead of 40 ps
over the registers. The stage tries the six best nets and keeps the one that
measures nearest. On the first try the gate stayed in the middle of the
array, so its 45 um of wire loaded the root gate's output and delayed every
register by 17 ps. The gate now stands beside the driver of its tap.

===============================  ============  ============  ===========
run                              leaf, column  trunk, gate   trunk, gate
                                 buffers       in the array  at the tap
===============================  ============  ============  ===========
register mean at SS, ps          245.3         262.2         240.9
register files at SS, ps         514           218.3         213.4
lead over the registers, SS, ps  -269          +43.9         +27.5
lead at FF, ps                   -140          +35.2         +18.3
hold buffers                     2,748         1,963         557
worst setup after repair, ps     +12.9         +4.2          +9.8
===============================  ============  ============  ===========

The root gate's output is the only tap that gives a lead; the next level
(``clknet_0``) gave -8.9 ps. The lead of 27.5 ps is less than the 40 ps aimed
at, but hold into the register files needs no buffers with it. The gate's
enable is now timed against a clock 170 ps earlier than the registers', and
it was the first setup miss before repair (-51.9 ps), which repair closed.
