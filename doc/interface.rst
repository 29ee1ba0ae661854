Lionfish-CAC interface
======================

Lionfish-CAC takes a stream of RGB tiles on its west edge and returns the
corrected stream on its east edge. It is set up through a serial register
ring on its own clock. This document gives everything that can be seen at the
ports, and the outcome wherever two requests meet.

Ports
-----

=====================  ===  =====  ===========  ====  ==========================================
port                   dir  width  clock        edge  function
=====================  ===  =====  ===========  ====  ==========================================
``clk``                in   1      -            S     core clock, 943 ps (870 ps in the 1.15 GHz grade)
``rst_n``              in   1      async        S     core reset, active low, at least 4 cycles
``s_axis_tdata``       in   64     ``clk``      W     two input pixels
``s_axis_tuser``       in   2      ``clk``      W     bit 0 frame start, bit 1 tile start
``s_axis_tlast``       in   1      ``clk``      W     row end
``s_axis_tvalid``      in   1      ``clk``      W     input beat valid
``s_axis_tready``      out  1      ``clk``      W     input beat accepted when high with tvalid
``m_axis_tdata``       out  64     ``clk``      E     two output pixels
``m_axis_tuser``       out  2      ``clk``      E     bit 0 frame start, bit 1 tile start
``m_axis_tlast``       out  1      ``clk``      E     row end
``m_axis_tvalid``      out  1      ``clk``      E     output beat valid
``m_axis_tready``      in   1      ``clk``      E     sink ready
``cfg_clk``            in   1      -            N     ring clock, 10 ns, asynchronous to ``clk``
``cfg_rst_n``          in   1      async        N     ring reset, active low, at least 4 cycles
``cfg_sdi``            in   1      ``cfg_clk``  N     ring serial data in
``cfg_load``           in   1      ``cfg_clk``  N     load strobe
``cfg_sdo``            out  1      ``cfg_clk``  N     ring serial data out
``scan_en``            in   1      -            S     scan shift enable
``scan_in``            in   8      both         S     scan chain inputs
``scan_out``           out  8      both         S     scan chain outputs
=====================  ===  =====  ===========  ====  ==========================================

Every stream and ring port is driven by or captured in a flop, with at most a
skid mux between. Outputs change only after a rising edge of their clock.

Beat format
~~~~~~~~~~~

==========  =================
bits        content
==========  =================
9:0         R of pixel 0
19:10       G of pixel 0
29:20       B of pixel 0
39:30       R of pixel 1
49:40       G of pixel 1
59:50       B of pixel 1
63:60       zero on output, ignored on input
==========  =================

Pixel 0 is the left (even) column of the pair. Values are unsigned 10-bit.

Stream protocol
---------------

Input
~~~~~

A frame is ``frame_tiles`` tiles. A tile is ``tile_rows`` rows. A row is
exactly 128 beats. A beat is transferred at a rising edge of ``clk`` where
both ``s_axis_tvalid`` and ``s_axis_tready`` are high.

- The first beat of a frame has ``tuser[0] = 1`` (frame start; ``tuser[1]``
  is then ignored).
- The first beat of every later tile of the frame has ``tuser = 2'b10``.
- ``tlast`` is 1 on beat 127 of every row and 0 elsewhere.
- Rows end on the beat count. ``tlast`` is only checked.
- The source may insert any gap between beats. The sink side may hold
  ``m_axis_tready`` low for any time.

``s_axis_tready`` is low during reset, while the root clock gate is closed,
during the flush rows after each tile, while the pipeline drains at the end
of a frame, and while the output FIFO has no room. It is also low after two
rising edges in a row that sample ``s_axis_tvalid`` low. When the root
clock gate is closed, ``s_axis_tready`` rises on the second rising edge after
``s_axis_tvalid`` rises and the first beat is accepted on the third. The
specification (Clock gating) gives when the gate closes. Once streaming, one
beat is accepted per cycle.

A beat counts as accepted by the core when the sequencer takes it from the
skid register. A start marker that must wait (see malformed input) has been
handshaken at the port but is accepted only later, and that moment makes
the pending settings active and counts the frame. Near the end of a flush,
with the sink stalling, up to two beats of the next tile can enter the skid
register. They stay there until the flush ends.

Output
~~~~~~

Each tile yields ``top_row + 1`` output rows (``tile_rows`` for a well-formed
tile) of 120 beats each, the pairs ``q = 4`` to ``123`` in order.

- ``m_axis_tuser[1]`` is 1 on the first beat of each tile's first output
  row, and ``m_axis_tuser[0]`` is also 1 there when the tile is the first of
  its frame.
