Timing record of the signed-off layout
======================================

The signed-off layout is the routed block of ``daf5cf9``
(``build/flow/final.v``). It is the layout of ``ebedb5f`` after the ECO stage
mended hold up to a target of +10 ps, with 1,630 new or resized cells and
3,319 nets routed again. Its core clock ``clk`` runs at 943 ps and the ring
clock ``cfg_clk`` at 10 ns in functional mode, and both run at 10 ns in shift
mode. Sign-off passed it with setup +26.7 ps at SS and hold +12.1 ps at FF.

The paths below come from two sources:

- Sign-off's own reports of ``signoff run signoff/lionfish_cac.toml --out
  build/signoff/full --record`` with the configuration of ``540bea8``
  (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``). It ended SIGNOFF PASS
  with 28 checks passed. Sign-off times each mode and corner in a session of
  its own, with only that corner's libraries loaded, the extracted SPEF,
  propagated clocks and OCV, and it lists the five worst paths of each path
  group. ``540bea8`` changed only the power window, and its timing scripts
  are those of the earlier run apart from the file paths.
- Our own OpenSTA sessions, with ``flow/timing_record.tcl`` of this record's
  commit reading ``build/flow/final.v``, sign-off's SPEF of the corner and the
  mode's SDC, one corner and one mode per session and one thread each. The
  libraries are the corner's kit libraries, with sign-off's copy of the
  sequential ones (from its ``liberty/`` folder) and the register file's
  typical view. Outputs are in ``build/timing_record/MODE_CORNER``. Every
  slack that both give is equal.

::

    LIBERTY_FILES="..." LEF_FILES="..." NETLIST=build/flow/final.v \
      SPEF=build/signoff/full/parasitics/FF.spef SDC=constraints/lionfish_cac_func.sdc \
      OUT=build/timing_record/func_FF THREADS=1 openroad -no_init -no_splash -exit flow/timing_record.tcl

The figures of the earlier layout (``ebedb5f``) come from the same script on
sign-off's run in ``/var/cache/lionfish_cac/so_base``, and their outputs are
kept in ``build/timing_record/ebedb5f``.

Slacks are in ps. Register names are given without their cell suffix
(``$_SDFF_PP0_`` and the like).

Setup at SS
-----------

Functional mode:

==  ======================================  ================================================  =====  ===================
#   start point                             end point                                         slack  class
==  ======================================  ================================================  =====  ===================
1   ``s4_fx[13]``                           ``u_bilinear.g_interp[2].s5_top[10]``             +26.7  pipeline arithmetic
2   ``s4_fx[0]``                            ``u_bilinear.g_interp[0].s5_top[11]``             +29.0  pipeline arithmetic
3   ``u_coord_gen.g_lane[0].st5_scale[2]``  ``u_coord_gen.g_lane[0].st6_ddy[2]``              +29.1  pipeline arithmetic
4   ``u_coord_gen.st6_row[4]``              ``u_coord_gen.g_lane[2].st7_bottom_slot[3]``      +29.2  pipeline arithmetic
5   ``u_coord_gen.g_lane[0].st5_scale[2]``  ``u_coord_gen.g_lane[0].st6_ddy[3]``              +29.3  pipeline arithmetic
==  ======================================  ================================================  =====  ===================

Shift mode:

==  ============  ========================  =======  ==========
#   start point   end point                 slack    class
==  ============  ========================  =======  ==========
1   ``cfg_load``  ``u_cfg_ring.ring[871]``  +4391.9  port input
2   ``cfg_load``  ``u_cfg_ring.ring[876]``  +4392.0  port input
3   ``cfg_load``  ``u_cfg_ring.ring[877]``  +4392.8  port input
4   ``cfg_load``  ``u_cfg_ring.ring[205]``  +4393.1  port input
5   ``cfg_load``  ``u_cfg_ring.ring[879]``  +4393.3  port input
==  ============  ========================  =======  ==========

