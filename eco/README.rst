Metal-only ECOs
===============

Lionfish-CAC carries clusters of spare cells from release 1.1 on, so that a
small functional fix after release changes only metal and vias. The RTL, the
bench and the scripts of a released build stay frozen. An ECO is therefore a
set of patches, a script that wires the patched function onto spare cells of
the released layout, and its own sign-off entries. ``make eco-metal`` applies
it to copies in ``build/eco/NAME/`` and never rebuilds the released database.

This folder holds no ECO while the release stands as it is. Each change is
kept in a folder of its own, ``eco/NAME/``, and make takes it as
``ECO=eco/NAME``.

Files of an ECO
---------------

=================  ==============================================================
file               contents
=================  ==============================================================
``*.patch``        changes to ``rtl/`` and ``tb/``, for ``patch -p1`` from the
                   project's root, applied in name order
``map.tcl``        the mapping onto spare cells, sourced by the ECO stage
``signoff.toml``   the ECO's own sign-off entries, at least the ``[[allow]]``
                   lists of constant outputs and unread inputs as they stand
                   after the change
=================  ==============================================================

The bench patch should make the bench fail on the unpatched RTL, so that the
run on the patched copy shows the change and not only its absence of harm.
The change must reach a port or a register, or synthesis removes it and the
equivalence check proves nothing.

Writing the mapping
-------------------

No tool derives a functional patch, so the mapping is written by hand from the
patched RTL. Registers are found by their RTL names, since synthesis keeps
them, and their outputs are QN only, so the complement of a register is the
net at hand. ``flow/eco_procs.tcl`` gives the steps that every mapping needs:

- ``eco_inst NAME`` finds an instance or a register, ``eco_pin_net``,
  ``eco_port_net`` and ``eco_driver`` give its nets.
- ``eco_spare MASTERS POINT`` claims the nearest free spare of the masters. A
  spare is free while all its inputs are on tie nets and its outputs have no
  load.
- ``eco_connect INST PIN NET`` moves a pin onto a net, and ``eco_output``
  gives an output pin a new net. Both note the nets that must be routed again.
- ``eco_nearest_copy NET POLARITY POINT`` picks the buffered copy of a signal
  (or of its complement) that passes nearest, such as a branch of the reset
  tree or of the scan enable. With a least setup slack as a fourth argument it
  keeps off critical branches, and ``eco_tap`` then takes the signal through a
  spare buffer beside the branch's driver, so that the long wire loads the
  buffer.
- ``eco_clock_leaf NET POINT`` picks the nearest leaf of the same clock
  branch as a given register, and ``eco_splice_scan FLOP`` puts a spare flop
  into the chain of its clock where the detour is shortest.

A spare flop put to use always gets a clock leaf, ``scan_en`` on SE and a
place in a scan chain. ``tests/cases/eco_trial`` is a complete example.

The ECO stage
-------------

``flow/eco_metal.tcl`` reads ``11_final.odb`` of the release, runs the
mapping inside an incremental global route, and times every register pin on
a touched net with placement estimates. A pin with less than 10 ps of hold
goes behind a spare buffer. Nothing else is repaired, and no cell is added,
moved or resized. Every touched net then loses its wires and is routed again,
and the stage writes ``final.odb``, ``final.def``, ``final.v`` and
``final.gds`` before it extracts and reports the slack at each touched
endpoint. It stops with an error if the router leaves a violation, a cell
changed, or an endpoint of the change misses timing.

::

    make eco-metal ECO=eco/NAME
    make eco-signoff ECO=eco/NAME ECO_ONLY=frozen,goals,equiv,rtl

``ECO_START`` names another released build folder than ``build/flow``.
``make test-eco-metal`` shows that the stage refuses a mapping that turns a
spare over.
``make eco-signoff`` runs ``signoff/lionfish_cac_eco.toml`` on the ECO's
build folder, with the design, bench and synthesis of the patched copies and
``[frozen]`` against the released DEF. Each set of groups gets its own output
folder, and with ``ECO_ONLY`` empty the whole sign-off runs, which needs the
memory of the release's sign-off. ``make signoff`` builds every ECO that
stands in ``eco/`` after the release's own sign-off, signs it off whole and
flushes the scan chains of its netlist.
