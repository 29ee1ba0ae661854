Metal-only ECO trial: frame parity on bit 60
============================================

Run: ``make eco-metal ECO=tests/cases/eco_trial ECO_START=build/eco/start``
and ``make eco-signoff`` on the same folders, in groups. The start is a copy of
the 1.1 layout in ``build/flow``, with 58 spare clusters of 16 cells and
52,417 other cells without taps and fill (``final.def`` ``181e7c82...``,
``11_final.odb`` ``5ef7adeb...``). Its DEF, netlist and GDS are identical to
those of the release build of ``e4cacd4`` (run record "Release 1.1 runs").
An earlier 1.1 build served the first tries below.

The change
----------

Bit 60 of an output beat, zero so far, now tells odd frames from even ones
since the core reset, so that a sink can see a whole frame lost. A new
register ``u_axis_out.frame_taken`` turns on each frame start taken at the
output port, and the bit shows ``frame_taken ^ out_word[60]``, so a frame
start already carries the parity that its own take gives. The bench patch
follows the parity from the expected beats, clears it in a core reset, and
masks bit 60 from the beat comparison.

On the patched RTL all nine bench runs pass, with 2 to 19 frame starts each.
The patched bench on the unpatched RTL fails all nine, for example::

    fail run/test=ring_reset: BENCH FAIL output beat 0 (entry 1): frame parity 0, expected 1

A toggle on each load of a frame start into the output register would have
hung two spare gates behind the D pin of ``out_word[60]``, which had 74 ps of
setup slack at SS in release 1.0. We count takes instead, which puts the
register's next state three gates behind ``m_axis_tready``.

Mapping
-------

``map.tcl`` builds the next state as
``~rst & (frame_taken ^ (m_axis_tvalid & m_axis_tready & out_word[60]))`` from
the complements that the registers give (QN). All cells but the tap buffer
come from the cluster beside ``out_word[60]``.

=========================  ======================================================
spare                      use
=========================  ======================================================
``spare_east_5_sdfh_0``    ``frame_taken``: clock leaf ``clknet_leaf_27__09437_``
                           of the root gate's branch, ``scan_en`` copy
                           ``net10774``, spliced ahead of
                           ``u_axis_out.g_entry[4].word[6]``
``spare_east_5_inv_1``     ``frame_taken`` from the flop's QN
``spare_east_5_inv_0``     ``out_word[60]`` from its QN
``spare_east_5_nor2_1``    ``m_axis_tvalid & out_word[60]``
``spare_east_4_buf_0``     tap of ``m_axis_tready`` (``net10036``), beside its
                           input buffer
``spare_east_5_nand2_1``   frame start taken, inverted
``spare_east_5_xor2_0``    ``frame_taken`` kept, inverted
``spare_east_5_nor2_0``    next state, cleared by the reset copy ``net10895``
``spare_east_5_aoi22_0``   bit 60, into the port's own buffer ``_79363_``
``spare_east_5_buf_1``     hold buffer in front of D (6.5 ps estimated)
``spare_east_5_buf_0``     hold buffer in front of SI (2.6 ps estimated)
=========================  ======================================================

Eleven spares were taken (ten gates, one flop), 36 pins were rewired and 22
nets routed again::

    ECO: spare_east_5_sdfh_0 spliced into a clk chain ahead of u_axis_out.g_entry[4].word[6]$_SDFF_PP0_, 0.0 um longer
    hold: 2 spare buffers put in
    cells added, removed, resized or moved: 0
    ECO: 36 pins rewired, 11 spares taken, 22 nets routed again
    router violations: 0
    eco: setup 24.5 ps, hold 13.4 ps, 0 slew or capacitance violations, 0 endpoints of the change miss

The port buffer of bit 60 left its tie cell, which now drives nothing. The detailed route ended with no violation, and the stage took
3 minutes, most of it reading the libraries and merging the GDS.

``m_axis_tready`` starts the block's most critical paths. On the earlier
build, its first tap went to the nearest copy, the output of the hold buffer
``hold14345``, whose net grew from 2.4 to 5.6 fF: that buffer went from 48 to
80 ps. Taking the branch with the most slack still left a miss, and a spare
buffer beside that branch's driver closed it. The mapping now always taps
through such a buffer.

=============================  ===========  ===========  ===========
earlier build, stage report    nearest tap  most slack   buffered
=============================  ===========  ===========  ===========
worst setup, ps (start +11.8)  -24.0        -1.3         +12.9
worst hold, ps (start +13.5)   +13.0        +12.7        +12.7
=============================  ===========  ===========  ===========

On the start of this record the stage's own timing is unchanged by the ECO:

==========================  ==========  ==========
stage report                start       after ECO
==========================  ==========  ==========
worst setup, ps             +24.5       +24.5
worst hold, ps              +13.5       +13.4
frame_taken D, setup/hold   -           +286.1 / +18.7
frame_taken SI, hold        -           +17.1
==========================  ==========  ==========

Sign-off
--------