In shift mode both clocks run at the test period and every port has half of it
as budget, so the ring's load input against its 5 ns budget comes first. The
same five paths are the worst of ``cfg_clk`` in functional mode too.

Hold at FF
----------

Functional mode and shift mode give the same five paths with the same slacks:

==  =======================================  ===============================================  =====  ==========
#   start point                              end point                                        slack  class
==  =======================================  ===============================================  =====  ==========
1   ``u_line_buffer.g_line[142]``            ``u_cfg_ring.pending[72]/SI``                    +12.1  scan shift
2   ``u_axis_out.g_entry[11].word[22]``      ``u_axis_out.g_entry[1].word[22]/SI``            +12.3  scan shift
3   ``u_axis_out.g_entry[15].word[31]``      ``u_axis_out.g_entry[7].word[59]/SI``            +12.7  scan shift
4   ``u_axis_out.g_entry[11].word[37]``      ``u_axis_out.g_entry[13].word[39]/SI``           +12.7  scan shift
5   ``u_axis_out.g_entry[2].word[21]``       ``u_axis_out.g_entry[8].word[25]/SI``            +13.0  scan shift
==  =======================================  ===============================================  =====  ==========

The worst of ``cfg_clk`` are scan links inside the ring, mostly from ``ring``
into ``holding``, at +13.5 to +13.7 ps. Besides its checks on ``SI`` conditioned on
the scan enable, each scan flop's view has an unconditional one. Functional
mode therefore times the chain links as well, although ``scan_en`` is held at
0 there. The worst hold on a functional data pin is +13.4 ps
(``u_fringe.g_pixel[0].s8_g[5]`` to ``u_fringe.g_pixel[0].s9_pixel[15]/D``).

Path classes
------------

The worst path of each class in functional mode comes from the class reports
of ``flow/timing_record.tcl`` (``sta.log`` of ``func_SS`` and ``func_FF``).

=============================  =================  ================
class                          worst setup at SS  worst hold at FF
=============================  =================  ================
register data pins (``D``)     +26.7              +13.4
scan inputs (``SI``)           +526.4             +12.1
port input                     +31.4              +16.7
port output                    +291.9             +49.6
window read                    +136.1             +108.1
SRAM read                      +451.4             +132.1
SRAM write/address             +226.3             +25.7
clock-gate enable              +125.6             +59.6
clock-domain crossing          +711.0             no check
=============================  =================  ================

The port input near the top is ``m_axis_tready`` to
``u_axis_out.free_count[4]`` (+31.4 at SS), and at FF ``s_axis_tdata[42]`` to
``u_axis_in.main_data[42]`` (+16.7).

Window register file read slack at SS: +136.1 ps, ``u_coord_gen.g_lane[3].st7_right[3]`` to ``u_window_rf.g_port[13].tap_q[0]``.

The own check gives the same figure, and so does the full functional SDC in
our SS session::

    make rf-read-slack CHECKS=build/timing_record/checks CHECK_NETLIST=build/flow/final.v \
      CHECK_DEF=build/flow/final.def CHECK_SPEF_SS=build/signoff/full/parasitics/SS.spef

    rf_read group: 112 tap address registers, 160 tap data registers
    rf_read slack: PASS 136.1 ps at SS, period 943.0 ps, uncertainty 28.0 ps, 5% OCV, parasitics extracted, propagated clock

Report lines
------------

