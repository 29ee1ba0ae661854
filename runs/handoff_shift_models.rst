Hand-off shift-mode models
==========================

The hand-off now carries timing models of the block in shift mode beside the
functional ones: ``lionfish_cac_shift_ss.lib`` and
``lionfish_cac_shift_ff.lib``, with both clocks at 10 ns and ``scan_en`` held
at 1 by case analysis. They are written by the same router session as the
functional models (``flow/handoff_model.tcl``, one corner a session, with the
timer settings of the tools' model hook), from the same layout and
parasitics, with the model copy of the shift constraints. ``make
check-handoff-model`` compares both modes with flat timing, and ``make
test-handoff-model`` shows it refusing a wrong shift model.

Run: ``make handoff`` and ``make test-handoff``, and the same with
``GRADE=g1150``, on the 1.4 layouts of both grades (final DEF ``1a8da50e``
and ``520b7194``), commit ``0bb592b`` with the changes of this record. The
runs read copies of both hand-off folders, with ``-o`` on
the final database, the router's abstract and the layout views, so that the
abstract session was not run again. Every tool run took 4 threads, two at a time.

Cause
-----

An earlier shift model had been set aside because the router's timer was
thought to time the data pins (``D``) of the scan flops in shift mode where
OpenSTA and sign-off do not: 72 ports carried checks that flat shift timing
did not make, and ``s_axis_tvalid`` read 144 ps tighter than flat.

The kit's scan flop (``SDFHx1`` to ``SDFHx4``) has three setup and three hold
arcs on each data input. On ``D`` two are conditioned on the scan enable and
the third has no condition::

    pin (D) ... timing_type : setup_rising; when : "(!SE * SI)";
                timing_type : setup_rising; when : "(!SE * !SI)";
                timing_type : setup_rising;

With ``SE`` at 1 both timers turn off the two conditioned arcs and keep the
plain one, whose tables here equal the larger of the two. ``report_edges`` on
``u_axis_in.main_data[0]$_SDFF_PP0_`` at SS in shift mode gave the same in
OpenSTA (flat, hand-off SPEF) and in the router's model session::

    CLK -> D setup
      ^ -> ^ 36.75:38.47            (router 36.74:38.46)
    CLK -> D setup
      Disabled by constant
      Condition: !SE*SI
      ^ -> ^ 36.75:38.47

Both then time the flop's ``D`` pin, with a library setup time of 38.47 ps
(38.46 ps in the router). The router honours the ``when`` conditions as
OpenSTA does. Its only timer variable on conditional arcs is OpenSTA's own
``sta_cond_default_arcs_enabled``, which is 1 in both, and its help lists no
setting of its own for them. Nothing in the model session needed changing.

The difference came from the flat side of the check. Before the run record
"Hand-off clock arrivals in shift mode", the flat sessions read the kit's
clock gate views, whose conditional fall arc makes OpenSTA disable a held-open
gate's rising ``CLK`` to ``GCLK`` arc. Every register behind a gate then lost
its clock in shift mode, and with it every check on its ``D`` and ``SI``
pins. We timed the present shift models against flat timing with the kit's
libraries again. The 72 input ports (``s_axis_tdata[59:0]``,
``s_axis_tuser``, ``s_axis_tlast``, ``m_axis_tready`` and ``scan_in``) had
setup and hold in the model alone, as did 73 outputs, and ``s_axis_tvalid``
read 147.15 ps tighter through the model. The model was right. The flat
sessions have read the copies of the SEQ libraries without that condition
since that run record, so a shift model written by the unchanged session
agrees with them.

Changes
-------

- ``HANDOFF_LIBERTY`` holds the models of both modes, so ``make
  handoff-views`` writes the shift models through the existing rule.
- ``make check-handoff-model`` compares each mode in its own file
  (``check/model_func.txt``, ``check/model_shift.txt``), from the wrapper's
  timing of that mode's models against the flat port timing that the
  constraints check already makes.
- ``make test-handoff-model`` also copies the setup arcs of
  ``s_axis_tdata[0]`` onto ``s_axis_tdata[63]``, which the block never reads
  (``tests/cases/handoff_shift_model_wrong.txt``, a new ``copy`` edit of
  ``checks/break_handoff_view.py``), and expects one difference.

The model script, the timer hook and the comparison script are unchanged.

Results
-------

Shift model against flat shift timing on the 1.06 GHz layout:

=========================================  =================  =================
flat side read                             kit's clock gates  copies (now)
=========================================  =================  =================
ports with checks in one timing only       145 (72 inputs)    0
largest difference, ports timed in both    147.15 ps          0.51 ps
port checks within 2 ps                    6 of 8             298 of 298
=========================================  =================  =================

The 1.15 GHz layout's shift model is within 0.60 ps. Worst slack of each port
group in ps, 1.06 GHz layout, setup at SS and hold at FF:

==========================  =====  ==========  ===========  ======  =========  ==========  ======
ports                       count  setup flat  setup model  diff    hold flat  hold model  diff
==========================  =====  ==========  ===========  ======  =========  ==========  ======
``s_axis_tdata``            64     4711.7      4711.7       -0.06   15.1       15.0        -0.11
``s_axis_tuser``            2      4732.2      4732.1       -0.07   25.0       25.0        -0.05
``s_axis_tvalid``           1      4613.7      4613.6       -0.06   30.0       29.9        -0.06
``s_axis_tlast``            1      4735.8      4735.8       -0.06   28.2       28.1        -0.05
``s_axis_tready``           1      4789.4      4789.0       -0.39   65.5       65.6        +0.07
``m_axis_tdata``            64     4768.3      4768.0       -0.34   48.3       48.4        +0.10
``m_axis_tuser``            2      4801.7      4801.4       -0.32   53.0       53.1        +0.08
``m_axis_tvalid``           1      4708.0      4707.6       -0.46   89.0       89.1        +0.12
``m_axis_tlast``            1      4803.2      4802.9       -0.32   54.2       54.3        +0.08
``m_axis_tready``           1      4530.1      4530.1       -0.02   24.4       24.3        -0.11
``cfg_sdi``                 1      4742.7      4742.6       -0.12   32.0       32.0        0.00
``cfg_load``                1      4337.4      4337.2       -0.13   79.1       79.0        -0.15
``cfg_sdo``                 1      4674.5      4674.2       -0.36   109.6      109.7       +0.10
``scan_in``                 8      4720.9      4720.9       -0.09   24.2       24.1        -0.12
``scan_out``                8      4596.3      4595.9       -0.51   47.9       48.0        -0.10
``rst_n`` (bounded)         1      9812.2      10030.4      +218    -          -           -
``cfg_rst_n`` (bounded)     1      9827.6      9969.8       +142    -          -           -
==========================  =====  ==========  ===========  ======  =========  ==========  ======

In shift mode only the two resets are bounded without the clock latency, so
they are judged for presence alone. ``scan_en`` and the unread
``s_axis_tdata[63:60]`` and ``m_axis_tdata[63:60]`` are untimed in both.

``make handoff`` (1.06 GHz, 5.4 minutes, all four models written)::

    handoff model func: PASS 266 port checks within 2 ps (largest 0.46 ps), 18 bounded ones timed in both, 36 untimed in both, of 320
    handoff model shift: PASS 298 port checks within 2 ps (largest 0.51 ps), 2 bounded ones timed in both, 20 untimed in both, of 320

``make handoff GRADE=g1150`` (1.15 GHz, 6.5 minutes)::

    handoff model func: PASS 266 port checks within 2 ps (largest 0.41 ps), 18 bounded ones timed in both, 36 untimed in both, of 320
    handoff model shift: PASS 298 port checks within 2 ps (largest 0.60 ps), 2 bounded ones timed in both, 20 untimed in both, of 320

The other checks of ``make handoff`` passed on both grades as before
(abstract, power netlist, and constraints within 0.50 ps and 0.73 ps). On
each grade the functional models are byte for byte those of the shared
hand-off folder, and the shift models those of an earlier run of the
same rule.

``make test-handoff`` (1.06 GHz, 2.2 minutes) refused the wrong shift
model::

    handoff model shift: FAIL 1 differences beyond 2 ps or missing
      s_axis_tdata[63] is timed for setup in the model alone (4730.95 ps model)

and ``make test-handoff GRADE=g1150`` (2.6 minutes)::

    handoff model shift: FAIL 1 differences beyond 2 ps or missing
      s_axis_tdata[63] is timed for setup in the model alone (4715.88 ps model)

Every other refusal failed as before, the functional model's with its six
differences.

Integration notes
-----------------

The trial top will time the block through these models in OpenSTA with the
hand-off's clock gate copies, and will constrain the reset and scan ports
with ``set_input_delay`` and ``set_output_delay`` against their clocks, with
the clock latency counted. The hand-off constraints bound these ports with
``set_max_delay -ignore_clock_latency`` instead, so the model check judges
them for presence only. We timed both grades' models in both modes against
flat timing under a copy of the check's constraints in which each such bound
became an input or output delay of 0 against the port's clock (``rst_n`` and
``scan_in[6:0]``, ``scan_out[6:0]`` on ``clk``, ``cfg_rst_n``,
``scan_in[7]`` and ``scan_out[7]`` on ``cfg_clk``), with their hold false
paths kept. The hand-off's own constraints were not changed.

