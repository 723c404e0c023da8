top-route-10: the top routed on the second floorplan
====================================================

The top was taken from its floorplan to GDS on channel-route-5's final views,
8 threads, in ``build/lpa_top``. The partition's views were written again
with the abstract described below; their timing views did not change. Four
causes stood between the placed top of top-place-6 and detailed routing. Each
was found from the paths and the congestion report of a global route, and
each fix is in the flow.

The partition's abstract took the channel's margins
---------------------------------------------------

On channel-route-5's final views global routing read -11.08 ns of setup and
-5.74 ns of hold at the slow corner, on 3 and 60-odd endpoints, with no
overflow. The balance cells' nets, marked as clock nets since the previous
record, changed nothing: the same 2,437 diodes and the same figures. The
worst paths ran through two nets of about 1 pF:

::

    1    1.005   19.422   12.225   12.736 ^ u_apb_slave/_316_/Y (sg13g2_nor3_1)
    2    1.170    0.112    0.267    1.133 ^ clkbuf_0_apb_clk/X (sg13g2_buf_16)
                  9.246    4.872    6.124 ^ clock_split_1_/A (sg13g2_buf_16)

Their guides spanned x = 0 to 1807 um and reached the die's north edge: 109
nets, nearly all of the APB and its clock, went round a partition instead of
down the 39.92 um channel. ``write_abstract_lef -bloat_occupied_layers``
blocks each layer over the box of all its shapes; the routed partition has
927 shapes in the 10 um margins beside its core (wires to its ports and at
its west edge), so its abstract blocked x = 0.815 to 1749.745 um, where the
placed partition's had blocked 10.08 to 1740. The top had lost both 10 um
margins along the channel. The abstract now blocks each layer over the core's
width and each margin shape on its own (``flow/scripts/channel_views.tcl``).

The PHY's keep-out
------------------