The worst setup path at SS, from ``build/timing_record/func_SS/setup.rpt``
(clock lines before the gates and the middle of the adder chain left out)::

     1    2.4   16.6   23.8  200.9 ^ u_s4_gate.u_icg/GCLK (ICGx2_ASAP7_75t_SL)
     5   18.5   20.4   26.1  227.0 ^ clkbuf_0__09447_/Y (BUFx24_ASAP7_75t_SL)
    11    7.2   26.3   36.1  263.1 ^ clkbuf_leaf_4__09447_/Y (BUFx4_ASAP7_75t_SL)
                26.4    0.9  264.0 ^ s4_fx[13]$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_SL)
     9    7.1   49.7   73.3  337.3 v s4_fx[13]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_SL)
     2    2.1   85.9   49.4  698.4 ^ _55155_/CON (FAx1_ASAP7_75t_L)
     2    2.5   95.5   96.2  948.9 v _55207_/SN (FAx1_ASAP7_75t_L)
                29.4    0.0 1098.6 ^ u_bilinear.g_interp[2].s5_top[10]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
     1    2.1   12.3   15.3 1105.4 ^ u_bilinear.u_horizontal_gate.u_icg/GCLK (ICGx3_ASAP7_75t_SL)
    37   20.3   30.1   32.8 1161.7 ^ clkbuf_leaf_4__09444_/Y (BUFx10_ASAP7_75t_SL)
                30.7    2.2 1163.9 ^ u_bilinear.g_interp[2].s5_top[10]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                      -28.0 1135.9   clock uncertainty
                       22.4 1158.3   clock reconvergence pessimism
                      -33.0 1125.3   library setup time
                              26.7   slack (MET)

The worst hold path at FF, from ``build/timing_record/func_FF/hold.rpt`` (the
clock lines down to the last common buffer left out)::

     1    1.8    6.5   20.2   82.1 ^ clkbuf_leaf_2__09437_/Y (BUFx6f_ASAP7_75t_SL)
     1    2.4    7.0    9.4   91.5 ^ u_line_buffer.u_line_gate.u_icg/GCLK (ICGx3_ASAP7_75t_SL)
     3   23.5   14.9   14.7  106.2 ^ clkbuf_0__09456_/Y (BUFx24_ASAP7_75t_SL)
     3   17.9   20.2   18.7  124.9 ^ clkbuf_2_2__f__09456_/Y (BUFx6f_ASAP7_75t_SL)
    13   11.1   14.1   18.7  143.6 ^ clkbuf_leaf_11__09456_/Y (BUFx6f_ASAP7_75t_SL)
                17.8    3.6  147.1 ^ u_line_buffer.g_line[142]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     2    2.6   20.9   34.2  181.4 v u_line_buffer.g_line[142]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                20.9    0.2  181.6 v u_cfg_ring.pending[72]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)
     1    2.6    7.7   28.7  100.4 ^ clkbuf_leaf_1__09437_/Y (BUFx6f_ASAP7_75t_SL)
     3   16.5   22.7   16.0  116.4 ^ u_cfg_ring.u_pending_gate.u_icg/GCLK (ICGx5_ASAP7_75t_SL)
     7   17.1   13.8   24.6  141.0 ^ clkbuf_2_2__f__09443_/Y (BUFx12f_ASAP7_75t_SL)
    45   30.7   23.0   21.3  162.3 ^ clkbuf_leaf_13__09443_/Y (BUFx10_ASAP7_75t_SL)
                23.8    2.4  164.7 ^ u_cfg_ring.pending[72]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                        8.0  172.7   clock uncertainty
                       -9.7  162.9   clock reconvergence pessimism
                        6.6  169.5   library hold time
                              12.1   slack (MET)

What holds the setup margin
---------------------------

The five worst setup paths are three arithmetic cones. They are the
interpolation product from ``s4_fx`` into ``s5_top`` of ``u_bilinear``, the
coordinate step from ``st5_scale`` into ``st6_ddy`` of ``u_coord_gen`` lane 0,
and the row sum from ``st6_row`` into ``st7_bottom_slot`` of lane 2. Each has
20 to 25 stages of logic and takes 834 to 844 ps from clock to ``D``, most of
it in chains of full adders. Several of these are LVT (``FAx1_ASAP7_75t_L``)
with slews up to 110 ps. Each ``s4_fx`` flop drives 9 to 11 loads,
``st5_scale[2]`` reaches an ``AND2x2`` and an ``INVx2`` that drive 14 and 15,
and ``st6_row[4]`` drives 8 loads and then an ``INVx1`` with 11.

