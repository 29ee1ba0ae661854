Mutants and coverage
====================

Runs: ``signoff run signoff/lionfish_cac.toml --only coverage,mutants`` (and
later ``--only lock,design,bench,coverage,mutants``, the ``make function``
target), default draw.

At 12 columns: 25 of 30
-----------------------

On commit ``f91b961`` coverage passed (lines 99.6%, branches 95.4%) and the
control draw passed (17 of 20), but the draw over all modules caught 25 of 30
against a bar of 26::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

We read each survivor:

- ``cac_coord_gen.v:268``, reset of ``st6_ddx`` lost. The register is
  reloaded at every step, and no output pair is computed from it before the
  first R + 1 rows of a tile have been stepped through, so no port can show it.
- ``lionfish_cac.v:75``, root gate enable stuck at 1. The clock never stops,
  which changes power and nothing at the ports. The idle ratio check is the
  test for it.
- ``cac_coord_gen.v:258``, bit 2 of the vertical product stuck at 1 before
  the ``+ 512`` rounding. Rounding changes only when the low ten bits go from
  below 512 to 512 or more; adding 4 to a value whose bit 2 is 0 does that
  only from 508 to 511, and those values all have bit 2 set. The mutant is
  equivalent.
- ``cac_coord_gen.v:260``, bit 13 of ``-limit_y`` stuck at 1. ``limit_y`` is
  64 R with R from 1 to 4, so ``-limit_y`` always has bit 13 set in 17 bits.
  The mutant is equivalent.
- ``cac_window_rf.v:120``, bit 6 of one source of read port 5 (pixel 0, B,
  tap at ``ix + 1`` of the upper row) stuck at 0. The source index is not
  printed. A source in row slot 9 can only be read by a lower-row tap at
  zero weight, so such a mutant is invisible; for any other source a wider
  spread of displacements should catch it.

The proofs that would have set the equivalent ones aside did not finish in
their minute on a design of this size, as the command's help warns. To widen
the spread, the workload run gained a frame whose optical centre lies well
above the tile, so both displacements cover the whole reach with fractions
in both axes. With that frame, still at 12 columns, the same five survived.

At 10 columns: 26 of 30
-----------------------

On commit ``4c3a64b`` (10 columns, the widened workload) the window port
mutant is caught and the check passes::

    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed

=================  =========  =========
figure             12 cols    10 cols
=================  =========  =========
lines              99.6%      99.6%
branches           95.4%      95.4%
mutants, all       25 of 30   26 of 30
mutants, control   17 of 20   17 of 20
=================  =========  =========

We have not shown which change caught the port mutant, the width or the
frame, since the draw at 10 columns is over a different netlist. The four
survivors of the all draw are those read above (reset of ``st6_ddx``, root
enable, and the two equivalent ones). The three control survivors are:

- ``cac_sequencer.v:239``, ``state == ST_ROW`` stuck at 1 in
  ``arriving_last``;
- ``cac_fringe.v:34``, reset of ``s7_valid`` lost, which the four-cycle
  minimum reset refills from a reset stage before it matters;
- ``cac_axis_out.v:61``, ``~fifo_empty`` stuck at 0 in the busy term, which
  the output register's valid term covers whenever the FIFO holds data.

The first of these was not analysed further and stays a listed weakness of
the bench.

Root gate probe: 27 of 30
-------------------------

Runs: ``signoff run signoff/lionfish_cac.toml --only coverage,mutants -j 5``
on ``7d17618`` (before) and on the tree of ``2d842d2`` (after), each
with its own ``--out``, and between them ``--only design,bench -j 5``. The RTL and the test programs in
``tests/cases`` are unchanged, the two draws are the same mutant for mutant,
and only the verdict of number 6 moved.

The root enable stuck at 1 was listed as a power-only change that the idle
ratio check would find. It is in fact visible at ``s_axis_tready``. With the
gate closed, the edge that first samples ``s_axis_tvalid`` reaches only the
wake flop, tready rises on the next one and the first beat is taken two
edges after tvalid is seen. With the gate held open, tready rises on the
first edge and the beat is taken one edge after. We derived from the RTL
when each term of the root enable clears and wrote the rule into the
specification (Clock gating, Closing and waking) and the wake-up latency into
the interface document. The testbench gained two port checks:

