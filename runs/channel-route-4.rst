channel-route-4: the ECO on sign-off's parasitics and Liberty
=============================================================

channel-route-3's routed database (``5_2_route.odb``, RTL of ad770e8) was
taken again from its ECO stage in ``build/``, on 6 threads, with the stages
of commit a7d5d10. The stages up to detailed routing were not run again:
their databases were kept and their content stamps written anew, since the
only change to their inputs since channel-route-3, in ``common.tcl``, moved
the top logic region's release and rebuild into procedures of their own,
which the partition (no region) runs to the same effect.

Cause and fix
-------------

channel-route-3's sign-off missed setup by 0.031 ns on one endpoint, where
the flow's final report had read +0.226 ns. Read on the same final layout:

::

    kit's Liberty (0.1.4), nominal capacitance (the flow):   +0.226 ns (final report)
    kit's Liberty (0.1.4), capacitance x 1.12:               -0.191 ns
    platform's Liberty (0.1.3), capacitance x 1.12:          -0.031 ns (sign-off: -0.031 ns)

Sign-off scales the extraction's capacitances by 1.12 at the slow corner and
0.88 at the fast one, and times the standard cells with the flow platform's
Liberty, not the kit's later copy. The ECO, final and view stages now read
both as sign-off does (``flow/scripts/parasitics.tcl``). In the ECO's first
try at the kit's Liberty, the freed scan enable's tree also came to -0.785 ns
at the scan flops' enable pins and held setup repair there; sign-off holds
scan_en constant in each mode, so the flow now keeps it out of setup repair.

::

    routed     slow setup WNS  -0.410 TNS     -0.41   hold WNS   0.194 TNS      0.00
    routed     fast setup WNS   1.986 TNS      0.00   hold WNS   0.022 TNS      0.00
    eco: 1 endpoints below the setup margin of 0.0 ns, 0 below 0 ns of hold
    eco: 42 nets changed and cleared for routing
    eco: 0 router violations, 0 antenna violations
    eco        slow setup WNS   0.025 TNS      0.00   hold WNS   0.195 TNS      0.00
    eco        fast setup WNS   1.986 TNS      0.00   hold WNS   0.051 TNS      0.00
    final: 0 router markers, 0 antenna violations
    final: 28773 cells without fill

The final stage's "scan free" line (-0.675 ns) still times setup from the
freed scan enable; the final stage was not changed in this run. The
abstract is the same as channel-route-3's; the timing views changed with
the layout and the Liberty.

Sign-off
--------

``signoff run signoff/lpa_channel.toml -j 4 --record``, with channel-route-3's
row for the setup miss still in ``signoff/pending``:

::

    PASS  electrical   19 of 19 items passed, 244 s
    FAIL  slack        42 of 43 items passed, 244 s
            fail pending/setup/*: nothing fails under the pending row lpa_channel:slack:setup/*: remove the row
    PASS  gatesim      24 of 24 items passed, 870 s
    PASS  lvs          11 of 11 items passed, 890 s
    PASS  drc          3 of 3 items passed, 896 s
    SIGNOFF FAIL lpa_channel (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Setup at the slow corner in func: +0.025 ns (``u_history.read_data_q[44]`` to
``u_history.rec_data[2]``), as the flow read it; hold +0.195 ns slow and
+0.051 ns fast. The row was then removed and the run repeated:

::

    PASS  electrical   19 of 19 items passed, 268 s
    PASS  slack        42 of 42 items passed, 269 s
    PASS  gatesim      24 of 24 items passed, 905 s
    PASS  drc          3 of 3 items passed, 950 s
    PASS  mutants      2 of 2 items passed, 984 s
    SIGNOFF PASS lpa_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` holds this run's figures. The layout picture
``runs/lpa_channel_route.png`` is of this final database.
