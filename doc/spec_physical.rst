Floorplan and power
-------------------

Partition
~~~~~~~~~

The partition is drawn as the north-west copy. At the top the south copies
are mirrored about the x axis and the east copies about the y axis, so that
every copy's ports face the spine beside the channel between the west and
east copies. Its outline is 1750 x 819 um (1,433,250 um2, within the 1.45 mm2
goal) with a 10 um core margin, at the height at which the floorplan reads
53% (see Sizes and margins below).

The four SRAMs lie along the north edge as two facing pairs, each with its pins
towards a logic row between the two macros. The upper macro of a pair is placed
R0 and the lower one MX, because the kit's two-port macros have all their pins
on the bottom edge. The die-state pair sits at the west end, and its row is
the taller one (225.6 um), because the update and forwarding logic of the
die-state pipeline is placed there. The history pair sits at the east end with
an 84 um row, which holds the record former's queue and the history's write and
read registers. The row opens only at its west end, so its nets run east to west
along it, and with the queue of six entries a 60 um or 72 um row overflowed in
global routing near that end. Every SRAM has a 10 um keep-out in which no row is left. Between the
pairs a gap of 321 um runs from the logic below them to the north edge.

No route can cross an SRAM from south to north, since its Metal4 pins leave no
vertical track and Metal5 runs east to west. A net into a row between two
SRAMs therefore enters from the gap beside its pair. This sets the
arrangement. With the die-state pair over the port window, nets of the
die-state logic below the pair detoured about 1.3 mm round it, and with both
pairs together against the west edge the slit between them overflowed in
global routing (run channel-route-5 gives the four layouts tried). With the
die-state pair at the west end, the nets that cross from the window to the
die-state row are registered stages with a whole cycle each: the decoder to
the read address, the record to the history, and the event outputs.

The placer and the clock tree builder estimate a net as a straight line
across an SRAM, so both stages are told about the walls. Global placement
keeps the die state's three 52-bit time subtractions, with their result
registers and the stored change times (about 2,300 cells), in a square
region below the lower die-state SRAM at its east end, sized at the
placement density. Their results are registered, so only those registers'
outputs go round the macro into the row. Left free, the placer split the
subtractions between the row and the rows below, and wires round the macro
on paths of 7 ns of logic missed setup by 0.66 ns at global route. The
region serves global placement only. Before the clock tree is built, the
clock pins inside each pair's row and the pair's own clock pins are moved to
a buffer at the row's open end, and the tree builder builds and balances
their tree below it. Without that buffer, a branch below the lower
die-state SRAM fed the SRAM capture registers in the row round the macro,
1.1 ns after the other registers of the row.

All ports lie on the south edge between 1400 and 1735 um from the west edge,
the end that faces the channel, in groups by interface from west to east:
``beat_*``, ``rec_*``, ``evt_*``, ``cfg_*``, ``cap_*``, ``sts_*``, ``chan_id``,
``clk``, ``rst_n``, ``scan_*`` and ``test_mode``. The window can not start
further west, because a mirrored east copy's window must end short of egress
lane 0 at the top. The placement stage buffers every port. It puts each
registered port's buffer at the free place nearest its pin and the port's
register at the free place nearest after it, fixes both there, and fails if a
register lies more than 110 um from its pin (measured along x plus y); the
buffers' places take the rows nearest the pins, so the registers reach about
108 um. The port net runs from the pin to its buffer and on to the register
inside the register band, and crosses the band once. The port buffers are kept
out of repair. The ports without a register of their own (the scan ports,
``rst_n``, ``scan_en`` and ``test_mode``) have buffers that the placer places.
Hold repair puts a delay cell between a port buffer and its register where the
input's hold needs it. Signals route on Metal2 to Metal5. Over each SRAM,
signals keep off Metal5 within 12 um of its north and south edges. Metal4 is blocked over the macro, so a Metal5 track between two of
its straps can be reached only from the straps' ends, and a global route that
took such a track beside the edge had the router cross the edge strap to reach
the row.

