top-route-4: the top logic region placed on its own
===================================================

The top of commit 6cc4947 was placed and taken to global route again in a
separate build folder, with the partition's views from channel-route-1, to
find why global routing overflowed in top-route-3. Placement and global
routing experiments then ran in scratch folders from the same power grid.

Placement
---------

top-route-3's 11,757 overflow lay inside the merge (7,591 of it in one
200 um square of the region). Global placement diverged on the few thousand
cells outside the region, which sit at 3% of a core that the partitions
fill, and fell back to a snapshot in which the region itself was still at
30% overflow and clumped. The place stage now places the region a second
time on its own, with the other cells held, at a density of 0.60:

::

    place: 3421 cells outside the top logic region held for its second placement
    [INFO GPL-1016] Region 'top_logic' placement finished at iteration 412

Without the 1x buffer (see below) the first pass no longer fell back to its
snapshot but went on with a quarter more wire, and the egress logic, left
where that pass put it, missed by 1.1 ns behind three long wires. A third
pass that placed the outside cells again around the placed region found
1,246 capacitance violations and failed to legalize. The first pass now
stops at 25% overflow, short of where every top run diverged:

.. list-table::
   :header-rows: 1

   * - First pass
     - Region pass
     - Worst placed slack (ns)
     - Capacitance violations at repair
   * - diverged, snapshot (1x buffer allowed)
     - 0.60
     - +0.294
     - 520
   * - went on past divergence
     - 0.60
     - -1.108 (egress)
     - 605
   * - stopped at 25% overflow
     - 0.60
     - +0.326
     - 542

Clock tree
----------

The balancing of the PHY against the partitions tried one delay cell at a
time ahead of the PHY or ahead of every partition together, so it could not
close a spread between the partitions themselves (0.683 ns in top-route-3).
It now tries each of three cells ahead of each block's clock pin and keeps
the one that lowers the worst skew most:

::

    cts: sg13g2_dlygate4sd3_1 ahead of u_phy, worst macro skew 0.308 ns (was 0.921)
    cts: sg13g2_buf_4 ahead of u_phy, worst macro skew 0.203 ns (was 0.308)
    cts: PHY to partition clock skew 0.205 ns against a limit of 0.600 ns, met, with 2 balance cells

Repair built the reset's fanout tree from 1x buffers, nine deep with slews
up to 1.7 ns after the tree in top-route-3. The top's repairs no longer use
``sg13g2_buf_1``.

Global route
------------

On the region's second placement global routing overflowed by 1,962 (Metal5
1,484, Metal3 401), all of it horizontal, in a strip at x = 1400 to 1600 um
from y = 800 to 1600 um: the east end of lane 0, where every west-to-east
signal crosses on Metal3 in the corridor and on Metal5 there and over the
SRAMs. With the adjustments on those layers lowered from 0.5 to 0.3 (Metal3)
and from 0.15 to 0.05 (Metal5), the same tree routed with no overflow and
6.51 m of wire in place of 7.28 m.

The stage then stopped in legalizing six cells that hold and setup repair
had added (DPL-0036), as in top-route-2: repair_timing legalizes its own
cells, and cells that it adds inside the exclusive top logic region join no
group, so no site within reach is legal for them. Every repair now runs with
the region taken down and rebuilt afterwards.

Rehearsal to the final stage
----------------------------

The same build was then taken from the stopped first pass (commit e0e20f9's
place and tree stages, the partition's views still from channel-route-1) to
the final stage, to try the later stages before the partition's new views
were ready:

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS / TNS (ns)
     - Hold slow / fast (ns)
     - Other
   * - clock tree, placement parasitics
     - +0.225 / 0
     - +0.058 / +0.020
     - PHY-to-partition skew 0.411 ns, 1 balance cell
   * - global route, repaired
     - +0.086 / 0
     - +0.142 / -0.039
     - no overflow
   * - detailed route, extracted
     - -0.356 / -2.07
     - -0.060 / -0.033
     - 0 violations after 2 antenna rounds
   * - ECO, extracted
     - +0.001 / 0
     - +0.073 / +0.047
     - 101 nets rerouted

Antenna repair stopped once on a NAND probe net, which the flow keeps
dont_touch (ODB-0373), and once in legalizing its diodes inside the region;
both were fixed before the ECO. The final stage then stopped in
``write_def`` on the DFT tool's scan records, which still named the scan
ports that the place stage had destroyed (commit 33e57ca). That run's
databases were not kept; the top was built again on the partition of
channel-route-3 (top-route-5).
