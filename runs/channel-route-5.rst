channel-route-5: the partition on the second floorplan
======================================================

The partition was built from its synthesis (RTL of ad770e8, unchanged) to
GDS and timing views in ``build/``, on 8 threads, with its ports moved to a
window at the east end of the spine face (1400 to 1735 um from the west
edge, in the R0 copy) for the top's second floorplan. Every stage now times
the standard cells with the platform's Liberty and scales the estimated and
extracted capacitances by 1.12 at the slow corner and 0.88 at the fast one,
as sign-off does; up to channel-route-4 the stages before the ECO read the
kit's slower Liberty at nominal capacitance.

Layouts tried
-------------

The SRAMs must stay along the outer edge with their pins towards a row
between the two macros of a pair, and no route crosses an SRAM upright (its
Metal4 pins leave no vertical track, and Metal5 runs east to west), so a row
between two SRAMs is reached only from the gap beside its pair. Four
arrangements were taken to global routing, each from the floorplan stage.

.. list-table::
   :header-rows: 1

   * - Layout
     - Tree, slow setup (ns)
     - Global route, slow setup (ns)
     - Result
   * - 1: history pair west, die-state pair against the east edge over the
       port window, gap between them
     - -0.244
     - -0.814 before repair, -0.818 after
     - stopped at the setup gate. A NAND2 of the die-state logic below the
       pair drove 0.301 pF round the pair's west end to the die-state row
       (2.80 ns slew); the first try also ended in congestion after hold
       repair (GRT-0116)
   * - 2: both pairs together from the west edge, 311 um open column east
       of them
     - -0.044
     - not reached
     - the tree stage's global route overflowed (GRT-0116): 886 vertical
       overflows in the 20 um slit between the pairs and along the west
       margin, on the way from the logic below the pairs to the history row
   * - 3: history pair west, die-state pair 160 um short of the east edge,
       181 um gap between the pairs
     - -1.729 (TNS -1,052)
     - -1.772 before repair, -1.499 after
     - stopped at the setup gate. The violation counter's carry chain in
       the crowded corner at the window, and the die-state logic split over
       the gap, the row and the column
   * - 4: die-state pair west, history pair east over the port window, gap
       between them (the first floorplan's arrangement)
     - -0.423
     - +0.136 before repair, -0.145 after
     - kept

Layout 4 keeps the arrangement that closed in channel-route-3. The die-state
row opens onto the gap, and the only nets that cross from the window to the
west are registered stages (the decoder to the die-state read address, the
event outputs, the records to the history), each with a whole cycle. The
window was first 1480 to 1730 um, where 48 port registers could not be
placed within 100 um of their pins (up to 145 um) beside the core's east
edge; at 1400 to 1735 um every one lies within 96.9 um. The window can not
start further west, because the east copies are mirrored and their windows
must end short of egress lane 0 at the top.

Stages of layout 4
------------------

::

    place: port registers at most 96.9 um from their pins, 0 beyond 100 um
    place: 120 capture flops fixed beside their SRAM pins, at most 22.8 um away
    tree           slow setup WNS  -0.423 TNS    -15.15   hold WNS  -0.790 TNS    -49.43
    repaired grt   slow setup WNS  -0.025 TNS     -0.03   hold WNS  -0.001 TNS     -0.00
    repaired grt   fast setup WNS   1.937 TNS      0.00   hold WNS  -0.050 TNS     -0.12
    global route   slow setup WNS   0.136 TNS      0.00   hold WNS  -0.028 TNS     -0.03
    repaired       slow setup WNS  -0.145 TNS     -0.15   hold WNS  -0.020 TNS     -0.03
    repaired       fast setup WNS   1.854 TNS      0.00   hold WNS  -0.192 TNS     -0.74
    route: worst setup slack -0.145 ns, within the gate of -0.150 ns

Placement read +0.350 ns with ideal clocks (the die-state update from the
SRAM output registers). Global routing had no overflow (Metal2 58%, Metal3
53%, Metal4 and Metal5 about 21% of their capacity).

Detailed routing
----------------

The router reached one Metal5 short at its 33rd iteration and kept it
through the 60th; stopped at the 30th, it left six shorts of one net
(``net12692``, from a repair buffer in the gap between the SRAM pairs to a
history write register) to the history SRAMs' supply pins and the grid's
Metal5, where its global route ran in a routing cell lying mostly over the
lower history SRAM. Routing that net and its neighbours again in the same
session, even beside blockages, gave the same shorts three times, because
the router reads blockages only when a session first routes. In a session
of its own, with blockages 2 um round each short, the 60 nets near the
shorts routed clean. The routing stage now stops at 30 iterations and hands
up to 20 violations to the ECO stage, which clears their nets and blocks the
shorts before its own routing; the ECO still fails on any violation left.
The global route stage was not run again for these changes, which touch
only the detailed routing part of its script: its database and figures are
those above, and its content stamp was written anew.

ECO and final stage
-------------------

::

    detailed route slow setup WNS  -0.812 TNS    -13.38   hold WNS  -0.092 TNS     -0.22
    routed         slow setup WNS  -0.812 TNS     -2.98   hold WNS  -0.092 TNS     -0.22
    eco: 12 endpoints below the setup margin of 0.03 ns, 8 below 0 ns of hold
    eco: 2 nets over the capacitance limit split
    eco: 53 nets changed and cleared for routing
    route: 6 violations in 5_2_route_drc.rpt, 60 nets cleared for routing, 6 blockages beside supply shorts
    eco: 0 router violations, 0 antenna violations
    eco            slow setup WNS   0.109 TNS      0.00   hold WNS   0.108 TNS      0.00
    eco            fast setup WNS   1.798 TNS      0.00   hold WNS   0.052 TNS      0.00
    final: 0 router markers, 0 antenna violations
    final: 29043 cells without fill

Setup lost 0.667 ns from global to detailed routing (-0.145 to -0.812 ns,
the die-state update), which the ECO's sizing took back. Its setup margin is
now 0.03 ns, so that a clean rebuild lands inside the limit. The final
stage's "scan free" line now reads the same setup as function mode, since
sign-off holds scan_en constant in each mode.

A first sign-off of the layout before the nets were split failed its
electrical check alone: two nets of placement's buffers, routed round the
SRAMs, carried 407 and 340 fF against 300 fF at the slow corner, with nine
slews of 2.67 ns against 2.51 ns behind them. The ECO now splits every net
over the capacitance limit, a buffer taking the half of its loads farthest
from the driver; that run was stopped and the ECO, final and view stages
run again.

Sign-off
--------

``signoff run signoff/lpa_channel.toml -j 10 --record`` on the final
database (14 min 29 s):

::

    PASS  electrical   19 of 19 items passed, 74 s
    PASS  slack        42 of 42 items passed, 76 s
    PASS  gatesim      24 of 24 items passed, 216 s
    PASS  lvs          11 of 11 items passed, 352 s
    PASS  drc          3 of 3 items passed, 863 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS lpa_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - channel-route-4
     - channel-route-5
   * - setup slack, slow corner (ns)
     - +0.025
     - +0.109
   * - hold slack, fast corner (ns)
     - +0.051
     - +0.052
   * - cell area (um2)
     - 548,098
     - 551,855
   * - wire length (um)
     - 2,204,420
     - 2,196,430
   * - power (mW)
     - 41.57
     - 40.89

The die area is 1,433,250 um2 against the goal of 1,450,000 um2. The scan
shift simulation (``make scan-sim-channel``) flushes all four chains of 1199
flops of the final netlist, and ``make check-floorplan-channel`` passes
(54.3% as floorplanned, every port register within 96.9 um of its pin).

Not checked here: the partition on the top, which is not routed on the
second floorplan (the levels check reads N/A for the partition alone), and
``make signoff`` from a clean checkout.