The grid is built on Metal5 and TopMetal1. TopMetal1 straps 4 um wide run
north to south at a 50 um pitch for each supply and are also the partition's
supply pins for the top. The Metal1 rails of the rows join every TopMetal1
strap of their supply through stacked vias of two cuts a layer, whose landings
on Metal2 to Metal4 are 0.7 um wide, so that the routes below a strap keep
most of its width. Metal5 straps 2 um wide run east to
west across the standard-cell area, ``VDD`` and ``VSS`` in turn every 50 um,
each along the middle of a row so that it clears both rails, and join every
TopMetal1 strap of their supply. They stop at the SRAMs' keep-outs. Over the
SRAMs, Metal5 straps 1.6 um wide at a 12 um pitch cross the macros' Metal4
supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join the TopMetal1 straps.
Since Metal5 runs along the rows, pdngen can not join the rails to it, so the
power grid stage draws the core's Metal5 straps itself and lets pdngen place
their vias to TopMetal1.

Scan replaces every flip-flop with ``sg13g2_sdfrbpq_1`` before the grid is
built (the replacement fails on a database that has one), and four chains of
equal length are stitched by location after placement.

Top
~~~

The four partitions stand in a 2 x 2 array. ``u_channel0`` is placed
north-west (R0), ``u_channel1`` south-west (MX), ``u_channel2`` north-east
(MY) and ``u_channel3`` south-east (R180). A routing channel of 39.92 um
separates the west and east copies in both rows, and the horizontal spine
between the north and south copies is the top's own area. Along the spine you
find, from west to east, the PHY with its keep-out, the top logic region, and
the egress block. All four port windows lie next to the channel, within
370 um of the die's centre line, so the merge sits in the middle of the
region between them.

The rule of this floorplan is that no macro stands between the PHY's east
face and any port window, or between the port windows and the merge. In the
first floorplan, egress lane 0 stood in the spine between the PHY and the far
partitions and between the near partitions and the merge. Since the SRAMs
block Metal1 to Metal4 and the partitions every layer up to TopMetal1, about
1,500 nets crossed lane 0 in a 410 um corridor, which raised the spine to
850 um and moved the far partitions 208 um east (3,788.64 x 2,536.38 um,
1.49:1, run top-route-9). Here the beats of all four partitions run east from
the PHY over standard-cell rows only, and the SRAMs sit downstream of the
merge.

The outline is derived in the floorplan stage, so you never type it in. The
die's width is fixed by two partitions, the channel and the 20 um edge
margins. The top logic region fills the spine's full height between the PHY
zone (the PHY and its 20 um keep-out) and the egress block, so its length is
fixed too (1518.2 um). The stage sums the cell area of ``u_merge``,
``u_apb_slave``, ``u_regs``, ``u_sequencer`` and ``u_timebase`` with every
flop counted as its scan flop (494,533 um2), divides it by 53% and by the
region's length, and adds the 10 um keep-outs of the partitions along the
spine's edges. That gives a spine of 634.6 um, above the 499.54 um that the
egress pairs with a 40 um band need. The stage then gives up one row, so
that the die stays within its 8.3 mm2 goal, which leaves the region at
53.3%, and the aspect ratio follows. The stage prints the outline and fails
if the ratio lies outside 1.52 to 1.68.

The table gives the floorplan of top-route-13, the top as laid out, from its
floorplan stage run again at commit 593faf1.

.. list-table::
   :header-rows: 1

   * - Item
     - Size or position (um)
   * - Die
     - 3580.32 x 2317.14 (8,296,103 um2, 1.545:1)
   * - Edge margin
     - 20
   * - Channel between the west and east partitions
     - 39.92, from x = 1770.16 to 1810.08, in both rows
   * - Spine
     - 631.26 high, from y = 842.94 to 1474.20
   * - PHY
     - x = 20.16 to 620.16, y = 960.12 to 1360.12, keep-out to x = 640.16
   * - Top logic region
     - x = 640.32 to 2158.56, the spine's full height, 53.3% at the floorplan
   * - Port windows
     - x = 1420.2 to 1752.6 (west copies) and 1827.7 to 2160.0 (east copies)
   * - Egress lane 0
     - x = 2168.64 to 2854.13
   * - Egress lane 1
     - x = 2874.24 to 3559.73
   * - Egress row band
     - 171.72 high, from y = 1072.71 to 1244.43