The clock takes the rest. Each launch flop is clocked later than its capture
flop. ``u_s4_gate`` is an ``ICGx2``
behind which a ``BUFx4`` leaf drives 11 flops, so ``s4_fx`` is clocked 43 ps
after ``s5_top`` at SS with the derates, of which 22.4 ps come back as
common-path credit. For the first path the 943 ps period splits as follows:

============================================  ======
share of the period                           ps
============================================  ======
clock to ``D``, 22 stages                     834.6
launch later than capture, after CRPR         20.7
setup uncertainty                             28.0
library setup                                 33.0
slack                                         26.7
============================================  ======

The ECO stage found no setup violation and left these cones alone. The first
path has the same cells as on ``ebedb5f`` and lost 0.4 ps, 0.3 ps of it in the
data. The launch net of ``s4_fx[13]`` keeps its nine sinks and gained 0.07 fF
in sign-off's SPEF, as its coupling to the wires that the ECO routed beside
it grew.

Wire, the register file's derate and the port budgets do not set this margin.
The SRAM read paths keep +451.4 ps with the view's 10% derate. The next class
behind the arithmetic is a port input (``m_axis_tready``, +31.4 ps), so a
setup gain of more than about 5 ps needs that path too.

What holds the hold margin
--------------------------

The five worst hold paths are still scan chain links, each a flop's ``QN``
wired straight to the next flop's ``SI`` with no logic and no hold buffer.
Their data takes 34 to 40 ps. Every link crosses from one gated branch to
another, and the capture flop is clocked 18 to 28 ps after the launch flop at
FF (8 to 13 ps after CRPR). The worst runs from the line buffer's
``u_line_gate`` branch into the ring's ``u_pending_gate`` branch. Past
``clkbuf_0__09437_``, the last common buffer, the launch side passes the gate
and four buffers in 85.2 ps, and the capture side passes the gate and three
buffers in 93.1 ps, the last a ``BUFx10`` with 45 flops. The other four link
the entries of ``u_axis_out``, each of which has its own gate.

=====================================  =====
share of the data time                 ps
=====================================  =====
clock to ``SI``                        34.5
capture later than launch, after CRPR  7.9
hold uncertainty                       8.0
library hold                           6.6
slack                                  12.1
=====================================  =====

The shares are rounded to 0.1 ps, so they miss the data time by 0.1 ps.

The margin is the one that the ECO stage aimed at. It mends every endpoint
below +10 ps with ``repair_timing -hold -hold_margin 14`` and ended at
+14.0 ps in its own estimate, so no endpoint under 14 ps was left for it to
buffer. After routing, the flow's extraction read +13.7 ps in a session with
both corners loaded (``build/flow/eco.log``). Its ten worst ``clk`` endpoints
there are at +13.7 to +14.0 ps and hold only one of our five
(``g_entry[13].word[39]``, +13.8 against sign-off's +12.7). Sign-off reads
these links at least 1 to 2 ps lower than the flow does, and the 4 ps between
the margin and the target took up that difference.

The five links that were worst on ``ebedb5f`` got one ``HB1xp67`` each. They
now read +18.6 ps (``s2_pair[0]`` to ``top_row[9]/SI``, formerly +5.5), +31.9,
+21.6, +20.5 and +22.4 ps (``build/timing_record/old_links_func_FF``, a
scratch session with the same inputs). Counted by instance name in sign-off's
netlists, the layout holds 3,809 hold buffers against 2,206 before, and 2,575
of them drive a scan input.

The hold figure is at FF in a session with one corner loaded, in sign-off and
in ours. It is not at a minimum RC, because the kit's extraction rules hold one
model and sign-off's ``FF.spef``, ``SS.spef`` and ``TT.spef`` have the same
content. With every resistance and capacitance of the FF SPEF scaled to 0.9 as
a rough stand-in for a fast RC corner (``build/timing_record/min_rc``), the
worst hold became +11.9 ps on the same link. The worst links are short, so
their data time is mostly the flop's own delay.

Before and after
----------------

The ``ebedb5f`` column is the layout of the earlier record. The ``daf5cf9``
column is the same layout after the ECO stage.

===========================================  ============  ============
figure                                       ``ebedb5f``   ``daf5cf9``
===========================================  ============  ============
setup, func SS                               +27.1         +26.7
hold, func FF                                +5.5          +12.1
hold, shift FF                               +5.5          +12.1
setup, shift SS                              +4391.8       +4391.9
hold, func SS (sign-off)                     +21.5         +32.1
hold, func FF, data pins only                +11.9         +13.4
hold, func FF, R and C scaled to 0.9         +4.5          +11.9
window read slack, SS                        +136.1        +136.1
flow, routed setup / hold                    +19.2 / +6.3  +19.3 / +13.7
hold buffers in the layout                   2,206         3,809
cell area (um2)                              6,993         7,087
===========================================  ============  ============

The flow's figures come from its own extraction (``route.log`` before,
``eco.log`` after), in a session with both corners and both modes loaded. Its
setup reads 7 to 8 ps under sign-off's, for a reason we did not trace. Cell
area is sign-off's figure.

