Lionfish-CAC integration notes
==============================

Lionfish-CAC is a flat ASAP7 block, 171.612 x 122.580 um, that corrects
lateral chromatic aberration on a stream of RGB tiles at two pixels per
1.06 GHz cycle. The SoC places three instances, one per camera pipe. Each
instance is the whole corrector: nine 128 x 64 register files as line
buffers, a 10-column window register file, the coordinate generator, the R
and B interpolators and the fringe suppressor. These notes give what the
chip floorplan, clock tree, power grid and sign-off must know. The port
behaviour is in the interface document, and the design in the specification.

All figures below are from the layout of the release, timed and measured by
the sign-off run named in the README, unless a line names another run.

Views
-----

``make handoff`` builds the views from the final database into
``build/handoff``. The runs record ``runs/handoff_views.rst`` gives how each
view is made and checked.

==============================  =============================================
view                            file
==============================  =============================================
layout                          ``lionfish_cac.gds``
abstract                        ``lionfish_cac.lef``
netlist                         ``lionfish_cac.v``
netlist with supply pins        ``lionfish_cac.pg.v``
parasitics, max and min RC      ``lionfish_cac.max.spef``, ``.min.spef``
constraints                     ``lionfish_cac_func.sdc``,
                                ``lionfish_cac_shift.sdc``
timing models, functional mode  ``lionfish_cac_func_ss.lib``,
                                ``lionfish_cac_func_ff.lib``
==============================  =============================================

- The register file cells are empty in the GDS, because the kit has no
  layout for the macro. The chip's DRC and LVS must take them as black boxes
  drawn by their LEF pins and obstructions, as the block's own sign-off did.
- The GDS holds the layout's own fill cells and no metal fill. Fill for
  density is the chip's.
- The platform has one RC model for extraction, so the max and min SPEF are
  the same extraction. Hold at FF was signed off on it.
- There is no shift-mode model. Shift timing at the chip is flat, with the
  shift constraints, because the model writer times the scan flops' data
  pins in shift mode where flat timing does not.

Placement
---------

The pins are on fixed edges and the stream runs from west to east, so each
instance is oriented with the demosaic stage on its west side.

=========  =======  ===================================================  ======
edge       layer    pins                                                 count
=========  =======  ===================================================  ======
west       M4       ``s_axis_*``, y from 0.73 to 121.60 um               69
east       M4       ``m_axis_*``, y from 6.59 to 115.64 um               69
north      M5       ``cfg_clk``, ``cfg_rst_n``, ``cfg_sdi``,             5
                    ``cfg_load``, ``cfg_sdo``
south      M5       ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``,   19
                    ``scan_out[7:0]``
top        M9       ``VDD`` and ``VSS``, 12 vertical straps each,        2
                    1.6 um wide, over the full height
=========  =======  ===================================================  ======

- The demosaic stage abuts the west edge and the output consumer the east
  edge. The stream budgets below assume that.
- The block draws on every layer from M1 to M9. The abstract blocks M1 to M9
  over the whole die, pins included, so the chip routes nothing across the
  block and its router must reach each M4 or M5 pin on the pin's layer from
  outside the edge.
- The supply straps end 2.15 um inside the north and south edges. The chip
  joins VDD and VSS from above the M9 straps.
- The core lies 2.16 um inside the die on every side, and the block's rows
  end there, so the chip's cells may abut the die edge.
- The three instances need no spacing between them. They share no signal,
  and each has its own clock and reset pins.

Clocks
------

=============  ========  ==========================  ===========================
clock          period    insertion delay, SS         insertion delay, FF
=============  ========  ==========================  ===========================
``clk``        943 ps    233.8 ps, skew 23.7 ps      152.9 ps, skew 17.1 ps
``cfg_clk``    10 ns     148.7 ps, skew 3.8 ps       99.0 ps, skew 5.9 ps
=============  ========  ==========================  ===========================

The insertion delay is the mean arrival at the block's registers from the
clock pin, with the block's own tree, measured by ``make clock-report``.
Every port register lies within 30 ps of that mean.

- The chip's tree must deliver ``clk`` to the pin early by the insertion
  delay against the registers that talk to the block's stream ports, so that
  both ends see the same edge within the chip's skew budget. The timing
  models carry the insertion delay as the clock pin's latency.
- ``cfg_clk`` is asynchronous to ``clk`` and needs no relation to it. Inside
  the block every crossing is synchronized.
- Both clocks are meant to run through blanking. Idle power comes from the
  block's own clock gates (3.8% of full load), so gating ``clk`` outside the
  block saves little.
- In scan shift both clocks run at 10 ns, and ``scan_en`` is held high.

Resets
------

Both resets are active low, asynchronous at the pin and synchronized inside,
each at least four cycles of its own clock.

- ``rst_n`` alone resets the core: the pipeline, the output FIFO, the
  sequencer, the status fields and the pending and active settings. The
  stream ports close one cycle before the first reset edge and open one
  cycle after the last. The ring keeps its contents.
