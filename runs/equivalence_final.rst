Equivalence of the final netlists
=================================

Runs, on the 1.2 layout as the second clean build of the run record
"Release 1.2 runs" rebuilt it (final netlist ``88d0d8e6``), and on the ECO
trial of the run record "Metal-only ECO trial on release 1.2", built again
here from that layout with ``make eco-metal ECO=tests/cases/eco_trial`` (its
netlist ``c67dde1f``). Each job is the one of ``make equivalence-scan``:
the reference written from the RTL, ``scan_en`` held low, ``scan_out`` taken
off both sides, the synthesis stages as hints, registers free (not paired
one to one), an hour's budget, 4 threads. Only exit 0 is a pass; exit 1
is a difference, exit 2 no answer.

Release 1.2
-----------

``make equivalence-final`` (new, and now one of the own checks of ``make
signoff``) proves the final netlist, with its clock tree, repair and hold
buffers, spare cells, tap and fill cells, against the frozen RTL. It passed
in 29 s, and in 25 s when run again, with registers free, ``scan_en`` held
low, the nine register files compared at their pins, and 300,175 instances
of the netlist dropped as having no logic. Those are exactly its fill and
tap cells (counted in the netlist):

=========================  =========
cell                       instances
=========================  =========
FILLER, three thresholds   278,491
FILLERxp5                  17,477
TAPCELL                    4,207
total                      300,175
=========================  =========

The checker's own lines for these runs are in the notes "Tools", section
"Equivalence", of the ``tools/`` folder.

Wrong netlists
--------------

The check was seen to refuse two wrong copies of the final netlist:

- the port buffer of ``m_axis_tdata[0]`` (``output11836``, ``BUFx2``) made
  an inverter (``INVx2``): not equivalent, with the difference found at
  ``m_axis_tdata[0]``, in 11 minutes. ``make test-equivalence-final`` (new)
  makes this copy and expects that verdict at that port; it passed in 10
  minutes 17 seconds.
- one ``NAND2xp5`` inside the design (``_45441_``, in the write enable cone
  of the first register file) made a ``NOR2xp33``: no answer (exit 2) after
  28 minutes; its runs made paired registers differ, but no port showed it.
  That is a failed check, not a pass, but not a difference either.

ECO trial
---------

========================================  ======================  ========================================
job                                       hints                   verdict
========================================  ======================  ========================================
ECO netlist against the frozen RTL        release synthesis       not equivalent, in 10 minutes, with the
                                                                  difference at ``m_axis_tdata[60]``
ECO netlist against the patched RTL       patched synthesis       no answer (exit 2): the search used up
                                                                  its budget at 3546 s
ECO netlist against the patched RTL       release synthesis       no answer (exit 2): the hour ran out
ECO netlist against the patched RTL,      patched synthesis       no answer (exit 2): the search used up
both resets named (``rst_n``,                                     its budget at 2912 s
``cfg_rst_n`` low for 8 cycles)
========================================  ======================  ========================================

The first job is ``make equivalence-scan SCAN_NETLIST=`` on the ECO's
netlist, the second ``make equivalence-eco ECO=tests/cases/eco_trial``. The
third and fourth ran in copies of the second job's folder, one with the
release synthesis's stages as hints, one with ``reset`` and
``reset_cycles`` added to the job file, as the second job's verdict
suggested naming the reset; neither is a make target.

The first job sees the change itself: the difference it found is at bit 60
of the output beat, the bit the trial changes. Against the patched RTL no
job gave an answer, as on 1.1 (run record "Metal-only ECO trial: frame
parity on bit 60"), so the trial's equivalence still rests on sign-off's
``equiv`` and ``rtl``. The checker reports the unused spare flops as
registers without a partner, as there.