What we would change next
-------------------------

The first recommendation of the earlier record was applied in ``daf5cf9``.
The ECO stage (``flow/eco.tcl``) now mends hold below +10 ps with a margin of
14 ps instead of acting only on a negative slack. On the routed database it
added 1,603 hold buffers and resized 27 cells, routed 3,319 nets again with no
router violation, and took hold at sign-off from +5.5 to +12.1 ps. Setup went
from +27.1 to +26.7 ps, and cell area grew by 1.3%.

The rest stand as recommendations. None of them was run.

Because the shortfall still lies in scan links, the lasting fix is in scan
stitching (``flow/scan_stitch.tcl``). Ordering each chain by clock gate before
location would keep consecutive flops behind one gate, where common-path
credit removes most of the skew. It would also spare most of the 2,575 hold
buffers on scan inputs, and the margin would no longer rest on the flow's
estimate staying above sign-off's.

For setup, the repair on global routes (``flow/route.tcl``) and after the tree
(``flow/cts.tcl``) should run ``repair_timing -setup -setup_margin 20``.
Repair now stops at zero. On global routes of ``ebedb5f`` it found no setup
violation, yet it resized 303 cells (108 of them down), and its setup estimate
fell from +15.5 to +12.4 ps. The three cones have LVT full adders and small
drivers on fanouts of 8 to 15, which sizing and Vt swaps can take, and the
SLVT share of ``ebedb5f`` was 10.3% against the specification's 25%. The next step would be
the launch clock of ``s4_fx``, by giving ``u_s4_gate`` a stronger cell and its
leaf a larger buffer as ``flow/cts.tcl`` does for the SRAM gate. That moves the
flops' hold paths as well, so it must be checked at FF.

We would change no constraint for this. The uncertainties and port budgets
are sign-off's locked limits.

What went unchecked
-------------------

- The remaining recommendations were not run, and their effect on the hold
  buffer count, the SLVT share and the idle ratio is not known. The SLVT share
  of the new layout was not measured.
- Hold at a minimum RC was not measured, since no such extraction exists. The
  0.9 scaling is a stand-in and not a corner.
- Why the flow reads hold 1 to 2 ps above sign-off and setup 7 ps below it was
  not traced.
- Setup at FF, hold at SS and all of TT are in sign-off's reports but not in
  this record. Sign-off's hold is +32.1 ps at SS and +20.4 ps at TT.
- The register file has only a typical view, so the SRAM read and write
  figures rest on its 10% derate.
- OpenSTA grounds the coupling capacitance, so crosstalk was not analysed. The
  ECO routed 3,319 nets beside standing ones, and the links and adder chains
  sit among them.
- Each report lists one path per endpoint, so the tables hold endpoints, and
  the five setup paths come from only three cones.
- The hold buffer counts come from instance names in sign-off's netlists
  (``layout/final.pg.v`` of each run), counted with a scratch script, and not
  from the flow's logs.