- ``m_axis_tlast`` is 1 on the last beat of every output row.
- Bits 63:60 are zero.
- ``m_axis_tvalid`` stays high until the beat is taken, and the beat does not
  change meanwhile.

With a source that sends without gaps and a sink that is always ready, the
output handshake of pair ``q`` of row ``y`` comes exactly
``(R + 1) x 128 + 12`` cycles after the input handshake of the same pair
(``L + 10`` with ``L = 2`` for the 10-column window). This is fixed for the frame, and it
is within the specification's limit of ``(R + 1) x 128 + 14`` cycles.

Throughput
~~~~~~~~~~

Within a tile the block takes one beat per cycle. Each tile costs
``tile_rows + R + 1`` row times of 128 cycles, since the flush rows hold the
input, and each frame a drain of 12 cycles or fewer.

Settings ring
-------------

The ring is a shift register of 891 bits on ``cfg_clk``. At each rising edge
with ``cfg_load`` low it shifts toward bit 0: bit 890 takes ``cfg_sdi``, and
``cfg_sdo`` shows bit 0. Software therefore sends the 891 bits with bit 0
first. At a rising edge with ``cfg_load`` high the ring does not shift:

- the holding register takes bits 890:19 (the settings);
- bits 18:0 take the synchronized status, which the next 19 shifts return;
- the load toggle changes state.

A load captures every status change made three ``cfg_clk`` cycles or more
before its edge. The core copies the holding register into its pending
settings within eight ``clk`` cycles after the load edge. ``clk`` must run
for eight cycles after each load edge, and from the fall of ``cfg_rst_n``
until three ``cfg_clk`` cycles after its rise. Every load writes the holding
register, so reading the status is also a write of the settings: software
shifts in the full settings image each time, and a status read with
unchanged settings simply loads them again. The pending settings become active when
the next frame-start beat is accepted. A load before that frame start
replaces the pending settings, so the last load wins.

Bit map
~~~~~~~

==========  ======================  ======  =============================================
bits        field                   format  meaning
==========  ======================  ======  =============================================
15:0        ``frame_count``         Gray    frame-start beats accepted since core reset (read)
16          ``tuser_error``         sticky  a start marker where none was expected, or none where one was (read)
17          ``tlast_error``         sticky  ``tlast`` on a beat other than 127, or missing on 127 (read)
18          ``frame_dropped``       sticky  a frame was discarded for zero dimensions (read)
30:19       ``tile_rows``           u12     rows per tile; 0 means not programmed
36:31       ``frame_tiles``         u6      tiles per frame; 0 means not programmed
38:37       ``reach_y_m1``          u2      vertical reach R minus 1 (R = 1 to 4)
41:39       ``reach_x``             u3      horizontal reach in columns, read as at most H
55:42       ``centre_x``            u14     optical centre column in the frame
67:56       ``centre_y``            u12     optical centre row in the frame
72:68       ``rsq_shift``           u5      right shift of radius squared before the table
468:73      ``table_r[0..32]``      s12     R scale table, entry n at bits 73 + 12n
864:469     ``table_b[0..32]``      s12     B scale table, entry n at bits 469 + 12n
865         ``fringe_enable``       u1      fringe suppression on
875:866     ``grad_threshold``      u10     G gradient threshold
885:876     ``hue_threshold``       u10     R - G and B - G threshold
890:886     ``fringe_strength``     u5      pull toward G in 1/16, read as at most 16
==========  ======================  ======  =============================================

H is the largest horizontal reach of the window, 3 for the 10-column window. The status
bits are written by the load and are only read; what software shifts into
bits 18:0 is overwritten at the next load. The status fields are cleared by
the core reset, and the frame count wraps.

A frame whose active ``tile_rows`` or ``frame_tiles`` is zero is discarded:
its beats are accepted and dropped until the next frame-start beat, and
``frame_dropped`` is set. Its frame-start beat counts in ``frame_count``,
none of its beats is checked for ``tlast``, and its other beats are not
checked for ``tuser``.

The drain at the end of a frame waits until every pair has left the fringe
stages for the output FIFO. The FIFO itself need not be empty, because its
contents are already complete.

Resets
------

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is synchronized to ``clk`` in three stages and must be low for at
least four ``clk`` cycles.

- The ports close one cycle before the first reset edge: ``s_axis_tready``
  and ``m_axis_tvalid`` are low from the edge after ``rst_n`` has been seen
  low by the second stage, and no handshake completes on any reset edge.
