Shift-mode hold and port buffers
================================

Runs: ``signoff run signoff/lionfish_cac.toml --only
slack,clocks,electrical,crossings`` on the first routed layout of the new
stages (``6efea29``), then the same run without clocks after the fix.

The flow repaired timing in functional mode alone. There, the scan inputs
are bounded by ``set_max_delay`` without a hold check, so the chains' first
flops were never repaired for hold. In shift mode ``scan_in`` has a budget
of 0 ps at the mean clock arrival, and each port ran straight into its
flop's scan input::

    fail hold/shift/SS: -0.058856 ns, scan_in[6] to u_axis_out.g_entry[5].word[16]$_SDFF_PP0_/SI;
         8 of 18408 endpoints miss, by 0.4324 ns in all
    fail port_buffers: 26 ports meet logic with no buffer or pad between: m_axis_tready,
         s_axis_tdata[16], s_axis_tdata[26], s_axis_tdata[32], s_axis_tdata[39] and 21 more

Functional timing was met at every corner (setup +21.9 ps at SS, hold
+9.2 ps at FF), and the clocks check passed: mean insertion 237 ps at SS,
skew 24 ps, the worst port register 13.7 ps from the mean and clock slew
33.6 ps.

Two changes followed. From the tree on, every stage reads both SDCs as modes
(``func`` at SS and FF, ``shift`` at SS and FF), so that repair sees the shift
paths too. Before the tree, ``buffer_ports`` puts a BUFx2 on each port that
switches (76 inputs and 74 outputs); the clock ports and ``scan_en``, held in
both modes, are left out.

==========================  ============  ===========
sign-off figure             before        after
==========================  ============  ===========
setup slack, func SS, ps    +21.9         +38.9
hold slack, func FF, ps     +9.2          +6.9
hold slack, shift SS, ps    -58.9         +27.1
hold slack, shift FF, ps    -43.3         +6.9
slack items                 33 of 36      36 of 36
electrical items            12 of 13      13 of 13
crossings items             2 of 6        7 of 10
==========================  ============  ===========

The four crossing entries for the synchronizers and the qualified holding
register now pass. The three that still fail predate these runs: the two
shift-mode entries for the reset pins match nothing, since sign-off searches
no crossings in shift mode, and neither does ``static/scan_in*`` in
functional mode, where ``scan_en`` holds every scan input unread. They are
listed in ``signoff/pending``.