``signoff/lionfish_cac_eco.toml`` with the trial's own ``signoff.toml``. The
design, bench and synthesis are those of the patched copies, and ``[frozen]``
compares with the start's DEF::

    PASS  equiv        6 of 6 items passed, 268 s
    PASS  frozen       3 of 3 items passed, 326 s
    PASS  rtl          7 of 7 items passed, 646 s
            note: not a full proof: 402 of 27918 compare points rest on 20000 random cycles
    PASS  slack        36 of 36 items passed, 355 s

===========  =====================================================================
check        result
===========  =====================================================================
design       PASS 14 of 14
bench        PASS 13 of 13, all nine runs on the patched bench
size         PASS, 42,891 of 100,000 cells (patched synthesis)
equiv        PASS, 8,846 of 8,846 registers' next states proved, scan_en = 0
rtl          PASS, 8,444 of 8,846 proved and 0 differences in 64 random runs;
             the 402 left are in ``u_coord_gen``, ``u_bilinear`` and ``u_fringe``
structure    PASS 7 of 7, bits 63:61 listed as constant
crossings    PASS 7 of 7
gatesim      PASS 18 of 18, the nine runs on the patched synthesis and on the
             ECO's netlist
frozen       PASS: base_layers, pins and outline with 0 changes
goals        cells_added, cells_removed, cells_moved, cells_resized all 0;
             die_area_um2 and macro_power_mw not measured by the groups run
slack        PASS 36 of 36
electrical   PASS 13 of 13
clocks       PASS 16 of 16, skew 22.2 ps, port skew 13.7 ps
sdc          PASS 21 of 21; constrained PASS 19 of 19; exceptions PASS 3 of 3
placement    PASS 4 of 4; routing PASS 6 of 6; antenna N/A (no rules in the kit)
grid         PASS 7 of 7; macros PASS 7 of 7; parasitics PASS; corners PASS
drc          PASS in three draws (seeds 0, 1 and 2), 103 of the 234 windows;
             no marker beyond the rules that stock blocks break
lvs          PASS 7 of 7
===========  =====================================================================

Sign-off's slack against its full run of the start:

==========================  ==========  ==========
sign-off                    start       after ECO
==========================  ==========  ==========
setup, ps (func SS)         +33.0       +33.0
hold, ps (FF)               +12.1       +11.8
==========================  ==========  ==========

Neither worst path touches the change: setup ends on
``u_fringe.g_pixel[0].s8_fire`` and hold on a scan link into ``u_fringe``.

The figure ``nets_rerouted`` is 22, the same as the stage's count, so the
router kept every other wire. Two more runs of the stage, after edits to the
scripts' comments and reports, wrote the same DEF, netlist and GDS byte for
byte. ``make test-eco-metal`` runs the trial's mapping with one spare turned
over, and the stage stopped before routing::

    spare_north_15_inv_0 was added, resized or moved
    cells added, removed, resized or moved: 1
    Error: the mapping changed cells

Power, IR, coverage and mutants
-------------------------------

``make eco-signoff ECO=tests/cases/eco_trial ECO_START=build/eco/start
ECO_ONLY=power,ir,coverage,mutants``, after the groups above::

    PASS  coverage     3 of 3 items passed, 72 s
    PASS  mutants      2 of 2 items passed, 389 s
    PASS  power        4 of 4 items passed, 559 s
    PASS  ir           2 of 2 items passed, 876 s

=============================  ==============  ==============
figure                         release 1.1     after the ECO
=============================  ==============  ==============
power, total (estimate)        67.71 mW        67.71 mW
register files in the IR run   53.64 mW        53.64 mW
IR drop, worst rail            1.989%          1.989%
coverage, lines / branches     99.6% / 95.4%   99.6% / 95.5%
mutants, all / control         27 of 30,       27 of 30,
                               17 of 20        17 of 20
=============================  ==============  ==============

The survivors are the same six as in the release run, on the patched copies
of the same lines.

The project's scan flush on the ECO's netlist (``make scan-flush
CHECK_NETLIST=build/eco/eco_trial/final.v CHECKS=build/eco/eco_trial/checks``)
found the spare flop in service on chain 6, one flop longer than in the
release, and left the 115 unused spare flops out::

    scan flush: 8844 scan flops, 115 unused spare flops left out
    scan flush: PASS 8 chains, 8844 flops, lengths 1005 1006 1005 1006 1005 1006 1007 1804, 146 s (build/eco/eco_trial/final.v)

Not checked
-----------

- The DRC draws read the windows of the tap buffer, the port buffer and the
  west half of the cluster, but not the window of the spare flop.
- The equivalence checker of ``make equivalence-scan`` gave no answer on the
  earlier build's ECO netlist against the patched RTL within its hour, with
  the patched synthesis or the released one as hints, nor against the patched
  synthesis without hints. It reported the unused spare flops as registers
  without a partner. The proof rests on sign-off's equiv and rtl.
- The interface document still gives bits 63:60 as zero. The trial changes no
  document.