On the first floorplan's final layout ``make check-phy-keepout`` found 33
shapes of nine nets without a PHY pin inside the keep-out, up to 7.7 um in,
beside repair buffers at its edge. The global route stage now closes the
keep-out with routing obstructions: the north, south and west strips on
every signal layer, the east strip on every layer but Metal3 and Metal5,
the layers of the PHY's pins. With the probe pins as floorplanned, 112 of
128 lay within 20 um above or below the PHY, inside the closed strips, and
global routing overflowed by 1,704 and then, with those two layers left open
in the north and south strips, by 308, every overflow on a probe net. The
floorplan now puts the probe pins above and below the keep-out (y = 1368.78
to 1447.74 and 842.94 to 928.78), and the floorplan check fails on a probe
pin in the keep-out (112 of 128 on the previous floorplan's database).

Repair on global routes
-----------------------

With those fixes, global routing left no overflow and read -1.175 ns of
setup before repair. Setup repair ended at +0.046 ns on its own estimates,
but once the incremental route had routed the nets it changed, the merge's
time rebuild read -0.623 ns (``arrive_record_q[38]`` to
``upper_next_q[116]``), beyond the gate of -0.1 ns. Repair times the nets
that it changes on placement estimates. The stage now repairs twice, the
second time on the incremental route's wires, and legalizes only the new and
resized cells with their neighbours within 10 um (the first legalization had
moved cells of the whole design):

::

    repair round 1 slow setup WNS  -1.175 TNS     -5.24   hold WNS  -0.032 TNS     -0.03
    repair round 2 slow setup WNS  -0.306 TNS     -0.31   hold WNS   0.106 TNS      0.00
    repaired       slow setup WNS   0.146 TNS      0.00   hold WNS   0.106 TNS      0.00
    repaired       fast setup WNS   3.500 TNS      0.00   hold WNS   0.051 TNS      0.00

That was tried first on a copy of the tree's database at 6 threads, and the
8-thread run in ``build/lpa_top`` gave the same figures.

Detailed routing
----------------

Detailed routing left no unrouted net, no antenna and six router markers,
all on one probe net (below), and on the extraction setup fell well below
the global route's figure:

::

    route: 0 unrouted nets, 6 router violations, 0 antenna violations
    detailed route slow setup WNS  -0.803 TNS    -44.05   hold WNS  -0.065 TNS     -0.14
    detailed route fast setup WNS   3.493 TNS      0.00   hold WNS  -0.057 TNS     -0.18

The worst paths run from the sequencer's ``stage[0]`` to its counters and
from the merge's arrival registers to its time rebuild, through gates that
the kit makes in one drive strength or that are at their largest size,
driving routed nets of 70 to 110 fF (``u_sequencer/_1970_``, a
``sg13g2_nand3_1``, took 1.39 ns on 261 um of pins). These are the nets the
ECO buffers at their drivers.

The six markers are Metal3 spacing between the wire of ``nand_dqs_c[1]`` and
the keep-out's south strip: the pin lies 0.06 um below the strip, at the die
edge. The strips began at the die edge, 20 um west of the PHY. The ECO now
cuts the north and south strips back to the PHY's west edge before it
routes (12 obstructions), since the corners between the die edge and the PHY
hold only the edge margin and the probe pins' wires. The route stage still
draws them from the die edge, so a rebuild meets the same six markers and the
ECO clears them the same way.

ECO and final
-------------

The ECO buffered 64 nets of single-strength or largest-size gates on failing
paths, sized 163 cells, added 89 hold buffers and routed clean; the final
stage read the same figures:

::

    eco: 64 buffers ahead of long nets of single-strength gates
    eco: 163 resized and 153 new cells, 7387 unchanged neighbours free to shift
    eco: 998 cells moved in legalization, the farthest by 120.54 um
    eco: 12 keep-out obstructions cut back to the PHY's west edge
    eco: 0 router violations, 0 antenna violations
    eco            slow setup WNS  -1.006 TNS    -25.94   hold WNS   0.125 TNS      0.00
    eco            fast setup WNS   3.529 TNS      0.00   hold WNS   0.034 TNS      0.00
    final: 0 router markers, 0 antenna violations

The sequencer's counters gained 0.23 ns, but the merge's time rebuild lost
about 0.2 ns: its worst path (``arrive_record_q[38]`` to
``upper_next_q[119]``) now runs through twenty gates, five of them
``sg13g2_nand4_1``, which the kit makes in one drive strength, on nets of
13 to 44 fF that no buffer at a driver shortens, and its capture clock
arrives 0.26 ns before its launch clock. The sequencer's misses have 0.56 ns
of clock skew against them (``stage[0]`` at 2.851 ns, ``count_q[14]`` at
2.288 ns). The ECO's sizing estimated the nets its buffers created from
wire-load models (EST-0027) and read -0.995 ns; it can not recover a miss of
this size. A delay on the capture flops' clocks would: ``upper_next_q[119]``
launches with 5.50 ns to spare, but its fast-corner hold is only +0.362 ns,
so the delay needs a balance of both corners in the clock tree stage, which
was not tried in this run.

The stream stage failed once on KLayout's warnings for the keep-out's
obstructions in the DEF ("No mapping for layer 'Metal4', purpose 'BLK'"),
which have no layer in the stream; that warning is now the one allowed.

Hand-off and sign-off
---------------------

``make handoff`` wrote the hand-off folder from these databases, and
``signoff run signoff/lpa_top.toml -j 8 --record`` read the partition's
views and GDS from it:

::

    FAIL  clocks       14 of 16 items passed, 222 s
        fail slew/func/typ_1p20V_25C: 179.28 ps (at most 150), u_merge/g_queue[0].g_slot[0].slot_entry_q[45]$_DFF_PN0_/CLK; 1 of 5099 pins over
    OPEN  slack        38 of 39 items passed, 112 s
        fail setup/func/slow_1p08V_125C: -1.0055 ns (at least 0), u_merge/arrive_record_q[38]$_DFF_PN0_/Q to u_merge/upper_next_q[119]$_DFFE_PN0P_/D; 66 of 11308 endpoints miss, by 25.94 ns in all
    PASS  ir           4 of 4 items passed, 586 s
    PASS  lvs          11 of 11 items passed, 720 s
    PASS  drc          3 of 3 items passed, 1661 s
    SIGNOFF FAIL lpa_top (not signed off): 30 passed; failed: clocks; open: slack; not applicable: frozen, record

The pin's leaf net, of the gated clock
``u_merge/g_queue[0].g_slot[0].slot_clk``, runs 874 um from its
``sg13g2_buf_16`` at x = 2597 um, in the egress band, to the flop at
x = 1724 um; the tree builder put that leaf buffer far from the slot's flops.
The clock slew miss is now a pending row as well; ``signoff run --only
clocks,slack`` then read both open. DRC and LVS pass on the top with the
partition's GDS merged from the hand-off folder and the PHY as its committed
abstract. ``runs/signoff.csv`` holds the run's figures for ``lpa_top``.

Own checks on the final layouts
-------------------------------

::

    phy_keepout: pass no standard cell inside the 20 um keep-out
    phy_keepout: the nearest shape of a net without a PHY pin is u_sequencer/_0462_ via Metal2-Metal3, 20.27 um from the PHY outline
    phy_keepout: pass
    phy_keepout_faults: 9 passed, 0 failed
    phy_supply: ok vdda drop 1.459 mV at 40.0 mA (limit 24.0 mV, 2.0% of 1.2 V)
    skew: slow corner, worst 0.206 ns against a limit of 0.600 ns
    skew: fast corner, worst 0.569 ns against a limit of 0.600 ns
    flat: FAIL: func slow: setup misses by 1.006 ns
    flat: func fast hold worst slack 0.017 ns, TNS 0.000 ns
    check_top_floorplan: all targets met
    check_tm2_spacing: pass, no TM2.bR violation
    scan: lpa_channel passes
    scan: 21 passed, 0 failed
    scan: lpa_top passes

The keep-out check passes where it failed on the first floorplan's layout.
Flat timing fails only on the top's own setup miss.

What was tried and not kept
---------------------------

On the ECO's database, a ``sg13g2_dlygate4sd3_1`` ahead of the clock pin of
every failing capture flop (a what-if on the extraction, the new nets
unextracted) left the sequencer at -0.650 ns, since its counters launch and
capture each other, and put hold at the fast corner at -0.134 ns. A delay at
the capture flops alone is therefore no fix; the sequencer's spread
placement (nets over up to 544 um of pins) and the gap between setup on
global routes and after detailed routing (+0.146 to -0.803 ns) are the next
causes to work on.

The gap between global and detailed routing was read on one net of the
sequencer's worst path, ``u_sequencer/_0528_`` (a ``sg13g2_nor3_2`` at
x = 921 um driving a ``sg13g2_nand3_1`` at x = 388 um): on global routes
its wire capacitance was 0.071 pF at the slow corner, after detailed routing
and extraction 0.104 pF, half as much again, and the gate's delay rose to
0.935 ns. The stage's estimates undercount long nets against the
extraction, and the sequencer's cells lie over 540 um of the spine.

The same global route stage was run once more on a copy of the tree's
database, with every wire capacitance of its estimates raised by 1.45 (the
extraction's ratio on that net). Repair then ended at -1.244 ns, on the
merge's time rebuild and its comparisons (``occupied_q`` to ``ahead``): with
wires as long as they are placed, the stage's repair can not close these
paths, so the miss lies in the placement and the merge's depth, not only in
the estimate. That run was not taken further.

What failed or went unchecked
-----------------------------

- ``lpa_top`` misses setup by 1.006 ns and one clock pin's slew; it is not
  signed off. Flat timing fails on the same miss.
- Every figure here comes from ``build/`` stage by stage; ``make signoff``
  from a clean checkout was not run.
- The route stage draws the keep-out's north and south strips from the die
  edge and the ECO cuts them back, so a rebuild passes through the same six
  markers after detailed routing.
- The first legalization of the global route stage (of repair_design's
  buffers) still moved one cell 1,104 um; it was not traced.

