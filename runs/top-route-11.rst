top-route-11: the top mapped for speed, on calibrated wire estimates
====================================================================

The top was built again from its synthesis on channel-route-5's final
views, 8 threads, in ``build/lpa_top``, with the RTL of ad770e8 unchanged.
top-route-10 had missed setup by 1.006 ns after its ECO, on the merge's time
rebuild and the sequencer's counters, and one clock pin's slew. Four causes
were read from its paths and the measured wires, and each fix is in the
flow (commits e8d40b5, 4906361 and 2fdf748).

Synthesis: the area script's depth
----------------------------------

On top-route-10's worst path (``u_merge/arrive_record_q[38]`` to
``u_merge/upper_next_q[119]``) the rebuild's 30-bit increment ran as a chain
of alternating ``sg13g2_nor3_2`` and ``sg13g2_nand4_1`` gates behind the
mux of its two sources, and the sequencer's path from ``stage[0]`` to its
counters crossed a chain of eight ``sg13g2_nand2_1``. abc's area script
recovers area in each module up to the depth of its deepest cone, so the
merge's and the sequencer's cones all came out about as deep as their
deepest. The top was synthesized with both of the flow's abc scripts and
timed without wires (slow corner, 10 fF on every net, ideal clocks):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - area script: slack, gates
     - speed script: slack, gates
   * - ``u_merge/upper_next_q`` (time rebuild)
     - 1.135 ns, 26
     - 1.952 ns, 23
   * - ``u_merge/ahead_of_next_q`` (comparisons)
     - 1.292 ns, 36
     - 2.157 ns, 18
   * - ``u_sequencer/stage``
     - 0.898 ns, 28
     - 2.880 ns, 17
   * - ``u_sequencer/elapsed_q``
     - 1.428 ns, 35
     - 2.689 ns, 18
   * - kit cells in the netlist
     - 29,575
     - 27,190

The top now maps with the speed script (``flow/lpa_top/config.mk``). Its
own logic is 24,573 cells without buffers against 28,091, the merge 19,751
against 21,927 (``python3 scripts/merge_cells.py``), but the region's cell
area with scan flops rose from 469,944 to 494,533 um2, since the speed
script picks larger gates.

Floorplan: the die area goal
----------------------------

At 53% that area needs a spine of 634.6 um, 168 rows, and a die of
8,309,636 um2, over the goal of 8,300,000 um2. The floorplan now gives up
whole rows until the die is within ``DIE_AREA_MAX``:

::

    floorplan: spine cut by 1 rows to hold the die within 8300000 um2, the region filled to 53.3%
    floorplan: top logic region needs 494533 um2 of cells, 1518.2 um long, 634.6 um tall at 53%
    floorplan: spine 631.26 um tall (at least 499.54 um for the PHY and the egress pairs), from 842.94 to 1474.20 um
    floorplan: die 3580.32 x 2317.14 um, 8296103 um2, aspect 1.545:1, 39.92 um between the west and east partitions

The region's 53.3% lies within the floorplan check's tolerance of 3 points.

Placement and clock tree
------------------------

Placement (density 0.50, as in top-route-10) read +0.131 ns at its worst
endpoint after repair with its 0.3 ns margin, now on the merge's
comparisons (``occupied_q[8]`` to ``ahead[11]``) rather than the
sequencer; 3,151 of the region's cells lie outside its box (3,345 before)
and the region is filled to 64.5% (64.6%).

The clock tree stage moved 24 sinks that lay over ``CLOCK_REACH`` (400 um)
from their leaf buffer onto 14 buffers of their own (commit 4906361; on
top-route-10's routed tree 326 sinks lay over 200 um, 37 over 400 um and 26
over 500 um, and only the one at 874 um missed its slew). Setup after the
tree's repair:

::

    top-route-10  clock tree     slow setup WNS  -0.863 TNS    -24.63   hold WNS   0.093 TNS      0.00
    top-route-11  clock tree     slow setup WNS  -0.275 TNS     -1.05   hold WNS   0.051 TNS      0.00
    cts: PHY to partition clock skew 0.292 ns against a limit of 0.600 ns, met, with 2 balance cells

