top-route-8: the top at sign-off's corner capacitances
======================================================

The top of commit 20ebd8e was run from the floorplan on 7 threads in a
separate build folder, on channel-route-4's views (RTL of ad770e8, synthesis
of top-route-7). What changed against top-route-7: every estimate and
extraction is read at sign-off's capacitance factor for its corner (1.12
slow, 0.88 fast), repairs hold slews 50% below limit, clock nets over 8
sinks are split after the tree builder, scan_en is kept out of setup repair
(sign-off holds it constant in both modes), and global-route setup repair
keeps 0.2 ns of margin.

::

    place: top logic region 847881 um2 free, 572842 um2 of cells, utilization 67.6%
    place: 38780 cells of the top's own logic, 10689 of them buffers
    cts: clknet_0_apb_clk drove 16 sinks, now 2 buffers of sg13g2_buf_16     (and 15 gated nets of the merge)
    clock tree   slow setup WNS   0.292 TNS      0.00   hold WNS   0.156 TNS      0.00
    clock tree   fast setup WNS   3.293 TNS      0.00   hold WNS   0.050 TNS      0.00
    cts: PHY to partition clock skew 0.440 ns against a limit of 0.600 ns, met, with 3 balance cells
    global route   slow setup WNS  -0.447 TNS     -5.17   hold WNS   0.065 TNS      0.00
    repaired       slow setup WNS   0.201 TNS      0.00   hold WNS   0.183 TNS      0.00
    repaired       fast setup WNS   3.288 TNS      0.00   hold WNS   0.045 TNS      0.00
    detailed route slow setup WNS  -0.410 TNS     -1.70   hold WNS   0.139 TNS      0.00
    detailed route fast setup WNS   3.469 TNS      0.00   hold WNS   0.005 TNS      0.00

Global routing ended with no overflow (5.62 m of wire). Setup read 0.61 ns
worse on the extraction after detailed routing than on global routes, at
the same capacitance factor: the estimate scales the platform's per-layer
capacitance, which takes no coupling, and the extraction's coupling is what
the scaling weighs most.

ECO stage
---------

The ECO was run three times on the same routed database, each time from
the stage's start:

.. list-table::
   :header-rows: 1

   * - Commit
     - Legalization of the ECO's cells
     - Cells moved (farthest)
     - Slow setup after the ECO (TNS)
   * - 20ebd8e
     - every unchanged cell locked
     - two upsized gates of the worst path moved 58 and 68 um
     - -0.650 ns (-1.19)
   * - ba2cc6b
     - neighbours within 10 um of every new or resized cell free; within 20 um failed (DPL-0036), then the wide legalization of the other stages
     - 144 (60.96 um, a hold buffer)
     - -0.175 ns (-0.35)
   * - d067e89
     - neighbours of resized cells only; resized cells moved over 20 um put back (none)
     - 54 (60.96 um, a hold buffer)
     - -0.230 ns (-0.29)

The repair itself reached -0.019 ns before legalization each time. Commit
fa784e7 frees the neighbours of new and resized cells alike, legalizes as
the other stages do and keeps the put-back of d067e89; it was run once more
on the routed database on 7 threads, and this database is the one that was
signed off:

::

    eco: 11 resized and 28 new cells, 856 unchanged neighbours free to shift
    eco: 109 cells moved in legalization, the farthest by 60.96 um
    eco: 305 nets changed and cleared for routing
    eco: 0 router violations, 0 antenna violations
    eco        slow setup WNS  -0.162 TNS     -0.22   hold WNS   0.155 TNS      0.00
    eco        fast setup WNS   3.406 TNS      0.00   hold WNS   0.009 TNS      0.00
    final: 0 router markers, 0 antenna violations
    final: 45138 cells without fill

The 60.96 um move is a hold buffer beside a partition's pin; no resized cell
moved over 20 um.

Sign-off
--------

``signoff run signoff/lpa_top.toml -j 8 --record`` on this database, with
the rows for slews and fanouts taken out of ``signoff/pending`` first (a
run on the ECO of ba2cc6b, stopped during drc, had passed both):

::

    PASS  electrical   19 of 19 items passed, 112 s
    OPEN  slack        38 of 39 items passed, 113 s
            fail setup/func/slow_1p08V_125C: -0.16221 ns (at least 0), u_merge/arrive_record_q[230]$_DFF_PN0_/Q to u_merge/upper_next_q[29]$_DFFE_PN0P_/D; 2 of 11310 endpoints miss, by 0.215 ns in all
    PASS  clocks       16 of 16 items passed, 199 s
    PASS  gatesim      24 of 24 items passed, 324 s
    PASS  routing      6 of 6 items passed, 390 s
    PASS  lvs          11 of 11 items passed, 723 s
    PASS  drc          3 of 3 items passed, 1708 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN lpa_top (not signed off): 30 passed; open: slack; not applicable: frozen, faults, record

Sign-off read setup as the flow did (-0.162 ns). The miss runs from an
arrival register of the merge through nine levels of NAND and NOR gates of
drive 1 and 2 to the next cycle's bound; its launch clock arrives 0.23 ns
after its capture clock.

Own checks on this database and channel-route-4's
-------------------------------------------------

::

    scan: lpa_top passes                      (21 of 21 chains)
    flat: FAIL: func slow: setup misses by 0.162 ns
    flat: func slow hold worst slack 0.155 ns, TNS 0.000 ns
    flat: PASS func fast                      (hold +0.021 ns)
    flat: PASS shift slow
    flat: PASS shift fast
    skew: slow corner, worst 0.157 ns against a limit of 0.600 ns
    skew: fast corner, worst 0.483 ns against a limit of 0.600 ns

Hold from the PHY to the partitions' beat registers, queried in the flat
session at the fast corner: +0.965 ns (``u_channel1/beat_data_q[11]``).
The picture ``runs/lpa_top_route.png`` is of this final database.