The PHY is placed R0 at the west end of the spine, centred on it, with its
signal pins facing east and its keep-out against the west edge. No row lies
within 20 um of it. The rows are trimmed rather than blocked, because the
global placer counts a placement blockage against the top logic region as
well. Before global routing, the keep-out's north, south and west strips are
closed to the router on every signal layer, and its east strip on every layer
but Metal3 and Metal5, the layers of the PHY's pins. Both run east to west, so
a wire can cross the east strip only straight into a pin, and no other net
passes through the keep-out (``make check-phy-keepout`` measures this on the
final layout). The probe pins on the west edge lie above and below the
keep-out, not in it: placed from the PHY's own edges, 112 of them had to run
east along a closed 20 um strip, and global routing overflowed by 308.

Each egress lane is a facing pair of 512x32 SRAMs spanning the spine. The
upper macro is placed R0 against the top of the spine and the lower one MX
against its bottom, so that the pins of both face the row band along the
middle of the spine. The two lanes stand side by side, lane 1 against the east
core edge, and their bands join and run to the east pins. The band holds the
read-data registers, the hold buffers of the SRAM inputs and the east port
and trigger registers. Every SRAM has a 10 um keep-out. After global
placement, every flop that an SRAM output drives directly is fixed at a free
site within 30 um of that pin, since the slow read leaves no room for a wire
across the band.

The channel between the partitions keeps rows between the partitions' 10 um
keep-outs, which take the port buffers of the APB, clock, reset and scan pins
at its ends. The edge margins stay routing space.

The partition's 10 um margins beside its core are routing space of the top as
well, so the channel is about 60 um wide for the router. The partition's own
router also uses them near its ports and at its west edge, and
``write_abstract_lef -bloat_occupied_layers`` blocks each layer over the box
of all its shapes, which is the partition's whole width. The partition's
abstract therefore blocks each layer over the core's width only, and every
shape of the partition in the side margins on its own (927 shapes in
channel-route-5). With the whole width blocked, 109 nets of the APB and its
clock went round a partition at the top's global routing.

The top logic region is an exclusive region, and the rows are cut at its
edges. The rows outside it (the egress band, the channel and the strips beside
the PHY) are too few for the egress and port logic that an exclusive region
pushes out, so the place stage takes the region down, places the spine in one
pass and, after legalization, rebuilds the region with every cell that lies
wholly inside its box. The rebuilt region is kept in the database, so later
stages legalize against it.

Pins are placed by edge as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Span (um)
   * - West, above the PHY's keep-out
     - NAND probes of channels 0 and 2
     - y = 1380.12 to 1474.20
   * - West, below the PHY's keep-out
     - NAND probes of channels 1 and 3
     - y = 842.94 to 940.12
   * - West, at the PHY
     - ``phy_vdda``, ``phy_vssa``
     - at the PHY's supply pins
   * - East
     - ``rec_*``, ``trig_in``, ``trig_out``
     - y = 1072.71 to 1244.43, facing the egress row band
   * - North
     - ``apb_*``
     - x = 1770.16 to 1810.08, at the north end of the channel
   * - South
     - ``clk``, ``rst_n``, ``apb_clk``, ``apb_rst_n``, ``scan_*``, ``test_mode``
     - x = 1770.16 to 1810.08, at the south end of the channel

The APB and clock, reset and scan nets run along the channel to the spine. The
east pins are kept off the lane SRAMs and their keep-outs, because pins there
pull the port registers onto the macros, where no row lies. Signals route on
Metal2 to TopMetal1.