The merge's slot and store flops, behind their clock gates, take their clock
about 0.5 ns after the merge's other flops (median 3.27 against 2.74 ns at
the slow corner on placement estimates): the flops of one slot lie over up
to 1,900 um of the spine, and each gated tree is as deep as that span. This
skew stands against the comparisons that the slots launch. The tree
builder's ``-balance_levels`` is obsolete in this tool and changed nothing;
no other remedy was tried.

Global routing: the estimates and the weak drivers
--------------------------------------------------

``make wire-calibration`` compared each of top-route-10's 42,300 signal
nets' wire capacitance on its global routes with its extraction after
detailed routing. The extraction read 1.18 times the estimate in all, and
the error grew with length and lay on Metal5, whose capacitance in the
platform's ``setRC.tcl`` is under half the fitted value:

::

    class                    nets  sum ext/est   median     p10     p90
    HPWL <20                12766        0.628    0.622   0.325   0.972
    20-100                  17795        0.911    0.872   0.649   1.125
    100-300                  9707        1.262    1.153   0.897   2.070
    300-1000                 1922        1.552    1.626   0.983   2.382
    >1000                     110        1.443    1.689   0.877   2.137
    fit (pF/mm)   Metal2 setRC 0.169, extraction 0.131 on global-route lengths (0.138 on routed)
                  Metal5 setRC 0.0857, extraction 0.203

With Metal2 and Metal5 set to the fits, the same estimate read 1.007 of the
extraction in all and 0.94 to 1.04 by length class above 100 um. The route
and ECO stages now set those two layers (``flow/scripts/calibration.tcl``);
the gap between global and detailed routing on top-route-10 (+0.146 to
-0.803 ns) had come from this under-estimate.

On the calibrated estimates, global routing failed its gate twice:

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Repaired setup at the slow corner
   * - 1
     - calibrated estimates
     - -0.649 ns: repair stopped on the merge's comparisons, where a
       ``sg13g2_o21ai_1`` and a ``sg13g2_nand3_1`` in a row drove 60 and 69
       fF with 0.81 and 1.23 ns; the kit makes neither in a stronger size,
       and repair found no move for them
   * - 2
     - before each repair round, buffer the nets of single-strength gates
       on failing paths whose pins span 100 um or more, as the ECO did
     - -0.363 ns: the proc also put ``sg13g2_buf_4`` after the repair's own
       ``sg13g2_buf_16`` wire buffers (their largest size), and missed a
       ``sg13g2_nand4_1`` on 53 fF between pins under 100 um apart
   * - 3
     - the proc leaves buffers and inverters out and also takes nets of 30 fF
       or more
     - +0.203 ns, hold +0.099 ns slow and +0.050 ns fast, no overflow

In try 2 the timer stopped on the new nets (EST-0104, inconsistent
parasitics state) until the parasitics were estimated from placement once
and then from the global routes again; the stage does that after the
buffers' incremental route.

::

    global route   slow setup WNS  -0.949 TNS     -8.42   hold WNS   0.047 TNS      0.00
    repair round 1 slow setup WNS  -0.948 TNS     -6.41   hold WNS   0.047 TNS      0.00
    route: 67 buffers ahead of long nets of single-strength gates
    repair round 2 slow setup WNS  -0.086 TNS     -0.11   hold WNS   0.099 TNS      0.00
    route: 13 buffers ahead of long nets of single-strength gates
    repaired       slow setup WNS   0.203 TNS      0.00   hold WNS   0.099 TNS      0.00
    repaired       fast setup WNS   3.519 TNS      0.00   hold WNS   0.050 TNS      0.00

Global routing left no overflow (38.0% of the capacity used in all).

Detailed routing
----------------

::

    route: 0 unrouted nets, 6 router violations, 0 antenna violations
    detailed route slow setup WNS  -0.329 TNS     -0.76   hold WNS   0.018 TNS      0.00
    detailed route fast setup WNS   3.583 TNS      0.00   hold WNS  -0.057 TNS     -0.07

