Portrait floorplan
==================

Runs: ``make place OUTLINE=portrait`` (one row of nine, ``build/portrait``)
and ``make place OUTLINE=portrait SRAM_ARRAY=rows
FLOW_BUILD=build/portrait/rows/flow`` (five over four), both on ``023a797``
at 8 threads, from the same synthesized netlist as the default grade.
Slack is at SS in ``func`` after placement and repair, with the placement
stage's estimate of the wires. Overflow is from the global route that the
stage runs on its saved result, summed by the region that holds each
marker, and else by the SRAM array's box with its halo, which holds the
pin channels.

The portrait die is 122.580 x 171.450 um. Three rows of three register
files, as in the default, leave too little height below the array for the
window and the units south of it, so two arrays were drawn and placed:

- **row**: one row of nine across the core under the input strip. A pair is
  an MY macro, an 8.37 um pin channel and an R0 macro, and four pairs stand
  back to back 0.108 um apart (the macros' M1 to M3 obstructions need the
  spacing). The ninth macro is R0 at the west end with a channel of its
  own. The array is 117.52 x 33.60 um. The window (6,060 um2) sits under
  it, between the coordinate band on the west and the ring's registers on
  the east, with the interpolators under the window and the fringe stage
  and output FIFO along the south edge.
- **rows**: five over four, 67.13 x 68.80 um, with the lower row's pairs
  under the upper row's so that their channels line up. The coordinate
  band and the ring's registers flank the array from the north edge down,
  and the window (6,039 um2) spans the core below them.

Each channel is as wide as two halos and a strap pair with two sites, so its
rows carry the M9 pair that feeds the register files' clock buffers.

Class table
-----------

Worst setup slack (ps) by class, every endpoint within one period:

==================  ======  ======
class               row     rows
==================  ======  ======
``m_axis_tready``   66.1    63.9
``s_axis_tready``   170.8   152.2
gate enables        361.8   317.7
other ports         340.6   339.4
SRAM to window      498.3   468.8
``rf_read``         98.5    102.6
FIFO credit         126.5   314.9
taps to interp      22.7    (1)
coordinate gen      17.9    22.2
others              37.8    20.5
worst (all)         17.88   20.54
==================  ======  ======

(1) With five over four the worst path into each interpolator data input
starts at the fraction registers (``s4_fx``) and is counted under others,
so only four scan inputs stay in the class, at 737.1 ps and more.

Overflow and size
-----------------

===============================  =========  =========
global route at placement        row        rows
===============================  =========  =========
overflow, all (tracks)           5          1,046
SRAM array and channels          0          977
window (both halves)             0          8
outside regions                  0          40
placed cells (without taps)      48,416     48,209
utilization after placement      47.6%      47.6%
===============================  =========  =========

Lines from the two placement logs::

    row:  rf_read worst slack: 98.5 ps
    row:  overflow all           5 gcell edges,     5 tracks
    rows: rf_read worst slack: 102.6 ps
    rows: overflow all        1003 gcell edges,  1046 tracks
    rows: overflow array       938 gcell edges,   977 tracks

Choice
------

Both arrays place with every class positive, and their register file read
slack is within 4 ps. The five over four overflows by 977 tracks inside the
array: the upper row's read data cross the lower row in its channels, and
two rows of pins feed each channel. One row of nine leaves every channel
with a single row of pins and an open end to the window, and its global
route overflows by 5 tracks, none in the channels or the window. We chose
one row of nine; ``SRAM_ARRAY=row`` is the derivative's setting, and the
five over four stays selectable for a comparison.

The layout pictures after placement are ``doc/images/portrait_place_row.png``
and ``doc/images/portrait_place_rows.png``.

Not checked
-----------

The five over four was not taken past placement, so its routed timing and
detailed-route violations are unknown. Both were placed once at one thread
count; no second seed was tried.
