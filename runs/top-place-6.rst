top-place-6: the second floorplan, placed and routed globally
=============================================================

The top's second floorplan (the specification, section Floorplan and power)
was laid out from the top's synthesis (RTL of ad770e8) in working folders
under ``build/``, on 3 to 6 threads, first on the partition's placed views
and then on views that pair the new partition's abstract with
channel-route-4's final Liberty (the partition's pins moved, its timing
arcs did not), while the partition itself was routed. Each try started from
the floorplan stage.

Floorplan
---------

::

    floorplan: top logic region needs 469944 um2 of cells, 1518.2 um long, 604.0 um tall at 53%
    floorplan: spine 604.80 um tall (at least 499.54 um for the PHY and the egress pairs), from 842.94 to 1447.74 um
    floorplan: die 3580.32 x 2290.68 um, 8201367 um2, aspect 1.563:1, 39.92 um between the west and east partitions
    floorplan: port zones from 1420.2 to 1752.6 um and from 1827.7 to 2160.0 um, at most 369.9 um from the centre line
    floorplan: egress row band 145.26 um tall, from 1072.71 to 1217.97 um
    floorplan: top logic region from 640.32 to 2158.56 um with 25372 cells, 469944 um2 of them with scan flops in 888265 um2 free, 52.9%

The timebase joined the region's units: outside it, its cells could only
go to the channel's rows, and 199 of them found no site there.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Result
   * - 1
     - the first floorplan's placement: a first pass with the region
       exclusive, stopped at 25% overflow, then the region alone
     - legalization failed (DPL-0036): 1,000 egress, timebase, east port and
       repair cells found no site, the rows outside the region being only
       the egress band, the channel and the strips beside the PHY
   * - 2
     - a third pass for the cells outside the region, the region held
     - a region with no movable cell stops the placer (GPL-0304); with the
       region taken down for the pass, the held region filled the bins and
       596 cells were pushed over the partitions (DPL-0036)
   * - 3, 4
     - one pass with the region taken down, density 0.70 and 0.65, the
       region gathered from its box after legalization
     - legal. 0.70 diverged and fell back to 19.5% overflow (-3.51 ns at
       placement); 0.65 placed at +0.346 ns. On the placed partition views,
       whose clock has no tree, the clock tree stage read 23 ns of macro
       skew, so the trees of these tries say nothing
   * - 5, 7
     - density 0.65, the partition's final Liberty; 7 adds an incremental
       pass of the placer after repair
     - +0.172 ns at placement, but legalizations moved cells up to 183 um
       (placement) and 227 um (clock tree, HPWL +12%), and the clock tree
       stage read -6.79 ns (-3.52 ns after its repair) on the merge's time
       rebuild. The incremental pass changed nothing
   * - 6
     - the placer's timing-driven mode, keeping its last repair
     - the placer crashed (signal 11 in getWireLengthGradientWA)
   * - 8
     - density 0.55
     - +0.315 ns at placement, legalization moves up to 146 um (HPWL +5%)
       and 139 um at the clock tree (+3%); clock tree -6.03 ns, -1.10 ns
       after its repair
   * - 9
     - the placer's timing-driven mode alone
     - the placer crashed again (signal 11)
   * - 10
     - density 0.50
     - +0.062 ns at placement (the sequencer's stage register), legalization
       moves up to 140 um (HPWL +4%); 3,343 cells of the region's units
       placed outside its box; region at 64.7% after placement
   * - 11
     - try 10's placement, the clock tree stage legalizing its new buffers
       with every placed cell held
     - see Clock tree and global routing

Clock tree and global routing
-----------------------------

The tree stage legalized its buffers together with the placed cells, which
moved cells up to 227 um in the crowded spine. It now holds every placed
cell and legalizes only what it adds (try 11). The global route stage put a
diode beside every input of a hardened block and beside every gate one
drives, and legalized them with the rest; beside the four port windows in
the middle of the spine that moved cells up to 207 um and took setup on
global routes from -1.00 ns (the same database routed without diodes) to
-8.32 ns. It now legalizes the diodes alone, leaves the clock nets bare (a
diode 200 um from a partition's clock pin put 3.6 ns of hold skew on its
beats), and leaves the partitions' inputs to the diodes the partition puts
beside each input's first cell.

::

    try 8, diodes legalized with the rest:   global route  slow setup WNS  -8.324   hold WNS  0.141
    try 8, diodes alone, clock pins too:     global route  slow setup WNS  -4.128   hold WNS -3.623
    try 8, diodes alone, no clock or
           partition inputs (2,437 diodes):  global route  slow setup WNS  -2.240   repaired  -0.986
    try 10, density 0.50:                    tree -3.150, clock tree -0.850, global route -0.594, repaired -0.657
    try 11, tree legalizes its own cells:    tree -0.430, clock tree -0.629, global route -0.897, repaired -0.236

Global routing had no overflow in any try (Metal2 54%, Metal3 55%, Metal4
28%, Metal5 31%, TopMetal1 2% of their capacity in try 10). Up to try 10 the
worst paths were the merge's time rebuild of one channel
(``u_merge/arrive_record_q[37]`` to ``u_merge/upper_next_q[119]``), a carry
chain of NOR3 and NAND4 gates behind a buffered fanout of the record's kind
bits; in try 11 it met, and the worst paths were the sequencer's stage
register to its counters (``u_sequencer/stage[0]`` to
``u_sequencer/count_q[13]``, -0.236 ns).

The partition views of these tries are not the ones the top is built on:
the abstract is the new partition's, but the Liberty is channel-route-4's,
so the clock insertion and the port timing of the final partition may
differ. Try 11 misses the global route stage's gate of -0.1 ns by 0.136 ns,
so none of these tries was routed in detail.

On the final views
------------------

The top was then taken from its floorplan to global routing on
channel-route-5's final views, with the flow of commit 567b655. The clock
tree stage read -0.423 ns before and +0.048 ns of fast hold after its
repair, with a delay cell ahead of the PHY's clock pin (macro skew 0.460 ns).
Global routing then read -11.078 ns of setup and -5.736 ns of hold at the
slow corner, and the run was stopped there. The delay cell's output net was
not marked as a clock net, so the stage's diode pass put a diode on the net
into the PHY's clock pin; that is the suspected cause, and the balance
cells' nets are now marked (commit 412ac05), but no run has checked it.

Open
----

The top has not been routed on the second floorplan. What is left on the
way: the sequencer's stage register at -0.236 ns on global routes, and the
merge's time rebuild as the next class; the region is at 64.7% after
placement, with 3,343 of its units' cells spilled into the egress band and
the strips beside the PHY; the legalizations of the global route stage's
repairs still move every placed cell.