Setup lost 0.53 ns from global to detailed routing, against 0.95 ns in
top-route-10 on the uncalibrated estimates. The worst path
(``u_merge/arriving_q[6]`` to ``u_merge/ahead[13]``) again runs through
single-strength ``sg13g2_o21ai_1`` gates on 40 to 58 fF. The six markers are
the known Metal3 spacing between ``nand_dqs_c[1]`` and the keep-out's south
strip at the die edge, which the ECO clears by cutting the strips back to
the PHY's west edge.

ECO
---

The ECO ran three times on the same routed database, each time with one
change to the stage:

.. list-table::
   :header-rows: 1

   * - Try
     - ECO settings
     - Result after the ECO's routing and extraction
   * - a
     - setup margin 0.0 ns, one pass of weak-driver buffers (25 buffers, 12
       resized cells)
     - -0.099 ns (TNS -0.10), hold +0.113 ns slow and +0.046 ns fast: a
       ``sg13g2_nand3_1`` on 55 fF (``u_merge/_23644_``, 0.84 ns) on a path
       to ``u_merge/ahead_of_next_q[11]`` (read as meeting setup when the
       stage began; top-route-12 found it 0.090 ns short on the routed
       database)
   * - b
     - setup margin 0.2 ns, as in global routing (41 buffers, 61 resized)
     - -0.102 ns (TNS -0.10), hold +0.105 and +0.038 ns: the same gate
       unbuffered
   * - c
     - up to four passes of weak-driver buffers, since each pass reads only
       the worst path to each endpoint (128 buffers, 120 resized, 2,293 nets
       rerouted)
     - -0.090 ns (TNS -0.09), hold +0.124 ns slow and +0.039 ns fast, 0
       router markers, 0 antennas; the same gate unbuffered

The passes of try c did not reach that gate: each later pass buffered again
the 29 drivers that the first pass had buffered, because the net between a
driver and its new buffer keeps the extraction of its old route (46 to 54 fF
read on a 3 um net), so that the worst path to each endpoint stayed the one
already buffered. Those 87 extra buffers stand in chains behind their
drivers on the final layout (see What was tried and not kept).

::

    eco: 17 endpoints below the setup margin of 0.2 ns, 3 below 0 ns of hold
    eco: 128 buffers ahead of long nets of single-strength gates
    eco: 120 resized and 255 new cells, 5632 unchanged neighbours free to shift
    eco: 904 cells moved in legalization, the farthest by 75.60 um
    eco: 12 keep-out obstructions cut back to the PHY's west edge
    eco: 0 router violations, 0 antenna violations
    eco            slow setup WNS  -0.090 TNS     -0.09   hold WNS   0.124 TNS      0.00
    eco            fast setup WNS   3.551 TNS      0.00   hold WNS   0.039 TNS      0.00
    final: 0 router markers, 0 antenna violations

Hand-off and sign-off
---------------------

``make handoff`` wrote the hand-off folder from these databases, and
``signoff run signoff/lpa_top.toml -j 8 --record`` read the partition's
views and GDS from it:

