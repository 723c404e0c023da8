top-route-12: the top's ECO by pin slack, on top-route-11's routed database
===========================================================================

top-route-11 routed clean but missed setup by 0.090 ns after its ECO, on one
endpoint of the merge's comparisons. This run takes top-route-11's routed
database (``5_2_route.odb`` and its extraction, unchanged) through the new
ECO, then the final and GDS stages of commit 17e9e7e, in folders of their
own: the ECO at 7 threads, the final stage at 4. The ECO ran the script of
commit e215ab0 as it stood before its routing layers and miss count were
drawn out into procs of ``routing.tcl`` (the same commands; a start of the
committed script on the same database printed the same counts). Everything
before the ECO is top-route-11's. Its sign-off read the partition from
channel-route-5's hand-off folder.

Cause of top-route-11's miss
----------------------------

Read again on top-route-11's routed database and extraction, the path
through ``u_merge/_23644_`` (a ``sg13g2_nand3_1`` on 55 fF) to
``u_merge/ahead_of_next_q[11]`` already missed by 0.090 ns when the ECO
began; the worst path to the same endpoint, through another cone, missed by
0.166 ns. top-route-11's record guessed that the path met the margin at the
start and missed only after the ECO's own changes; that guess was wrong.
The ECO's weak-driver proc read only the worst path to each endpoint. It
buffered the drivers of the 0.166 ns path, and in each later pass the same
drivers read slower than before, since a driver's net keeps the extraction
of its whole old route until it is routed again (51 fF read on a 3 um net).
So every pass found the same path worst, buffered the same drivers once more
(the 87 buffers in chains of top-route-11), and never read the second path.

Changes (commits e215ab0 and 17e9e7e)
-------------------------------------

- The ECO takes every output of a single-strength gate whose own slack is
  below the 0.2 ns margin and whose net spans 100 um of pins or loads 30 fF,
  in one call, before any change (``buffer_weak_drivers ... pins`` in
  ``flow/scripts/weak_drivers.tcl``). Global routing keeps the path walk,
  since it estimates its wires again between its rounds; its figures are
  unchanged (the same global route stage on top-route-11's tree, 8 threads,
  gave the same repairs and +0.203 ns).
- The ECO stage runs in rounds: each round starts from the last one's
  database and extraction, and the make rule starts another while the
  extracted setup slack at the slow corner or the hold slack at either corner
  is below 0.01 ns (``ECO_SETUP_GOAL``, ``ECO_HOLD_GOAL``), at most three
  (``TOP_ECO_ROUNDS``). Each round writes ``5_3_eco_N.odb``, its extraction
  and its verdict, and copies its result to ``5_3_eco.odb``.
- The stages share procs for loading both corners, freeing the scan enable
  and the ECO's routing layers and miss count. On the same databases the
  partition's and the top's clock tree stages, and the top's global route
  stage, gave the same corner reports as before.

ECO
---

One round met the goal::

    routed 1       slow setup WNS  -0.329 TNS     -0.76   hold WNS   0.018 TNS      0.00
    routed 1       fast setup WNS   3.590 TNS      0.00   hold WNS  -0.043 TNS     -0.06
    eco: 17 endpoints below the setup margin of 0.2 ns, 3 below 0 ns of hold
    eco: 116 buffers ahead of long nets of single-strength gates
    eco: 65 resized and 243 new cells, 6023 unchanged neighbours free to shift
    eco: 1 resized cells moved over 20 um and were put back, 26 neighbours free to shift
    eco: 817 cells moved in legalization, the farthest by 75.60 um
    eco: 2009 nets changed and cleared for routing
    eco: antenna repair, round 1
    eco: antenna repair, round 2
    eco: 0 router violations, 0 antenna violations
    eco 3          slow setup WNS   0.113 TNS      0.00   hold WNS   0.129 TNS      0.00
    eco 3          fast setup WNS   3.551 TNS      0.00   hold WNS   0.038 TNS      0.00
    eco: round 3 meets the goal: setup 0.113 ns at the slow corner (goal 0.010), hold 0.038 ns (goal 0.010)

