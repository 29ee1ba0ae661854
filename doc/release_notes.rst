Lionfish-CAC release 1.0
========================

Release 1.0 is the flat ASAP7 block ``lionfish_cac`` at 1.06 GHz, built
from commit ``c6735b5``. The die is 171.612 x 122.580 um with 53,222
placed standard cells and nine 128 x 64 register files as line buffers.
Later commits change documents and run records, and move the hand-off
checks' port reader into one file, which gave the same results on the
release build.

What is signed off
------------------

From a clean checkout of the release commit with an empty ``build/``, one
``make signoff`` rebuilt the block from the RTL to GDS and ran the whole
sign-off and the own checks (``runs/release_1_0.rst``):

- ``SIGNOFF PASS`` in both modes (``func`` and ``shift``) at SS, TT and FF,
  28 checks, with the record of ``runs/signoff.csv`` matched.
- ``signoff run signoff/lionfish_cac.toml --release`` on the same build:
  ``SIGNOFF PASS lionfish_cac: 28 passed``.
- The own checks on the final netlist with the extracted parasitics: scan
  flush through all eight chains, SLVT share, idle ratio, register file read
  slack, four-state reset in both release orders and the clock report.

==============================  ==========================  ==================
figure                          specification               release 1.0
==============================  ==========================  ==================
setup, func, SS, 5% OCV         slack >= 0 at 943 ps        +26.7 ps
hold, func, FF                  slack >= 0                  +12.1 ps
register file read slack        reported                    +136.1 ps
IR drop at full load            2% per rail                 1.97%
idle ratio                      15% at most                 3.8%
SLVT share                      25% at most                 10.0%
die area                        21,037 um2 at most          21,036 um2
==============================  ==========================  ==================

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the final
database and checks them. The integration notes describe them and what the
chip must do with each.

- GDS: the merged layout. The register file cells are empty, because the kit
  has no layout for the macro.
- LEF: the abstract, with 162 signal pins on their planned edges and layers,
  VDD and VSS on M9, and obstructions on M1 to M9 over the whole die.
- Netlists: ``lionfish_cac.v`` and ``lionfish_cac.pg.v`` with supply pins.
- SPEF: maximum and minimum RC. The platform's extraction has one model, so
  the two files hold the same extraction.
- SDC: ``lionfish_cac_func.sdc`` and ``lionfish_cac_shift.sdc``, which stand
  alone, with every budget as a number against the clock pin.
- Liberty: functional-mode models at SS and FF, each written in a session
  with one corner loaded. Every stream and ring port agreed with flat timing
  within 0.5 ps (``runs/handoff_views.rst``).

``make test-handoff`` shows the three view checks refusing a wrong model, a
wrong SDC and a wrong abstract.

Weaknesses and misses
---------------------

- IR drop takes 1.97% of the 2% limit at full load, which leaves the chip's
  grid almost nothing. The figure counts each register file at about 9 mW
  (its Liberty power and the specification's 3 mW added), and rests on the
  macro's abstract.
- DRC was judged on sampled windows: 194 of the die's 234 windows
  over 22 draws, with no rule beyond a stock block's in any of them
  (``runs/drc_windows.rst``).
- LVS traced metal and vias to every pin without device extraction, since
  ASAP7 has no LVS deck. The register files have no layout.
- Figures that involve the register files are estimates: their timing view
  is typical only (derated 10%), and their power is the Liberty model's with
  3 mW added.
- Hold at FF was timed with the platform's one RC model; there is no
  minimum-RC extraction.
- At power-up the ring reset must act before the core reset is released;
  the block does not enforce it (``runs/reset_x_power_up.rst``).
- Three mutants survive in each draw. Five are shown equivalent, and the lost
  reset of ``s7_valid`` shows only with a core reset shorter than the
  interface allows (``runs/function_mutants.rst``).
- No shift-mode timing model and no TT views. The abstract was not tried in
  a top.