::

    OPEN  slack        38 of 39 items passed, 121 s
        fail setup/func/slow_1p08V_125C: -0.089622 ns (at least 0), u_merge/g_queue[3].g_slot[1].from_above$_DFF_PN0_/Q to u_merge/ahead_of_next_q[11]$_DFF_PN0_/D; 1 of 11309 endpoints miss, by 0.08962 ns in all
    FAIL  clocks       16 of 17 items passed, 246 s
        fail pending/slew/*: nothing fails under the pending row lpa_top:clocks:slew/*: remove the row
    PASS  power        4 of 4 items passed, 314 s
    PASS  ir           4 of 4 items passed, 645 s
    PASS  lvs          11 of 11 items passed, 808 s
    PASS  drc          3 of 3 items passed, 1920 s
    SIGNOFF FAIL lpa_top (not signed off): 30 passed; failed: clocks; open: slack; not applicable: frozen, record

The clock slew that top-route-10 missed now passes (worst clock pin 107.02
ps against 150 ps at the typical corner), so the pending row for it was
stale and is removed; ``signoff run --only clocks,slack`` then read clocks
PASS (16 of 16) and slack OPEN. Power is 251.3 mW and the worst static
drop 0.44% (VDD). ``runs/signoff.csv`` holds the run's figures for
``lpa_top``.

The one miss is the path of ECO try c. Its endpoint,
``u_merge/ahead_of_next_q[11]``, lies at x = 2089 um, 914 um east of the
``sg13g2_nor4_2`` that drives it at x = 1175 um, behind a weak-driver buffer
and three of repair's wire buffers; the placer put the flop nearer its loads
than its cone, and the timing-driven placer that might weigh the two has
crashed on this design (top-place-6).

Own checks on the final layouts
-------------------------------

::

    check_top_floorplan: all targets met (region 53.7% at the floorplan, die 8296103 um2, aspect 1.545:1, channels 39.92 um)
    check_tm2_spacing: pass, no TM2.bR violation (closest wide pair 10.000 um)
    phy_supply: ok vdda drop 1.459 mV at 40.0 mA (limit 24.0 mV), 4.00 mA/um (limit 16), on 6_final.odb
    phy_keepout: the nearest u_sequencer/wire1964 (sg13g2_buf_8) 20.16 um from the PHY outline
    phy_keepout: the nearest shape of a net without a PHY pin is u_sequencer/_0429_ via Metal2-Metal3, 20.27 um from the PHY outline
    phy_keepout: pass
    phy_keepout_faults: 9 passed, 0 failed
    skew: slow corner, worst 0.081 ns against a limit of 0.600 ns
    skew: fast corner, worst 0.489 ns against a limit of 0.600 ns
    flat: func slow setup worst slack -0.090 ns, hold +0.132 ns: FAIL
    flat: func fast setup +4.861 ns, hold +0.039 ns: PASS
    flat: shift slow and fast: PASS (hold +0.132 and +0.039 ns)
    scan: chain 16, 1250 flops ... chain 20, 97 flops: 21 passed, 0 failed (the partitions' netlists in place)
    scan: lpa_channel passes; scan: lpa_top passes

What was tried and not kept
---------------------------

- The tree builder's ``-balance_levels`` option, against the 0.5 ns by
  which the gated slot and store clocks trail the merge's other flops, on a
  copy of the placed database: the tool calls the option obsolete and
  built the same trees (clock tree stage -0.275 ns either way).
- The proc of weak-driver buffers passing over a driver that already drives
  only such buffers, and reading up to five paths to each endpoint, in a
  fourth ECO on a copy of the same routed database (4 threads): 51 buffers
  and no chains, but setup read -0.185 ns (TNS -0.19) after the ECO's
  routing, on the same endpoint, and ``u_merge/_23644_`` still had no
  buffer. Why that gate is never taken was not found: the likeliest cause is
  that its path meets the 0.2 ns margin when the stage begins and only
  misses once the stage's own changes are legalized and routed, which no
  pass sees. The change was not kept, and the flow of commit 0c48978 made
  every figure here.
  That guess was wrong: top-route-12 read the path already 0.090 ns short
  on this run's routed database, behind a worse path to the same endpoint,
  and found the cause in the passes (see top-route-12).

What failed or went unchecked
-----------------------------

- ``lpa_top`` misses setup at the slow corner by 0.090 ns on one endpoint
  and is not signed off; flat timing fails on the same miss.
- The ECO leaves 87 buffers in chains behind 29 drivers (see ECO). They
  cost area and a little delay; every check but the setup miss passes with
  them.
- The gated slot and store clocks of the merge arrive about 0.5 ns after
  its other flops. On the missing path the launch flop takes its clock
  0.25 ns after the capture flop (2.776 against 2.525 ns at the slow
  corner).
- Every figure here comes from ``build/`` stage by stage at 8 threads (the
  fourth ECO at 4 threads on a copy); ``make signoff`` from a clean checkout
  was not run.
- The route stage still draws the keep-out's north and south strips from the
  die edge and the ECO cuts them back (six markers after detailed routing,
  none after the ECO), as in top-route-10.
