Lionfish-CAC specification
==========================

Lionfish-CAC corrects lateral chromatic aberration in one camera pipe of the
image signal processor. For every pixel it resamples R and B at a position
displaced radially from the optical centre, leaves G in place, and then pulls
R and B toward G where a purple fringe is detected. The block is hardened as
one flat ASAP7 macro, ``lionfish_cac``, with a core clock of 1.06 GHz (943 ps)
and two pixels per clock on both stream ports. A faster speed grade of the
same block runs the core clock at 1.15 GHz (870 ps) with the same RTL, pins,
outline and cycle latency (Clocks, resets and modes). The ports, registers and the
stream protocol are specified in the interface document (Lionfish-CAC
interface); this document specifies the function, the number formats, the
pipeline and the physical plan.

Function
--------

Tiles and rows
~~~~~~~~~~~~~~

The frame arrives as vertical tiles, each 256 pixels wide and the full frame
height tall. Adjacent tiles overlap by 16 pixels, so the leftmost and rightmost
8 columns of a tile are halo. Every tile row enters as 128 beats of two pixels.
We index a tile column as ``c`` (0 to 255), a tile row as ``y`` (0 to
``tile_rows - 1``) and a column pair as ``p`` (0 to 127, columns ``2p`` and
``2p + 1``). The block writes 240 output pixels per row (columns 8 to 247),
as the 120 output pairs ``q = 4`` to ``123``.

Tile ``t`` of a frame (0 to ``frame_tiles - 1``) places tile column ``c`` at
frame column ``x = 240 t + c - 8``. The frame row is the tile row ``y``.

Displacement
~~~~~~~~~~~~

For each output pixel at frame position ``(x, y)`` and for each of R and B,
the coordinate generator computes a displacement ``(ddx, ddy)`` in units of
1/64 pixel:

1. ``dxr = x - centre_x`` and ``dyr = y - centre_y``.
2. ``rsq = dxr * dxr + dyr * dyr``.
3. ``u = min(rsq >> rsq_shift, 8192)``, then ``i = u >> 8`` (0 to 32) and
   ``f = u & 255``.
4. With the channel's table ``T[0..32]`` and ``T[33] = T[32]``:
   ``s = sat12(T[i] + (((T[i+1] - T[i]) * f + 128) >> 8))``.
5. ``ddx = clamp((dxr * s + 512) >> 10, -64 rx, 64 rx)`` and
   ``ddy = clamp((dyr * s + 512) >> 10, -64 R, 64 R)``, where
   ``rx = min(reach_x, H)`` and ``R = reach_y_m1 + 1``.

``s`` is the radial scale factor with an LSB of 2^-16, so ``dxr * s`` in
units of 1/64 pixel is ``dxr * s / 1024``. All shifts are arithmetic, so
``(v + 2^(n-1)) >> n`` rounds half up (toward plus infinity) for either sign.
``sat12`` saturates to the signed 12-bit range.

Bilinear interpolation
~~~~~~~~~~~~~~~~~~~~~~

The source point of a pixel at tile column ``c`` and row ``y`` is
``ix = c + (ddx >> 6)``, ``fx = ddx & 63``, ``iy = y + (ddy >> 6)``,
``fy = ddy & 63``. The four taps are ``P(ix, ya)``, ``P(ix + 1, ya)``,
``P(ix, yb)`` and ``P(ix + 1, yb)`` of the channel, where
``ya = clamp(iy, 0, top_row)`` and ``yb = clamp(iy + 1, 0, top_row)``.
``top_row`` is the last row of the tile that has been received (see
Sequencing). The interpolator computes::

    h_top = min((P(ix, ya) * (64 - fx) + P(ix + 1, ya) * fx + 8) >> 4, 4095)
    h_bot = min((P(ix, yb) * (64 - fx) + P(ix + 1, yb) * fx + 8) >> 4, 4095)
    out   = min((h_top * (64 - fy) + h_bot * fy + 128) >> 8, 1023)