The "3" in the last three lines is the fault that 17e9e7e fixes: the
antenna loop reused the round's variable after the round's file names were
set, so the files are round 1's and only these labels are wrong. The 243 new
cells are the 116 weak-driver buffers and 127 hold buffers (hold repair to
its 0.05 ns margin, mostly on ``rec_data`` outputs and scan inputs). The
``sg13g2_nand3_1`` of top-route-11's miss has its buffer. Setup repair read
-0.463 ns before it began and stopped at -0.322 ns on the extraction of the
old routes, since each buffered driver's net still carries its old wire;
routed and extracted, the same database read +0.113 ns. The ECO took 56
minutes.

A second round, run with the script of 17e9e7e as a test of the round rule
on this round's result (3 threads, not part of the run, which needed no
second round), started from ``5_3_eco_1`` with 2 endpoints below the margin,
buffered the weak drivers that had fallen below it, and after its routing
read setup +0.218 ns and hold +0.140 ns slow and +0.050 ns fast.

Final stage and sign-off
------------------------

::

    final: 0 router markers, 0 antenna violations
    function       slow setup WNS   0.113 TNS      0.00   hold WNS   0.129 TNS      0.00
    function       fast setup WNS   3.549 TNS      0.00   hold WNS   0.038 TNS      0.00
    final: 42299 cells without fill

The worst setup path is ``u_merge/entry_in[50]`` to
``u_merge/ahead_of_next_q[0]`` (+0.113 ns); the next,
``u_merge/g_queue[0].g_slot[0].slot_entry_q[57]`` to ``u_merge/ahead[14]``
(+0.147 ns).

``signoff run signoff/lpa_top.toml -j 4`` on this layout, with the pending
list of 17e9e7e, passed 31 checks, DRC among them, and failed only slack,
because
that list still held the row for top-route-11's miss ("nothing fails under
the pending row lpa_top:slack: remove the row"; 39 of 40 items passed).
With the row removed, ``signoff run --only slack --record`` read slack PASS
(39 of 39 items, setup +0.113 ns, hold +0.038 ns) and wrote the two slack
figures into ``runs/signoff.csv``. The run's other checks:

::

    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  faults       3 of 3 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF FAIL lpa_top (not signed off): 31 passed; failed: slack; not applicable: lock, frozen

Own checks on this layout
-------------------------

::

    phy_keepout: the nearest u_sequencer/wire1964 (sg13g2_buf_8) 20.16 um from the PHY outline
    phy_keepout: the nearest shape of a net without a PHY pin is u_sequencer/_0429_ via Metal2-Metal3, 20.27 um from the PHY outline
    phy_keepout: pass
    phy_keepout_faults: 9 passed, 0 failed
    flat: func slow setup worst slack 0.109 ns, TNS 0.000 ns
    flat: func slow hold worst slack 0.129 ns, TNS 0.000 ns
    flat: func fast setup worst slack 4.859 ns, TNS 0.000 ns
    flat: func fast hold worst slack 0.038 ns, TNS 0.000 ns
    flat: 4 passed, 0 failed
    skew: slow corner, worst 0.090 ns against a limit of 0.600 ns
    skew: fast corner, worst 0.492 ns against a limit of 0.600 ns
    scan: 21 passed, 0 failed (lpa_top, 24,283 scan flops, the partitions' netlists in place)

What failed or went unchecked
-----------------------------

- This run was reached in steps: top-route-11's stages up to detailed
  routing (8 threads), then this ECO at 7 threads. It is not the clean
  ``make signoff`` that the README's table names.
- The record's figures other than the two slacks stand from top-route-11.
  The full sign-off's record check, run after the two were renewed, passed
  (18 of 18 figures within 2%): cell area 855,300 um2, wire length
  4,483,800 um, power 251.27 mW.
- The TopMetal2 spacing, PHY supply and floorplan checks were not run on
  this layout.
