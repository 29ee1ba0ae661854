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
