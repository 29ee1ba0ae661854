Loads during a core reset lost in pairs
=======================================

Runs: the testbench's ``load_in_reset`` run in the simulator (``make sim
PLUSARGS=+test=load_in_reset``, 943 ps) on commit ``24926f4``, whose RTL is
release 1.6's, and on ``74879c8``, which mends the load edge detector; then
sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``
groups (``make function``) on ``74879c8``.

The case
--------

``load_in_reset`` loads one image and sends a frame, then:

1. holds ``rst_n`` low, loads one image with two ``cfg_load`` pulses,
   releases the reset and sends a frame of that image's shape (``tile_rows``
   3, ``frame_tiles`` 2, R 1) twenty cycles later;
2. the same with three pulses of another image (4 rows, 1 tile, R 3), the
   frame offered at once;
3. the same with two images loaded one after the other in one reset, and
   then with three; the last one's shape is sent;
4. nine times: a ring reset of one ``cfg_clk`` cycle, which puts the two
   clocks at a known phase, a load whose edge falls near the fall of
   ``rst_n``, a load of the other image inside the reset, then a frame of
   the second image's shape.

Every frame is checked beat by beat. In part 4 the status of the first load
is not compared, since it is captured as the reset clears it. The load edges
of part 4, read with a copy of the bench that printed the edges of
``cfg_load`` and ``rst_n`` (kept outside the project), fell 3.83, 1.98 and
0.66 ns before ``rst_n`` and 0.19, 0.57, 2.35, 2.73, 3.58 and 7.90 ns after
it. The core reset takes hold on the third ``clk`` edge after ``rst_n``
falls and the toggle crosses on the second after the load edge, so the first
four loads were copied before the reset and the last five were not.

The offsets are set for the 943 ps clock. At 870 ps the first loads of part
4 fall deep inside the reset, and the case passes there too (simulator, on
``74879c8``).

Failure
-------

On the RTL of release 1.6 the run stopped in part 1, at the frame after two
loads in one reset::

    NOTE test load_in_reset, clk period 0.943 ns
    NOTE status read: frame_count 0 tuser_error 0 tlast_error 0 frame_dropped 0
    NOTE segment ends at entry 721, next one starts at entry 722
    NOTE first beat after the reset accepted 23 cycles after the last reset edge
    NOTE status read: frame_count 0 tuser_error 0 tlast_error 0 frame_dropped 0
    BENCH FAIL beat accepted 1 cycles after the end of a tile, within its flush (257) (cycle 20742, 19559234)

A tile that is processed holds the input for its flush rows. The block took
the next beat at once because it discarded the frame: its pending settings
held the zeros of the reset.

The parts were then run alone on the same RTL, each from a copy of the
generator that wrote only that part (outside the project):

======================================  ==========  ==========
part                                    1.6 RTL     mended
======================================  ==========  ==========
1, two pulses of one image              FAIL        PASS
2, three pulses of one image            PASS        PASS
3, two images                           FAIL        PASS
3, three images                         PASS        PASS
4, load 3.83 to 0.19 ns before or at    PASS        PASS
``rst_n`` (copied before the reset)
4, load 0.57 to 7.90 ns after           FAIL        PASS
``rst_n`` (5 points, each alone)
======================================  ==========  ==========

Each failing part stopped at its first frame after the reset, with a beat
taken within a flush or with the output stalled (``output stalled at entry
722 of 1203``): the frame was discarded. The outcome followed the parity of
the loads whose toggle crossed during the reset.

Cause
-----

The detector compared the synchronized toggle with the level last copied,
and during a core reset it neither copied nor took the new level. When the
reset ended it saw only the net change of the toggle over the reset: an even
number of loads left none, so no copy was made. A load whose toggle had not
crossed when the reset took hold counted as one made in the reset.

Fix
---

During a core reset the detector now takes each new level of the toggle and
sets a flag, ``u_cfg_ring.load_in_reset``, when the level moves. The flag
makes one copy when the reset ends and is cleared by that copy, or by the
ring reset's window, which still makes the toggle's clearing no load
(``74879c8``). One flop and a few gates.

After
-----

``load_in_reset`` passes in the simulator (273,857 cycles, 27 loads, 27
status reads). ``make function``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        14 of 14 items passed, 29 s
    PASS  coverage     3 of 3 items passed, 29 s
    PASS  mutants      2 of 2 items passed, 291 s

All ten bench runs pass in sign-off's bench (14.5 s of simulation). Line
coverage is 99.6% and branch coverage 95.5% (95.4% before).

The draw over all modules now catches 26 of 30 (27 before) and the control
draw 17 of 20. The new survivor is in the new code::

    8,all,survived,,"rtl/cac_cfg_ring.v:128: u_axis_in.rst stuck at 1 in 'rst & toggle_moved', in the logic of u_cfg_ring.load_in_reset"

It is equivalent. The flag is set only when neither the ring reset's window
nor a copy clears it. Outside a core reset, a moved toggle with the window
closed is itself a copy, so the set condition never holds there with ``rst``
low, and stuck at 1 it changes no signal. No test can catch it; sign-off
did not replace it as proved equivalent. The draw's other three survivors are
those of run record "Mutants and coverage".
