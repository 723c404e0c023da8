channel-route-12
================

The partition with the record former's six-entry queue (commits cd62c90 and
831179b), built stage by stage with ``make channel-grt THREADS=10`` and
later stages, on a new build folder. channel-route-11's folder was kept
aside to read its ECO stage's shorts.

channel-route-11's shorts
-------------------------

Both Metal5 shorts of channel-route-11's ECO stage, and every one of the 10
markers that its route stage left, lay at the north edge of the lower
history SRAM (y = 527 to 529 um). The edge's ``VSS`` strap of the SRAM's
macro grid runs there from y = 527.58 to 529.18 um, 0.03 um past the
macro's edge at 529.15 um. ``net13651`` (an ECO split of a 0.3 pF net)
reached the row above the SRAM through Metal5 tracks at y = 524.16 to
526.26 um, between that strap and the next one down (521.58 to 523.18 um),
and crossed the strap with a wrong-way Metal5 jog to reach the row. Metal4 is
blocked over the macro, so those tracks are reachable only from the straps'
ends; global routing had put them in a routing cell that also held the row.
The global route stage now blocks Metal5 over each SRAM within 12 um of its
north and south edges (``SRAM_EDGE_BAND``, commit 04669c5).

Tree stage
----------

The first try (commit cd62c90, 60 um history row) floorplanned at 65.2%
effective utilization against channel-route-11's 63.8% (synthesis area
917,901 um2 against 897,982 um2 with the three-entry queue), and its tree
stage stopped in global routing::

    [ERROR GRT-0116] Global routing finished with congestion.
    capacity:12 usage:13 overflow:1  bbox = (1094.4000, 525.6000) - (1101.6000, 532.8000)

All six overflowing routing cells lay near the west end of the history row,
the row's only open end. The worst path after the tree came from the
history's fill level through the keep decision into the queue's slot data
(``u_history.level[9]`` to ``u_record_former.queue_q[5][56]``, -0.323 ns
with global routes), so the keep decision was taken off the queue's data
path (commit 831179b). With a 72 um row the tree stage passed once (commit
cd62c90), and with the RTL of 831179b it stopped again, in the repair after
its global route::

    [ERROR GRT-0232] Routing congestion too high.
    capacity:30 usage:31 overflow:1  bbox = (1094.4000, 576.0000) - (1101.6000, 583.2000)

At 84 um (commit 399dc82) the tree stage passed, but both pairs' lower
SRAMs moved down with the row, and the die-state row grew from 225.6 to
249.6 um. Global routing then missed setup by 0.850 ns after repair, beyond
the stage's gate of 0.300 ns::

    global route   slow setup WNS  -1.075 TNS    -41.79   hold WNS  -0.015 TNS     -0.02
    repaired       slow setup WNS  -0.850 TNS     -2.82   hold WNS   0.132 TNS      0.00

The worst paths ran through the die-state update (``u_decoder/dec_ce[2]`` to
``u_die_state/stored_change_elapsed[51]``, about 7 ns of logic) and ended in
a 0.135 pF wire: the last gate stood in the die-state row at (430, 457) um
and its flop below the lower die-state SRAM at (422, 257) um, so the wire ran
round the macro. The placement had split the update across the SRAM. The
die-state row now keeps its 225.6 um (``DIE_STATE_ROW``) and only the
history's lower SRAM moves down with its row.

Global route at commit 22e96b3
------------------------------

With the 84 um history row and the die-state row at 225.6 um, the tree stage
passed (repaired on global routes: setup -1.018 ns on a die-state path from
an SRAM capture register, hold +0.020 ns slow, -0.160 ns fast), and global
routing left no overflow with the Metal5 blockages at the SRAM edges::

    route: 8 Metal5 blockages along SRAM edges
    Total           928554        317005           34.14%             0 /  0 /  0
    global route   slow setup WNS  -1.268 TNS    -27.08   hold WNS  -0.024 TNS     -0.02
    repaired       slow setup WNS  -0.655 TNS    -10.96   hold WNS   0.147 TNS      0.00
    route: setup misses by 0.655 ns at global route, beyond the gate of 0.300 ns

The failing paths are again the die-state update into
``stored_change_elapsed[45..51]`` (-0.655 to -0.457 ns) and the SRAM capture
register ``sram_high_q[20]`` into ``update_state`` and ``chk_violation``
(-0.54 ns). The update's cone is split across the lower die-state SRAM:
``u_die_state/_12194_``, in the middle of the chain, stands below the SRAM
at (386, 257) um and drives 0.101 pF and 0.144 pF round the macro. The
placement estimates such a net as a straight line across the SRAM, so
neither timing-driven placement nor the repairs see the detour.

Tries that were not kept
------------------------

* Moving each register whose failing input's driver lies across an SRAM to
  that driver's side, in the global route stage, if its output had 1 ns to
  spare: 4 registers moved, and the stage ended at -0.693 ns, since the
  gates of the cone stayed split.
* A region for the 10,466 die-state cells over the die-state row and the
  gap between the pairs, which other cells could share: global placement
  diverged (reverted to an overflow of 0.195) and detailed placement could
  not place ``u_die_state/stage3[60]`` (DPL-0017).
* A 60 um history row with the pair 20 um from the east edge, so that the
  row opens at both ends: the tree stage's global routing overflowed in 17
  routing cells of the row, at both ends (``capacity:12 usage:13``), with
  setup -0.928 ns after repair on placement parasitics.

Not run
-------

Detailed routing, the ECO, final and views stages, the partition's
sign-off, the top and every own check of this layout. The next step is the
die-state placement: keeping its update cone on one side of the lower
SRAM, for example by a region for the die-state logic or by the
placement's view of the nets that cross a macro.