- the root gate probe, armed by the end of the idle window in the idle run,
  which fails unless the first beat after it is taken exactly two edges after
  tvalid is seen;
- in every run, ``s_axis_tready`` must be low after two edges that sample
  ``s_axis_tvalid`` low.

Both look only at ports, so the design check accepts them and gatesim runs
them on the netlists unchanged. No ``[[extra_bench]]`` was needed. The probe
fails on the mutant, as the sign-off's own run shows::

    6,all,caught,test=idle,"rtl/lionfish_cac.v:75: 'wake | s_axis_tready | input_busy | sequencer_busy | output_busy' stuck at 1, in the logic of root_enable"
    BENCH FAIL first beat after idle taken 1 edges after tvalid was seen, expected 2 with the root clock gate closed (cycle 14847, 14000249)

It fails in the same way with the simulator (``make sim``'s command on a
copy of the RTL with the enable tied high). The tready check failed in the
stalls run on a copy of the RTL whose tready was also held by a full main
register. Both bad copies were kept outside the project.

We read the other survivors again:

- ``cac_sequencer.v:239``, ``state == ST_ROW`` stuck at 1 in
  ``arriving_last``. Its only reader is ``closed_next``, which needs
  ``state_next == ST_ROW``. Outside ``ST_ROW`` that holds only from
  ``ST_FRAME``, ``ST_DISCARD`` and ``ST_TILE``. The pair counter is 0 in
  those states and in ``ST_DRAIN``: reset clears it, a flush leaves them
  with it wrapped from 127 to 0, the moves among them make no step, and the
  frame start or tile start step that leaves them goes to ``ST_ROW``. Both
  pair terms of ``arriving_last`` (126 and 127) are then false, so the
  mutant changes no signal from reset on and no input sequence can show it.
  It is equivalent.
- ``cac_fringe.v:34``, reset of ``s7_valid`` lost. During reset it still
  copies ``s6_valid``, which the first reset edge clears, so it is clear
  after the second. A reset of one ``clk`` cycle would let a stale valid
  through as an extra output beat, but the interface document requires at
  least four, so no test within the interface can show it.
- ``cac_coord_gen.v:268``, reset of ``st6_ddx`` lost (lane 3). During reset
  it loads a displacement from the stage 5 registers, which are cleared on
  the first reset edge, so it is 0 after the second. Even with a single
  reset edge, the register is reloaded at every step and the first R + 1
  rows of a tile make no output, so no port can show it.
- ``cac_axis_out.v:61``, ``~fifo_empty`` stuck at 0 in the busy term. A
  word enters an empty FIFO only while the output register holds a beat that
  is not taken, and a pop refills the register, so ``m_axis_tvalid`` is high
  whenever the FIFO holds words. Only the port close can lower it with words
  left, one edge before the core reset, which then holds the gate open and
  clears the FIFO. The busy term feeds only the root enable, so the mutant
  is equivalent, under any reset length.
- ``cac_coord_gen.v:258`` and ``:260`` are equivalent as read above: the
  rounding only moves for low bits 508 to 511, which all have bit 2 set, and
  ``-limit_y`` has bit 13 set for every R from 1 to 4.

=================  ==========  ==========
figure             before      after
=================  ==========  ==========
lines              99.6%       99.6%
branches           95.4%       95.4%
mutants, all       26 of 30    27 of 30
mutants, control   17 of 20    17 of 20
=================  ==========  ==========

::

    PASS  mutants      2 of 2 items passed, 522 s
    all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)

The six survivors left, three in each draw, are five equivalent ones and
``s7_valid``, whose difference lies outside the interface. All nine runs
pass in the sign-off bench, with the simulator (``make sim`` with each run's
plusargs), and on both netlists from every start (``--only gatesim -j 5``,
18 of 18 items). The probe
checks the gate after a long idle window, not the exact edge on which it
closes. No test program offers a beat within a few edges of its last output
beat, and the programs were left as they are.
