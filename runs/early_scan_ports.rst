Scan ports in functional mode
=============================

Runs: ``make early`` on the placed DEF of commit ``c388cb0``, then the CI
run on a clean clone of ``d0624fc``.

Early sign-off failed on the scan ports
---------------------------------------

The functional SDC gave the scan ports the stream budgets (424 and 377 ps)
and the ring budget for chain 7. On the synthesized netlist the scan ports
drive nothing, so the early run passed there; on the stitched layout it
failed::

    FAIL  sdc          19 of 21 items passed
          fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: no [[timing.port]] gives input_ns
          fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 4 more: no [[timing.port]] gives output_ns

The specification gives the scan ports a budget only in shift mode, and in
functional mode ``scan_en`` is 0, so no flop takes a scan input. The ports
are now bounded by one core period with ``set_max_delay`` and have no hold
check, each with its reason in the SDC, and ``scan_in`` is listed as a static
crossing in functional mode. The early run then passed sdc (21 of 21),
constrained (19 of 19) and exceptions (3 of 3).

CI's own check then stopped placement
-------------------------------------

The flow's check for unconstrained endpoints accepted only the first stages
of the two reset synchronizers by name, so with the scan inputs now
unclocked the CI run stopped::

    Error: 8 unconstrained endpoints, such as u_axis_out.g_entry[5].word[16]$_SDFF_PP0_/SI

The check now traces each unconstrained endpoint's fan-in and accepts it only
when every path starts at an input that the SDC bounds by ``set_max_delay``
(``rst_n``, ``cfg_rst_n``, ``scan_in``). On the placed design it then
accepts the 10 such endpoints and nothing else. With an SDC that drops
``s_axis_tvalid`` from the input budget it stops as it should::

    Error: 1 unconstrained endpoints, such as wake$_DFF_P_/D

The CI run on ``6efea29`` passed in 11 minutes 22 seconds.

=========================  ========  ========
figure                     c388cb0   6efea29
=========================  ========  ========
early sdc items            19 of 21  21 of 21
placed cells (no taps)     48,720    48,617
worst setup slack, ps      +17.7     +17.8
rf_read slack, ps          +24.6     +75.4
hold slack (ideal), ps     -10.1     +1.9
overflow estimate, tracks  188       227
=========================  ========  ========
