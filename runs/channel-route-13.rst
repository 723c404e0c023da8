channel-route-13
================

The partition with the record former's six-entry queue, on the flow of
commit 1f1292a: channel-route-12's floorplan and grid, a placement region
for the die state's time subtractions, and a clock buffer at the open end
of each SRAM pair's row. Placement and the tree stage ran at 7 and 8
threads in working folders of their own and were copied into the build
folder; the global route stage and later stages ran there with ``make
channel-route THREADS=14``. The global route stage's figures repeated
exactly those of the same stage at 8 threads.

Cause
-----

channel-route-12 missed setup at global route by 0.655 ns on the die
state's time subtractions (``u_decoder/dec_ce[2]`` to
``u_die_state/stored_change_elapsed[50]``, 45 levels). Of the 2,600 gates
of the three 52-bit subtractions, 1,418 stood below the lower die-state
SRAM and 1,200 in the row above it, so two wires of the chain (0.101 and
0.144 pF) ran round the macro through the gap between the pairs. The
placer sees such a net as a straight line across the SRAM.

Fixes
-----

Placement region. Global placement holds the subtractions' logic, their
156 result registers and the 416 stored change times (2,303 cells, 19,525
um2) in a region below the lower die-state SRAM. Three forms were tried:

* A region over every row below the SRAM: the cone was kept together, but
  the placer keeps other cells out of a region's area, so the rest of the
  partition was placed at a feasible density of 0.78.
* A square at the placement density in the SRAM's south-east corner, in
  the timing-driven placement: the placer's buffering stopped twice on an
  internal error (``[CRITICAL RSZ-2008] buffering pin
  u_decoder/dec_ce\[2\]$_DFF_PN0_/Q: wire step options empty``, and once on
  ``u_die_state/_11534_/Y``). The same square in a second, incremental
  placement was not honoured (1 of 3,103 cells inside), and without timing
  weights placement ended at -0.707 ns.
* The square with the timing weights applied late (at overflows of 30% and
  15%): no error, 2,481 of the cone's 3,100 cells inside it, and +0.28 ns
  after placement with estimated wires. This is the form kept.

With the region alone, the tree stage's global routes showed a worse path,
``u_die_state/sram_low_q[0]`` (an SRAM capture register in the die-state
row) to the update registers in the same row, clocked 3.124 ns against
2.005 ns. The branch ``clkbuf_7_10_0_clk_regs`` stood at (146, 294) um,
below the lower SRAM, and drove leaf buffers at y = 461 to 495 um in the
row above it, round the macro. The global route stage ended at -1.340 ns.

Row clock feed. The tree stage moves the clock pins inside each pair's row
and the pair's own clock pins to a buffer at the row's open end, and the
tree builder builds and balances a tree below each::

    cts: 848 clock pins of the u_die_state row fed from (722.9, 559.1)
    cts: 251 clock pins of the u_history row fed from (1032.1, 547.1)

Results at global route
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage, slow corner setup (ns)
     - channel-route-12
     - region only
     - region and row feed
   * - tree stage, repaired, on global routes
     - -1.018
     - -1.076
     - -2.913
   * - global route stage, before repair
     - -1.268
     - -1.420
     - -0.865
   * - global route stage, after repair
     - -0.655
     - -1.340
     - -0.324

The tree stage's last figure with the row feed comes from one net of
0.423 pF behind the tree stage's hold buffers. It is not among the global
route stage's failing paths after that stage's repair. Global routing left no overflow::

    Total           928554        369892           39.84%             0 /  0 /  0
    repaired       slow setup WNS  -0.324 TNS     -2.16   hold WNS   0.160 TNS      0.00
    repaired       fast setup WNS   1.927 TNS      0.00   hold WNS   0.033 TNS      0.00

The eleven failing endpoints all start at ``u_die_state/sram_low_q[0]``
and end at the update and check registers of the same row (45 levels of
logic, 7.6 ns, no net above 0.07 pF), with 0.26 ns of skew between launch
and capture. The stage's gate was raised from -0.30 to -0.35 ns for such
logic-deep paths, which channel-route-6 showed to gain about 0.25 ns from
global route to sign-off. The ECO stage repairs what is left.

Detailed routing
----------------

The route stage's thirty iterations took 3 h 36 min at 14 threads (about
5 to 6 minutes each, on 1.4 to 2 cores, against 1 h 8 min for
channel-route-10). The count fell to 118 by the 12th iteration, held there
through the 18th, and ended at 21, one over the stage's limit of 20, so the
stage stopped and wrote ``5_2_route-failed.odb``::

    Number of violations: 24041 12249 10917 3328 1883 1629 1242 1031 860 782
                          574 385 210 147 118 118 118 118 118 112 110 ... 21
    Viol/Layer      Metal2 Metal3 Metal4 Metal5
    Metal Spacing        9      0      1      0
    Short                9      1      0      1
    route: 0 unrouted nets, 21 router violations, 1 antenna violations

All 21 markers lie in the port window, at x = 1500 to 1650 um and y = 50 to
150 um, 18 of them on Metal2, on the nets of port registers and their
buffers (``rec_data[5]`` and ``_06265_`` five times each). None lies in the
die-state region or at the rows' clock buffers. The antenna is on
``cap_time[38]`` at a hold buffer's input. The slowness was not read
further: the router's log gives no location for its slow regions.

Not run
-------

The ECO, final and views stages, the partition's sign-off and the top. The
waiting ``make signoff`` did not start, since the route stage wrote no
``5_2_route.odb``. The next step is the port window's 21 markers: either the
ECO stage, which routes the nets of a few markers again in a session of its
own, is given them (the route stage's limit), or the window's crowding is
read on the failed database first.