With a displacement of zero the output equals the input exactly.

Fringe suppression
~~~~~~~~~~~~~~~~~~

For each output pixel, with ``g(j, k)`` the G value at tile column ``c + k``
and row ``clamp(y + j, 0, top_row)``, and ``G = g(0, 0)``::

    gx   = g(-1, 1) + 2 g(0, 1) + g(1, 1) - g(-1, -1) - 2 g(0, -1) - g(1, -1)
    gy   = g(1, -1) + 2 g(1, 0) + g(1, 1) - g(-1, -1) - 2 g(-1, 0) - g(-1, 1)
    grad = min((|gx| + |gy| + 4) >> 3, 1023)
    dr   = R' - G
    db   = B' - G
    fire = fringe_enable and grad > grad_threshold
           and dr > hue_threshold and db > hue_threshold
    k    = min(fringe_strength, 16)

where ``R'`` and ``B'`` are the interpolator outputs. When ``fire`` is true,
``R = sat_u10(R' - ((dr * k + 8) >> 4))`` and
``B = sat_u10(B' - ((db * k + 8) >> 4))``; otherwise ``R = R'`` and
``B = B'``. The output pixel is ``{B, G, R}``. A strength of 16 replaces R
and B by G.

Number formats
--------------

Every stage keeps a fixed format, rounds half up where it drops fraction bits
and saturates where it drops integer bits. We chose the formats with the
per-stage scaling analysis of "Precision Optimization for FFT Processor Design
using Static Probability-Based Analysis", Section 3.4: at each stage we
compared the noise of growing the integer part (truncation of one more
fraction bit) with that of keeping it (saturation of the overflow), and we
took the smaller. Where the stage's range is bounded by its inputs
(interpolation weights that sum to one, a pull that stays between two
pixels) the saturation noise is zero and the integer part does not grow.
Where a value is clamped by the function anyway (the displacement by the
reach), saturation replaces the added integer bits.

In the table, ``uN`` is unsigned and ``sN`` two's complement, with ``.F``
fraction bits where there are any.

====================  ==========  ==========================================
signal                format      rule at the stage's output
====================  ==========  ==========================================
pixel in and out      u10         none
``dxr``               s15         exact (``x`` at most 15,359)
``dyr``               s13         exact
``rsq``               u29         exact (at most 285.2 million)
``u``                 u6.8        shift, then saturate to 32.0
table entry ``T``     s12         LSB 2^-16
``s``                 s12         round half up, saturate (cannot overflow)
``dxr * s``           s27         exact
``ddx``, ``ddy``      s10         round half up, saturate to the reach
``fx``, ``fy``        u0.6        exact
``h_top``, ``h_bot``  u10.2       round half up, saturate (cannot overflow)
``R'``, ``B'``        u10         round half up, saturate (cannot overflow)
``gx``, ``gy``        s13         exact
``grad``              u10         round half up, saturate
``dr``, ``db``        s11         exact
pull term             s12         round half up
``R``, ``B``          u10         saturate to 0 to 1023
====================  ==========  ==========================================

The horizontal interpolation keeps two fraction bits because dropping them
adds a rounding error of up to half an LSB in each of two stages, which the
analysis showed to be twice the noise of the final rounding alone. The
gradient drops three bits because only its comparison with a 10-bit
threshold is used.

Pipeline
--------

Steps
~~~~~

The line buffers and the window advance by one column pair per *step*. A step
consumes one beat from the input skid register, or, during a flush or a
padded row, advances without a beat. Everything from the step onward is a
fixed pipeline that carries a valid bit and never stalls. The output FIFO
absorbs back-pressure, and the sequencer makes a step only when the FIFO has
room for every pair that may be in flight.

Cycle by cycle
~~~~~~~~~~~~~~

Edge ``E0`` is the input handshake of the beat of pair ``p`` in row ``r``.
At full rate each later edge follows one cycle after the one before.

=====  ========================================================================
edge   registers loaded
=====  ========================================================================
E0     input skid register (``cac_axis_in``)
E1     step: write-data register; read address ``p`` clocked into the nine SRAMs
E2     window slot ``p mod (W/2)`` from the nine SRAM words and the beat;
       the beat into SRAM ``r mod 9`` at address ``p``; G delay line;
       tap addresses and weights of output pair ``q = p - L``
E3     sixteen tap data registers (window read); G window of pair ``q``
E4     horizontal interpolation
E5     vertical interpolation, ``R'`` and ``B'``
E6     Sobel sums, ``dr`` and ``db``
E7     gradient, threshold tests, pull products
E8     R and B result
E9     output register (or FIFO when the register is full)
E10    output handshake when ``m_axis_tready`` is high
=====  ========================================================================

The SRAM that receives row ``r`` is the one that holds row ``r - 9``, so its
read of pair ``p`` (E1) comes one cycle ahead of the write of ``p`` (E2), and
at E2 the same SRAM is read at ``p + 1``. No SRAM sees a read and a write of
one address in one cycle.

Latency
~~~~~~~

Output pair ``q`` of row ``y`` needs every column up to ``2q + 1 + rx + 1``
of rows up to ``y + R + 1``. It is computed at the step of pair ``q + L`` of
row ``y + R + 1``, where ``h = (W - 4) / 2`` is the largest horizontal reach
and ``L = floor(h / 2) + 1``. The W-column window then holds pairs
``q + L - W/2 + 1`` to ``q + L``, that is columns ``2q - 2h + 2L - 2`` to
``2q + 2L + 1``, which covers ``2q - h`` to ``2q + h + 2`` for every even W.

With the source streaming without gaps and the sink always ready, the output
handshake of pair ``q`` of row ``y`` therefore comes::

    latency = (R + 1) * 128 + L + 10 cycles

after the input handshake of the same pair. The limit is
``(R + 1) * 128 + 14``, so ``L`` must be at most 4:

======  ===  ===  =====================
W       h    L    latency - (R+1)*128
======  ===  ===  =====================
10      3    2    12
12      4    3    13
14      5    3    13
16      6    4    14
======  ===  ===  =====================

We build W = 10 (see Window width), so the latency is
``(R + 1) * 128 + 12`` cycles.

The latency is fixed for each frame, because every step after the skid
register is a fixed pipeline. With stalls on either side it grows by the
stalled cycles.

Coordinate pipeline
~~~~~~~~~~~~~~~~~~~

The coordinate generator depends only on position and the active settings.
Its registers advance with the steps, and its input at the step of pair
``p'`` of a row is the position of output pair ``q = p' + K - L`` of the same
output row, where ``K`` is its depth in steps. The tap address registers (its
last stage) are loaded at the window write of pair ``q + L``. Because the
first output pair is ``q = 4``, every needed position enters within its own
row as long as ``K <= 4 + L``.

Sequencing
~~~~~~~~~~

- Row ``r`` of a tile is written while output row ``y = r - R - 1`` is
  computed. The first ``R + 1`` rows of a tile produce no output.
- After the last row of a tile, the sequencer makes ``R + 1`` flush rows of
  128 steps with ``s_axis_tready`` low. A flush step writes no SRAM. It
  still writes the window slot, so that rows 0 to 8 reach the window, and
  row slot 9 then holds no beat and is never addressed.
- ``top_row`` is the row being received, and during a flush the last row
  received. Tap and G rows are clamped to 0 and ``top_row``, so a row of an
  earlier tile, or one that has not arrived, is never read.
- After the flush of a frame's last tile, ``s_axis_tready`` stays low until
  the stages after the window are empty. Only then is the next frame-start
  beat accepted and the pending settings made active.
- A tile that ends early (see the interface document) is completed to a
  whole row with zero pixels and then flushed like any other.

Units
-----

=====================  =======================================================
module                 function
=====================  =======================================================
``lionfish_cac``       top level, clock gates and reset synchronizers
``cac_axis_in``        input skid register, TUSER and TLAST checks
``cac_sequencer``      tile, row and pair counters, steps, flush and padding,
                       drain and credit control, root gate enable
``cac_line_buffer``    nine ``cac_sram_128x64``, read and write control,
                       G delay line and G window
``cac_sram_128x64``    wrapper around ``fakeregfile_128x64``
``cac_window_rf``      10 rows by W columns of R and B, sixteen read ports
``cac_coord_gen``      displacement, tap addresses and weights
``cac_bilinear``       four interpolators (two pixels, R and B)
``cac_fringe``         Sobel gradient, hue test, pull toward G
``cac_axis_out``       output FIFO and output register
``cac_cfg_ring``       ring shift, holding, status capture (``cfg_clk``),
                       pending and active copies (``clk``)
``cac_clock_gate``     wrapper around the ICG cell
``cac_sync``           two-flop synchronizer
``cac_reset_sync``     reset synchronizer with a chosen number of stages
=====================  =======================================================

Window width
~~~~~~~~~~~~

The window width W is the sizing parameter (``WINDOW_COLS``, even, 10 to
16). We synthesized and placed every width with the same scripts and took
the one whose placed cell count, taps excluded, came nearest 50,000:

=====  ==================  ===============  ==================
W      synthesized cells   placed cells     placed - 50,000
=====  ==================  ===============  ==================
10     42,894              48,720           -1,280
12     46,011              52,111           +2,111
14     48,839              54,997           +4,997
16     51,808              not placed       (above 14)
=====  ==================  ===============  ==================

The block is built with W = 10, so the horizontal reach H is 3 columns and
L is 2. The runs are recorded in the project's run table.

Window register file
~~~~~~~~~~~~~~~~~~~~

The window holds 10 rows by W columns of R and of B, 10 bits each (2,000 bits
for W = 10). It is a circular buffer of W/2 column-pair slots. Each slot has
its own clock gate, so one slot (400 bits) is written per step. Row slots 0
to 8 always take SRAMs 0 to 8, and row slot 9 takes the incoming beat, so the
rotation of rows is resolved in the tap address and needs no write mux.

A tap address is a row slot (0 to 9) and a window column ``c mod W``. The
coordinate generator maps a tap row ``s`` to the row slot as follows: with
``d = r - s`` (0 to 9), row slot 9 when ``d = 0`` and SRAM ``(r - d) mod 9``
otherwise. Each of the sixteen read ports (two pixels, R and B, four taps)
decodes its 10 x W choices in one cycle, from registered address to
registered data. The R and B halves are separate crossbars of eight ports.

Line buffers
~~~~~~~~~~~~

Each of the nine SRAMs (``fakeregfile_128x64``, two-port, 128 words of 64
bits) holds one tile row of full RGB, a pair per word, in the beat's bit
order. Row ``r`` goes into SRAM ``r mod 9``. The three G rows of the fringe
window (``clamp(y - 1)``, ``y``, ``clamp(y + 1)``) are always older than the
incoming row, so they are taken from the SRAM read data, selected once per
row and delayed by a shift register of ``L + 2`` pairs.

The macro has only a typical timing view. It is timed with a 10% derate, and
every figure that rests on it is an estimate. A behavioural model of the
macro is part of the project: reads are synchronous to ``rclk`` with
``ren_in`` high, and the read data holds while ``ren_in`` is low.

Clocks, resets and modes
------------------------

=============  ======  ==================  =====================================
clock          edge    period              contents
=============  ======  ==================  =====================================
``clk``        south   943 ps (func),      everything except the ring registers
                       870 ps (func, 1.15
                       GHz grade),
                       10 ns (shift)
``cfg_clk``    north   10 ns               ring shift, holding and status
                                           synchronizers
=============  ======  ==================  =====================================

- The clocks are asynchronous. Settings cross from ``cfg_clk`` to ``clk`` as
  held data qualified by a toggle through a two-flop synchronizer. Status
  crosses back bit by bit through two-flop ``cfg_clk`` synchronizers, with
  the frame count Gray-coded.
- Each clock has its own active-low reset, synchronized inside the block and
  used synchronously. The core reset synchronizer has three stages: the pixel
  ports close from the second and the core resets from the third, so no
  handshake completes on a reset edge.
- The synchronized core reset is ORed into the root gate enable and into
  every leaf gate enable, so every gated register receives its reset edges.
- The load edge detector (the synchronized toggle, the flop that holds the
  last toggle level taken, and a flag for a load seen in a core reset) sits
  in the ungated domain. It is not reset by the core reset. While the ring's
  synchronized reset, brought into ``clk`` through a two-flop synchronizer,
  is asserted, it follows the toggle and clears the flag, so the toggle's
  clearing is never a load. Otherwise a toggle level other than the one held
  makes a copy into the pending settings, and the detector takes the level
  with the copy. No copy is made during a core reset: the detector follows
  the toggle and sets the flag when the level changes, and the flag makes one
  copy when the reset ends. Every load whose toggle crosses during the reset
  is therefore copied then, the last one winning, and a load copied before
  the reset is not copied again. A copy always follows a change of the
  toggle that has crossed. A load whose edge meets the copy at the end of a
  reset crosses in turn and is copied again within three cycles, while the
  frame-start beat still waits for the copy.
- Modes are ``func`` and ``shift``. Scan is full and every reset is
  synchronous, so no test-mode bypass is needed. Eight chains use
  ``scan_in[7:0]``, ``scan_out[7:0]`` and ``scan_en``; seven are on ``clk``
  and one on ``cfg_clk``, and none mixes clocks or ends on a synchronizer's
  first stage. Every clock gate's test enable is ``scan_en``. The RTL has the
  scan ports, with ``scan_out`` tied low until the chains are stitched.

Speed grades
~~~~~~~~~~~~

The default grade runs ``clk`` at 943 ps (1.06 GHz). The 1.15 GHz grade runs
it at 870 ps in ``func`` and keeps everything else: ``cfg_clk``, the shift
mode's clocks, the port delays of 424 ps and 377 ps (so each input has 446 ps
and each output 493 ps inside the block), the uncertainty, the derates, the
exceptions and the latency in cycles. Both grades have the same pins and
supply straps, so the chip takes either with the same abstract.

The root gate's enable is launched from gated flops one cycle earlier and
captured at the root gate's own clock pin near the root, so the insertion
delay at the launching flops comes out of that path, and the leaf gates'
enable paths likewise. The budgets of mean insertion at SS are:

=========  ==========  =========================================================
grade      budget      derived from
=========  ==========  =========================================================
1.06 GHz   250 ps      the root gate's enable path within 943 ps, at RTL freeze
1.15 GHz   280 ps      the gate enable paths of release 1.3 timed at 870 ps at SS
=========  ==========  =========================================================

For the 1.15 GHz grade, release 1.3's final netlist and parasitics were timed
at 870 ps at SS. The tightest gate enable path is the root gate's, with
+53.1 ps of slack and its launching flop clocked at 239.9 ps, so those flops
may be clocked up to 293.0 ps before it fails; the register files' gate
allows 313.7 ps and every other gate 343 ps or more. Less the +10 ps of setup
slack that the grade aims at, that leaves 283.0 ps, and the budget is 280 ps.
Run record "Speed grade 1.15 GHz", quick look.

Clock gating
~~~~~~~~~~~~

The clock runs through blanking, so idle power is set by gating. One root
gate drives the whole datapath clock. Its enable is the OR of:

- the wake flop (``s_axis_tvalid`` registered on the ungated clock),
- ``s_axis_tready`` itself, so that the gate closes only after tready is low,
- any valid pair in the pipeline, a non-empty FIFO or ``m_axis_tvalid``,
- a flush, padding or drain in progress,
- a settings copy that is due or was made in the last three cycles,
- the core reset.

Leaf gates sit on each window slot, on each pipeline stage (enabled by its
valid bit), on the coordinate pipeline (enabled by the step), on the pending
and active copies, and on the SRAM clocks.

Closing and waking
~~~~~~~~~~~~~~~~~~

The root enable is combinational from flops on ``clk``. It falls just after
the edge on which its last term clears, and the gate drops every edge from
the next one on. Idle power depends on how soon that happens. Counted in
``clk`` edges, the terms clear as follows:

=============================  ================================================
term                           low from
=============================  ================================================
wake flop                      the first edge that samples ``s_axis_tvalid``
                               low
``s_axis_tready``              the second edge that samples ``s_axis_tvalid``
                               low
skid and main registers        the edge on which the sequencer takes the last
                               beat
step (``s2_advance``)          the edge after the last step
pairs in flight, output FIFO   the edge on which the last output beat is taken
and ``m_axis_tvalid``
flush, padding                 the last flush step
drain                          the edge after the last pair reaches the
                               output FIFO or register
settings copy                  the third core edge after the copy
core reset                     the last reset edge
=============================  ================================================

Every step, flush and drain ends before the output beats it leads to have
left, so the rule for idle power is short. With the source quiet, the gate
passes the edge on which the last output beat is taken and drops every edge
after it, unless a term of the table clears later. That happens when the
last accepted beat makes no output pair, as in the first R + 1 rows of a
tile. The sequencer takes the beat on the first edge after it, the step and
``s_axis_tready`` clear on the second, and the gate drops every edge from the
third. After a settings copy the gate stays open for three more core edges.

``s_axis_tready`` is a gated flop and is low whenever the gate is closed.
When ``s_axis_tvalid`` rises with the gate closed, the first edge that
samples it reaches only the wake flop. The gate passes the second edge, on
which tready rises, and the first beat is taken on the third, so the first
beat after idle is always captured by a clocked register. With the gate and
the port open, tready rises on the first edge instead. The idle run of the
testbench checks the closed case on the first beat after its idle window,
and every run checks that tready is low after two edges with
``s_axis_tvalid`` low.

The ungated domain holds only the wake flop, the root enable logic, the
reset synchronizers and the load edge detector. The wake flop is a port
register on a short branch of the clock tree. After the tree is built, its
clock is delayed until it lies within 30 ps of the mean arrival at SS and FF.

Floorplan
---------

The outline is a rectangle of 1.4:1 (W:H), sized at 48% utilization from the
trial placement, and frozen at RTL freeze. From west to east:

- the input strip with the skid register and write-data pipeline, next to the
  ``s_axis`` pins (M4, west edge);
- the nine SRAMs as a 3 x 3 array, mirrored so that their pins face east
  toward the window, with routing channels between the columns;
- the window register file in the centre, in a region of at least 6,000 um2
  held to 40% density or less, R half north and B half south, tap data
  registers on its east side;
- the coordinate generator and the active settings in a band along the north
  edge, next to the ring pins (M5, north edge);
- the ring shift, holding and pending registers south of the window;
- the R interpolators north-east, the B interpolators south-east, then the
  fringe suppressor, the output FIFO and the ``m_axis`` pins (M4, east edge).

``clk``, ``rst_n`` and the scan ports are on the south edge (M5).

Spare cells for metal-only changes stand in clusters of 16 on a grid over
every region, about 1.75% of the cells, placed and fixed before global
placement. The integration notes give their mix and places.

Main sizes
~~~~~~~~~~

- Standard-cell area from the plan: about 7,700 um2 at 50,000 cells. SRAMs:
  9 x 8.36 x 33.6 um = 2,528 um2.
- Core at 48%: (7,700 + 2,528) / 0.48 = 21,300 um2, so about 173 x 123 um at
  1.4:1. The trial placement replaces the cell area by the measured one.
- SRAM array: three columns of 8.36 um with two channels, three rows of
  33.6 um with two channels, about 50 x 104 um.
- Window region: the plan's 12-column window needed about 2,400 um2 of
  storage, crossbar, decode and buffers, so 6,000 um2 at 40%. The 10-column
  window measured 1,690 um2 in synthesis and about 2,030 um2 after repair,
  so the same 6,000 um2 region holds it at about 34%.

Power grid
~~~~~~~~~~

Signal routing uses M1 to M7; the grid uses M8 and M9 above the M1 and M2
rails, which alternate VDD and VSS every 0.27 um row.

- Vertical M9 straps feed the rails through stacked vias that land on M8
  pads, about every 20 um along each rail.
- Horizontal M8 straps are at most 0.38 um wide and centred on rails of their
  own net, so that they never cover a rail of the other net.
- Each SRAM column has its own M9 straps over its M4 supply stripes.
- The supply pins are the M9 straps.

Portrait derivative
~~~~~~~~~~~~~~~~~~~

The portrait derivative (``lionfish_cac-portrait``) is the same block for a
slot whose stages are stacked north to south. Its outline and pin edges are
its own and are given here. The module, the netlist, ``clk`` at 943 ps and
every other clock, mode, corner, uncertainty, derate, port budget, latency,
scan plan, spare-cell plan and limit are those of ``lionfish_cac``, whose
outline and edges above do not change. The derivative is not built at the
1.15 GHz grade.

The die is 122.580 x 171.450 um (2,270 sites by 635 rows, 21,016 um2), W:H
1:1.399. The default's die transposed would be 21,037.5 um2 and not a whole
number of rows, so the height is rounded down to whole rows to stay within
the 21,037 um2 of the limits.

=============================================================  ======  ==========================
interface                                                      edge    layer
=============================================================  ======  ==========================
``s_axis_*`` (68 in, ``s_axis_tready`` out)                    north   M5
``m_axis_*`` (68 out, ``m_axis_tready`` in)                    south   M5
``cfg_*``                                                      west    M4
``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``     east    M4
``VDD``, ``VSS``                                               \-      M9 straps over the full height
=============================================================  ======  ==========================

From north to south the floorplan holds the input strip under the
``s_axis`` pins, the SRAM array, the window register file (R half west, B
half east), the R interpolators south-west and the B interpolators
south-east of it, and the fringe suppressor and output FIFO along the south
edge. The coordinate generator and the active settings stand west of the
window, near the ring pins, and the ring's shift, holding and pending
registers east of it. The west and east pins stay below the SRAM array.

Budgets
-------

=========================  =============================================  ==========================
item                       budget                                         measured by
=========================  =============================================  ==========================
window read                one cycle (943 or 870 ps) less 28 ps and 5%    own report line
                           OCV
SRAM read to window        218 ps + 10% derate, wire, window write mux    timing
placed cells               about 50,000, set by W                          cell count
utilization                48% of the core at the trial placement         floorplan check
SLVT share                 at most 25% of cells                           own script
idle ratio                 idle over workload standard-cell power, 15%    own script
latency                    (R + 1) x 128 + 14 cycles for every R          testbench assertion
throughput                 ``FIGURE row_cycles`` at most 128               testbench, workload run
IR drop                    2% per rail, SRAMs at least 27 mW              sign-off
=========================  =============================================  ==========================

The root gate's enable is launched from flops one cycle earlier, and we
budget 250 ps of clock insertion delay, both out of the 943 ps period; the
1.15 GHz grade budgets 280 ps within 870 ps (Speed grades).

The IR limit of 2% is this block's own limit, since the block is the
project's only level. It covers the static drop from the block's M9 supply
pins to the cells, as sign-off measures it with ideal supplies at those pins,
at full load. The chip's grid, bumps and package above the pins are not part
of it. The analysis must hold the register files' power at no less than the
requirements' 3 mW each (27 mW for the nine). Their Liberty model gives that
power, and nothing is added on top of it.