- ``cfg_rst_n`` alone resets the ring: shift register, holding register,
  load toggle and status synchronizers. ``cfg_sdo`` is low. The core's
  settings do not change and no load is taken from the reset.
- At power-up both resets are asserted together, and ``rst_n`` must be
  released only after ``cfg_rst_n`` has been low for at least four
  ``cfg_clk`` cycles. The ring holds arbitrary values until its reset has
  acted, and a core released earlier can take them for a load. The block
  does not enforce this order: the chip's reset controller must. After that
  the release order is free.

Port budgets
------------

The stream ports' budgets are the specification's, taken from the mean
clock arrival at the block's registers; the stand-alone constraints give them
as numbers against the clock pin. The slack is the worst of each group in
flat timing of the final layout with the hand-off parasitics, setup at SS
and hold at FF (``make handoff``, ``runs/handoff_views.rst``).

=================================  ===========  ============  ===========
ports                              budget       setup, SS     hold, FF
=================================  ===========  ============  ===========
``s_axis_tdata``, ``tuser``,       in 424 ps    +118.4 ps     +16.3 ps
``tlast``, ``tvalid``
``m_axis_tready``                  in 424 ps    +28.8 ps      +32.1 ps
``m_axis_tdata``, ``tuser``,       out 377 ps   +285.9 ps     +51.3 ps
``tlast``, ``tvalid``,
``s_axis_tready``
``cfg_sdi``, ``cfg_load``          in 5 ns      +4,386 ps     +32.1 ps
``cfg_sdo``                        out 5 ns     +4,709 ps     +105.5 ps
=================================  ===========  ============  ===========

The budgets hold with a ``BUFx2_ASAP7_75t_L`` driving each input and 4 fF on
each output. ``m_axis_tready`` is the tightest port, because it decides
the output FIFO's push and pop within the cycle, and so reaches the FIFO
count, the credit to the sequencer and the entries' clock-gate enables. The
scan ports are timed in shift mode with 5 ns budgets and met with more than
4 ns to spare.

Latency
-------

With the source streaming without gaps and the sink ready, output pair
``q`` of row ``y`` leaves ``(R + 1) * 128 + 12`` cycles after the same pair
entered, where R is the programmed vertical reach. The latency is fixed for
each frame and grows only by stalled cycles.

=====  =================  ==========================  ======================
R      latency, cycles    specification's limit       measured by the bench
=====  =================  ==========================  ======================
1      268                270                         268
2      396                398                         396
3      524                526                         524
4      652                654                         652
=====  =================  ==========================  ======================

The statistics block must align its metadata to this figure for the R that
the frame was programmed with. R takes effect at the frame start after a
load.

Power
-----

=====================================  ========  ===============================
figure                                 power     source
=====================================  ========  ===============================
full load, standard cells              13.8 mW   sign-off power, TT
full load, register files (estimate)   80.6 mW   sign-off power, TT
full load, total (estimate)            94.4 mW   sign-off power, TT
full load, standard cells              13.4 mW   idle-ratio check, TT
idle, standard cells                   0.50 mW   idle-ratio check, TT (3.8%)
=====================================  ========  ===============================

Full load is the sustained stretch of the workload run, two frames at two
pixels per clock. Idle is the stream stalled with ``cfg_clk`` running.
The register files' figure is an estimate: it is the macro's Liberty power
with the specification's 3 mW per instance added on top, about 9 mW each at
full rate, and the macro has a typical view only.

IR drop
-------

The block's own static drop at full load is 1.97% of the supply (13.8 mV)
on the worst rail, against the specification's 2% for the whole path from
bump to cell. It was taken with ideal supplies at the M9 straps. Since the
drops add, the block leaves the chip's grid, bumps and package about 0.2 mV
at each instance's straps, which no real grid can meet. This is the first
item to settle with the chip team: either the block's share of the 2% is
set explicitly, or the register file power is settled first.

The worst drop lies on the VSS rails of the rows just east of the north
register file column, and most of the current is the register files'. The
sign-off counts each register file at about 9 mW at full rate: 6 mW from the
macro's Liberty model and the specification's 3 mW added on top. Counted at
the specification's 3 mW alone, the block's share would be smaller, but that
was not measured, and both figures are estimates while the macro has no
layout and a typical view only.

Not in the block, and not checked
---------------------------------

- No register file layout: the GDS has empty cells, and every figure that
  involves the register files rests on their abstract and typical-only
  timing view.
- No metal fill beyond the layout's own fill cells, and no density check.
- DRC ran on sampled windows of the die: 194 of its 234 windows were read
  over 22 draws (``runs/drc_windows.rst``).
- LVS traced the GDS's metal and vias to every pin. No device was
  extracted, because ASAP7 has no LVS deck.
- Crosstalk and signal integrity were not analysed. Electromigration was
  not judged, because the kit gives no current limits.
- No minimum-RC extraction: hold at FF used the one RC model.