The core grid carries power on TopMetal2. Straps 10 um wide run east to west
as VDD and VSS pairs, 10 um apart at a 60 um pitch, and are fed at both die
edges. The kit's TM2.bR asks for 5 um between TopMetal2 lines wider than 5 um
that run side by side for more than 50 um, ring and straps included. The power
grid stage measures every such pair and fails on one closer than 5 um. The ring
is 5 um wide, so it is outside the rule. TopMetal1 straps 2.2 um wide at a
75.6 um pitch join the Metal1 rails to TopMetal2, and TopMetal2 meets the
partitions' TopMetal1 supply pins. Over each egress SRAM, Metal5 straps 1.6 um
wide at a 12 um pitch cross its Metal4 supply pins. No core TopMetal2 strap
enters the PHY's rows west of its keep-out, so those straps are fed from the
east edge only.

The PHY's analog supply never meets the core grid. ``phy_vdda`` and
``phy_vssa`` each enter on the west edge and run as one TopMetal2 strap, as
wide as the PHY pin, to ``vdda`` and ``vssa``.

.. list-table::
   :header-rows: 1

   * - Strap
     - Length x width
     - Current density
     - Drop at 40 mA
   * - ``vdda``
     - 30.2 x 10.0 um
     - 4.0 mA/um (limit 16.0)
     - 1.75 mV (limit 24 mV, 2% of 1.2 V)
   * - ``vssa``
     - 30.2 x 10.0 um
     - 4.0 mA/um (limit 16.0)
     - 1.75 mV (limit 24 mV, 2% of 1.2 V)

The power grid stage computes both figures from the technology's sheet
resistance and DC current limit, and fails if either is over its limit.

Sizes and margins
~~~~~~~~~~~~~~~~~

The sizes below are measured, not planned, and name the run that gave them
(see the runs table).

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Figure
   * - ``COMPARATORS``
     - The first synthesis at 8 gave 21,482 partition cells without abc's
       buffers against the planned 17,000, and each comparator costs about 400
       cells, so 4, the lowest accepted value, comes nearest.
     - 4
   * - partition cells
     - synthesis at 4 comparators, without buffers and ties (channel-place-5)
     - about 21,300, 25% over the requirements' 17,000; the planned size is
       corrected to it, with sign-off's limit at 23,000 (see Size of the merge)
   * - partition outline
     - cell area with scan flops (442,489 um2) over 53%, plus the SRAMs and their
       10 um keep-outs (543,420 um2), at the width that two SRAM pairs need
     - 1750 x 819 um (1,433,250 um2 against the 1.45 mm2 goal), 54.3%
       (459,049 um2) as floorplanned in channel-route-5, within the floorplan
       check's 3 points
   * - top logic
     - synthesis without buffers, mapped with abc's speed script (top-route-11,
       synthesis and placement)
     - 24,573 cells against the requirements' 13,000; the merge holds 19,751
       of them (see Size of the merge)
   * - top outline
     - two partitions, the 40 um channel and the edge margins across; two
       partitions and a spine at the top logic region's 53% up
     - 3580.32 x 2317.14 um (8,296,103 um2 against the 8.3 mm2 goal,
       1.545:1), 39.92 um between the west and east partitions (top-route-13)
   * - IR drop
     - 3% per core rail, shared
     - 1.0% in the partition, 2.0% at the top (not yet measured)
   * - PHY supply straps
     - 2% of 1.2 V is 24 mV at 40 mA, so at most 0.6 ohm. A TopMetal2 strap
       30.2 um long and 10 um wide has 0.0145 x 30.2 / 10 = 0.044 ohm, and
       carries 4 mA/um against 16 mA/um
     - 1.75 mV (0.15%) to the far end of the pin; 1.459 mV measured by
       ``make check-phy-supply`` to the middle of the pin overlap
   * - trigger latency
     - the trigger path table above
     - 9 cycles of the 11 allowed