- The core resets from the third stage: the pipeline, the FIFO, the
  sequencer, the status fields, and the pending and active settings are
  cleared. Cleared settings have zero dimensions, so frames are discarded
  until a load.
- The ports open one cycle after the last reset edge. A beat offered in that
  cycle is the first one accepted, and the first accepted beat of interest is
  a frame-start beat: every other beat is discarded and sets ``tuser_error``.
- The ring and its holding register are not affected. A load that arrived
  before the core reset is not copied again. Loads that arrive during the
  core reset, however many, are copied into the pending settings when the
  reset ends, and the last one wins.
- A core reset in mid-traffic cuts the output: the row that was leaving ends
  without ``tlast``.

Ring reset (``cfg_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_rst_n`` is synchronized to ``cfg_clk`` in two stages and must be low
for at least four ``cfg_clk`` cycles.

- The shift register, holding register, load toggle and status
  synchronizers are cleared, and ``cfg_sdo`` is low.
- The core's pending and active settings never change. While the ring's
  synchronized reset, brought into ``clk``, is asserted, the core follows the
  load toggle without copying, so the toggle's clearing is never taken for a
  load, whether the core is streaming or idle with its clocks gated.
- ``cfg_load`` in the first ``cfg_clk`` cycle after the reset is a normal
  load, but a load on the first two ``cfg_clk`` edges after the reset
  captures a status of zero.

Power-up
~~~~~~~~

At power-up both resets are asserted together, and ``rst_n`` is released
only after ``cfg_rst_n`` has been low for at least four ``cfg_clk`` cycles.
The ring's registers hold arbitrary values until its reset has acted, and a
core that leaves reset earlier can take them for a load. After that the
order in which the two resets are released is free.

Where requests meet
-------------------

=================================================  ===========================================================
case                                               outcome
=================================================  ===========================================================
SRAM read and write of one word in one cycle       never happens: the written SRAM is read one pair ahead
``cfg_load`` against a frame-start beat            a load copied into pending before the beat is accepted
                                                   applies to that frame; a later one to the next frame. The
                                                   beat is not accepted while a copy is due or was made in the
                                                   last three cycles.
back-to-back loads                                 each is copied in turn; the last one wins
``cfg_load`` during a core reset                   copied when the reset ends; of several, the last one wins
``cfg_load`` during a ring reset                   ignored (the ring is in reset); a load on the first two
                                                   ``cfg_clk`` edges after ``cfg_rst_n`` falls may or may not
                                                   be copied
core reset against traffic                         no handshake from the first reset edge until the ports open;
                                                   the beat in flight is dropped; output cut mid-row
ring reset against traffic                         no effect on the stream or on the active or pending settings
both resets                                        independent; the order of their release is free
frame-start beat while a frame is in progress      see malformed input
status capture against a frame-start beat          the returned ``frame_count`` is N or N + 1, never another value
status capture against a core reset                each bit returns its old value or zero, so a capture within
                                                   three ``cfg_clk`` cycles after the clearing edge may return
                                                   any mix
=================================================  ===========================================================

Malformed input
---------------

Rows end on the beat count. A start marker where none is expected ends the
current tile early, and a missing one makes the block wait for one. The
sticky status bits record every case.

=================================================  ===============================================================
case                                               outcome
=================================================  ===============================================================
``tlast`` on a beat other than 127                 ignored; ``tlast_error`` set
``tlast`` missing on beat 127                      the row ends anyway; ``tlast_error`` set
beat without frame start when a frame is expected  discarded; ``tuser_error`` set
beat without tile start when a tile is expected    discarded; ``tuser_error`` set
start marker inside a row (beat 1 to 127)          the marker beat is held in the skid register, the row is
                                                   completed with zero pixels, and the tile ends; ``tuser_error``
start marker at beat 0 of a row other than row 0   the tile ends after the previous row; ``tuser_error``
frame start where a tile start is expected         the frame ends early; ``tuser_error``
tile start after the frame's last tile             frame ends; the beat is then discarded; ``tuser_error``
=================================================  ===============================================================

Discarded beats are not checked for ``tlast``.

A tile that ends early is flushed as usual, so its rows up to the last
received one leave complete with ``tlast``. After it the held marker beat is
taken as the next tile start, or, for a frame start, the frame ends, the
pipeline drains and the beat starts the new frame. A frame that stops in the
middle of a row keeps its last rows in the line buffers until the next start
marker arrives. A held marker beat is checked for ``tlast`` as the first
beat of what it starts.
