Window width from the trial placements
======================================

We synthesized the RTL at every legal window width and placed each netlist
with the same floorplan, power grid, scan and placement scripts, to set
``WINDOW_COLS`` to the width whose placed cell count comes nearest 50,000.
The RTL was the commit after the ring-reset fix (``f91b961``), with the
width passed as a parameter override by the sizing target (``make size-N``)
and the placement run with ``FLOW_BUILD=build/size/wN/flow``.

Results
-------

Placed cells exclude taps and fill. Slack is setup at SS with 5% OCV and
28 ps uncertainty, from the placement stage's own report.

=====  =================  =============  ==============  =========  ==============  ===========
W      synthesized cells  cell area um2  placed cells    core um2   worst slack ps  rf_read ps
=====  =================  =============  ==============  =========  ==============  ===========
10     42,894             5,670.5        48,720          19,784     +17.7           +24.6
12     46,011             6,018.0        52,111          20,693     +23.6           +115.1
14     48,839             6,362.8        54,997          21,629     +17.7           +57.1
16     51,808             6,698.7        not placed      -          -               -
=====  =================  =============  ==============  =========  ==============  ===========

Placement adds 13 to 14% to the synthesized count (the scan-enable tree,
repair buffers and tie cells). W = 16 was not placed because its synthesized
count alone is above 50,000 and every step up added about 2,900 placed
cells.

Decision
--------

W = 10 lies 1,280 cells below 50,000 and W = 12 lies 2,111 above it, so the
block is built with ``WINDOW_COLS = 10``. The horizontal reach becomes 3
columns and ``L`` becomes 2, so the latency is ``(R + 1) x 128 + 12`` cycles.
The reference model, the generated cases and the documents were changed with
it, and every bench run passes at W = 10.

The count is not padded or cut. The clock tree and hold repair, which are
not in these figures, will add cells, so the final count is expected to come
closer to 50,000 than the placed one.

The rf_read slack is smallest at W = 10 (+24.6 ps), though the window is
the smallest. The paths were not traced for the other widths, so the cause is
not known; at W = 10 it is met.
