IR drop against the register files' clock load
==============================================

Runs: ``make ir-load IR_LOAD_SCALE=S`` for S = 3.5, 4.0 and 4.5, on the 1.2
layout (final DEF ``e9258fb8``, rebuilt byte for byte by the clean build of
the run record "Release 1.2 runs"), and ``make ir-cells`` on the whole
sign-off run of that build for the kit's load (S = 1). The target writes a
run-time copy of the kit's register file view whose two clock pins, ``rclk``
and ``wclk``, are S times the kit's 25 fF, and a copy of the block's
sign-off configuration that names it as the macro's Liberty
(``flow/ir_load_trial.py``), runs sign-off's ``ir`` on that copy with its own
``--out``, and lists the clock cells' drops (``flow/ir_cells.py``). Nothing
else changes: the layout, the workload window and the register files' own
power are those of the release.

This answers what load on the register files' clock the IR margin holds
(the design review's finding F5). The integration notes of 1.2 first gave a
linear estimate from one run, about 3.5 times the kit's load at the 2%
limit; these runs replace it.

Result
------

Each of the nine buffers that drive the register files' clock pins carries
the two clock pins and about 0.5 fF of wire.

=====  ===================  ========================  ===========================  =============  =========
S      load a buffer, fF    worst VDD                 worst VSS                    sign-off ir    verdict
=====  ===================  ========================  ===========================  =============  =========
1      50.5                 7.02 mV, rebuffer511      6.54 mV, clkbuf_0__09442_    1.00%          PASS
3.5    175.5                8.48 mV, sram_clock_3     12.31 mV, sram_clock_6       1.76%          PASS
4.0    200.5                9.53 mV, sram_clock_3     13.76 mV, sram_clock_6       1.97%          PASS
4.5    225.5                10.58 mV, sram_clock_3    15.21 mV, sram_clock_6       2.17%          FAIL
=====  ===================  ========================  ===========================  =============  =========

At the kit's load the worst cells of the two rails are a repair buffer in
the input strip and a clock trunk buffer, and the worst register-file clock
cells drop 3.28 mV (VDD) and 5.12 mV (VSS, ``sram_clock_6``); from 3.5
times on, the worst of each rail is one of those buffers. The full names
carry a number from the netlist (``sram_clock_611915``).

The buffers' power grows less than their load, since part of it is the
cell's own internal power: 39.4 uW at S = 1 and 103.5 uW at S = 3.5 for
``sram_clock_6``, 2.6 times for 3.5 times the load. Its VSS drop grows by
0.058 mV a femtofarad, from 5.12 to 12.31 mV. The buffers of the two column
channels stand 1.3 um from both stacks and drop 8.4 to 9.4 mV at S = 3.5,
less than ``sram_clock_6`` to ``_8``, which stand 2.3 um from a VSS stack.

At 4.5 times the load sign-off's ir fails the VSS rail::

    FAIL  ir           1 of 2 items passed, 785 s
            fail drop/VSS: 2.1729 % (at most 2), 15.2 mV at sram_clock_611915 (60.048, 40.5)

So the block's 2% holds with up to about 4 times the kit's clock load, some
200 fF a register file (1.97% at 200.5 fF a buffer; by the line through the
runs at 4.0 and 4.5, the limit falls at about 205 fF). The design target of
1.8% (12.6 mV) holds up to about 3.6 times, 180 fF. The estimate of the
integration notes of 1.2, 3.5 times at the limit, was pessimistic by about
a seventh, because it scaled the buffers' whole power with their load.

The guard of the target, which accepts only a run that ended with ``ir``
passed or ``ir`` alone failed, refused a log that ends ``SIGNOFF ERROR``
and a copy of the 4.5 log with a second check failed. The generator refused
a pin with no capacitance (``clk``), a configuration whose macro already
names a Liberty, and one that already sets a name.

Not run
-------

- The timing of the heavier clock pins was not looked at: these runs change
  only what the ir check reads. A register file with larger clock pins also
  slows its clock buffers' edges and moves its clock arrival.
- Loads between the values above were not run; the limit between them is
  read off the straight line through the two runs either side.