================  ======  =========================  =========================
port              mode    1.06 GHz, flat / model     1.15 GHz, flat / model
================  ======  =========================  =========================
``rst_n``         func    951.4 / 951.3              967.2 / 967.3
``cfg_rst_n``     func    9947.5 / 9947.5            9929.9 / 9930.0
``scan_in``       func    923.1 / 923.1              852.2 / 852.2
``scan_out``      func    280.1 / 279.7              319.7 / 319.3
``rst_n``         shift   10008.4 / 10008.3          10097.2 / 10097.3
``cfg_rst_n``     shift   9947.5 / 9947.5            9929.9 / 9930.0
================  ======  =========================  =========================

Setup slack in ps, worst of each group. With the latency counted these ports
agree within 0.51 ps (1.06 GHz) and 0.60 ps (1.15 GHz), and every port of
both modes and grades passes the model comparison (284 of 284 timed checks
in func, 300 of 300 in shift). The bounded reading differs only because flat
timing under ``-ignore_clock_latency`` leaves out the capture clock's
insertion delay, which a model has folded into its checks.

Hold is another matter. The models have no hold arc on ``rst_n`` and
``cfg_rst_n`` in either mode, nor on ``scan_in`` in functional mode, because
the constraints they are written from make those holds false paths. With
those false paths also taken out of the copy, flat timing read hold on
``rst_n`` at -112.0 ps, on ``cfg_rst_n`` at -72.2 ps and on ``scan_in`` at
-110.6 to -120.5 ps in functional mode (1.06 GHz, input delay -min 0), and
the model nothing. A top that times these ports with latency counted must
keep their hold false paths, as the hand-off constraints have them, or time
their hold flat.

What failed or went unchecked
-----------------------------

- Nothing failed. No change to the model session was needed, and none was
  tried, since the writer agreed with flat timing at the first run on both
  grades.
- Sign-off's own shift timing was not run. That it leaves the scan flops'
  ``D`` pins untimed in shift mode was not confirmed; the flat check and both
  timers time them through the unconditioned arc.
- The comparison is by port and check, worst slack only. A model arc to the
  wrong clock that happens to give the same worst slack would pass.
- The model writer leaves out the shift constraints' clock-to-clock
  exceptions (its ``-to`` warning), as in functional mode. The check
  passes with the same exceptions at the wrapper.
- The SS shift model's own session reads hold -12.51 ps at SS, on the input
  ``s_axis_tdata[49]``, because the constraints place the -min budgets by
  the early arrival at FF. Hold is judged at FF, where that port reads
  about 15 ps.
- The variant with the latency counted was run outside make, from a copy of
  the hand-off constraints in a scratch folder, and has no test of its own.
