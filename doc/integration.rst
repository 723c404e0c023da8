Lifeline-PA integration note
============================

``lpa_top`` is the Lifeline-PA analyzer core as one hard block in IHP SG13G2.
It contains the capture PHY ``lpa_phy``, four copies of the channel partition
``lpa_channel`` in a 2 x 2 array, and the merge, egress buffer, trigger
sequencer and APB register file in the spine between the north and south
copies (Lifeline-PA specification, section Floorplan and power). It runs at
117.6 MHz on ``clk`` (8.5 ns) and takes register accesses on an APB port
clocked by ``apb_clk``. You place it as one macro and connect its signal pins,
its core supply and the PHY's analog supply.

The top's figures below come from run top-route-13, and the partition's from
run channel-route-6, the two levels that ``make signoff`` built from a clean
checkout of commit 373ead7. What the ports and registers do is given in the
Lifeline-PA interface.

That layout predates four repairs of the design: the record former's queue
ahead of the history, with its drop rule (Lifeline-PA interface, section
Capture, and Lifeline-PA specification, section Units), timing on the kit's
Liberty revision 0.1.4, and the partition's Metal5 straps. The repaired design is not
yet laid out, so the figures below describe the
earlier design and are to be renewed from its layout. In that run the
partition's ``signoff run`` read SIGNOFF PASS, ``make flat-timing`` passed
across both levels in both modes at both corners on the platform's Liberty
0.1.3, setup was met at the slow corner by 0.113 ns in the top and 0.109 ns
in the partition, and hold at the fast corner by 0.038 ns and 0.052 ns. The
top's ``signoff run`` reads SIGNOFF PASS (33 checks) on that build from a
checkout of commit 593faf1. The design is not signed off.

Hand-off folder
---------------

``make handoff`` writes the views of both levels and of the PHY into
``build/handoff``. It writes the manifest last, so a folder without one is
incomplete.

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
   * - ``lpa_top``
     - ``lpa_top.gds`` (with the partitions merged), ``lpa_top.lef``,
       ``lpa_top.v``, Liberty ``lpa_top_slow.lib``, ``lpa_top_typ.lib`` and
       ``lpa_top_fast.lib``, SPEF ``lpa_top_slow.spef``, ``lpa_top_typ.spef``
       and ``lpa_top_fast.spef``, SDC ``lpa_top.func.sdc`` and
       ``lpa_top.shift.sdc``
   * - ``lpa_channel``
     - the same views of the partition, named ``lpa_channel``
   * - ``lpa_phy``
     - ``lpa_phy.lef``, ``lpa_phy_slow.lib``, ``lpa_phy_typ.lib``,
       ``lpa_phy_fast.lib`` and the behavioral model ``lpa_phy_model.sv``
   * - ``MANIFEST``
     - the commit, the size and SHA-256 of each file and of the stage
       databases they were written from, and the source of each file

Each level's three SPEFs are one extraction, scaled to each corner by the
capacitance factors that sign-off uses (1.12 at the slow corner, 1.0 at the
typical one and 0.88 at the fast one). The Liberty views are written one
corner a session from the kit's standard-cell Liberty, revision 0.1.4, which
every step of both levels and both sign-offs read. The top's views leave out the
driving cells of its ports, so that you time it with your own drivers. The SDCs are the files that sign-off
reads. They take the reference of each port budget from ``at_mean_arrival``
in the sign-off tool's ``sdc.tcl``, which you need beside them (Lifeline-PA
specification, section Constraint files).

Outline and pins
----------------

The outline is 3580.32 x 2317.14 um (8,296,103 um2, aspect 1.545:1). How it
is derived is given in the Lifeline-PA specification, section Floorplan and
power. The PHY stands at the west end of the spine with its signal pins
facing east, and the egress SRAMs at its east end.

Signal pins on the west and east edges lie on the horizontal layers Metal3 and
Metal5, and those on the north and south edges on the vertical layers Metal2
and Metal4.

.. list-table:: Pins of ``lpa_top`` by edge, run top-route-13
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Span (um)
   * - west, above the PHY
     - ``nand_*`` of channels 0 and 2
     - Metal3, Metal5
     - y = 1380.12 to 1474.20
   * - west, below the PHY
     - ``nand_*`` of channels 1 and 3
     - Metal3, Metal5
     - y = 842.94 to 940.12
   * - west, at the PHY
     - ``phy_vdda``, ``phy_vssa``
     - TopMetal2, 10 um wide
     - y = 1145.12 to 1155.12 (``phy_vdda``) and 1165.12 to 1175.12 (``phy_vssa``)
   * - east, facing the egress row band
     - ``rec_valid``, ``rec_data``, ``rec_active``, ``rec_credit``,
       ``trig_in``, ``trig_out``
     - Metal3, Metal5
     - y = 1072.71 to 1244.43
   * - north, at the end of the channel between the partitions
     - ``apb_p*``
     - Metal2, Metal4
     - x = 1770.16 to 1810.08
   * - south, at the end of the channel between the partitions
     - ``clk``, ``rst_n``, ``apb_clk``, ``apb_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - Metal2, Metal4
     - x = 1770.16 to 1810.08
   * - west and east, at the ends of the core straps
     - ``VDD``, ``VSS``
     - TopMetal2, 10 um wide
     - see Power

The ``nand_*`` probe inputs run straight to the PHY's analog receivers. They
have no timing arcs and no budget.

Each partition is 1750 x 819 um, with its signal pins on Metal2 and Metal4 in
a window on its south edge from 1400 to 1735 um from its west edge (run
channel-route-6). In the top, ``u_channel0`` is placed R0 in the north-west,
``u_channel1`` MX in the south-west, ``u_channel2`` MY in the north-east and
``u_channel3`` R180 in the south-east, so that every window faces the spine
beside the channel between the west and east copies.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Supply
   * - ``lpa_channel``
     - Metal2 to Metal5
     - Metal5 straps along the rows and TopMetal1 straps 4 um wide at a 50 um
       pitch, which are its supply pins
   * - ``lpa_top``
     - Metal2 to TopMetal1
     - TopMetal2 straps, with TopMetal1 straps and a ring on TopMetal1 and
       TopMetal2 below them

The top's abstract blocks each layer that the top uses over its whole
outline, TopMetal2 included, so no wire of yours can cross the block.

Power
-----

The core grid carries ``VDD`` and ``VSS`` on TopMetal2 straps 10 um wide that
run east to west in pairs, 10 um apart at a 60 um pitch. TopMetal1 straps
2.2 um wide at a 75.6 um pitch join them to the cell rails, TopMetal2 meets
each partition's TopMetal1 supply pins where it crosses them, and a 5 um ring
on TopMetal1 and TopMetal2 runs in the edge margin.

Each strap ends in a supply pin at the die edge, on TopMetal2 and as wide as
the strap, so you feed the grid from both the west and the east edge. The
straps that cross the PHY's rows start east of its keep-out and are fed from
the east edge only. ``VDD`` and ``VSS`` have 68 feed pins each (run
top-route-13). Where your TopMetal2 meets them, keep to the kit's TM2.bR,
which asks for 5 um between lines wider than 5 um that run side by side for
more than 50 um.

Sign-off's power analysis runs at the typical corner (1.2 V) with the
activity of the sign-off testbench's sustained workload (40.0 us). The top's
analysis (251.3 mW, run top-route-13) counts each partition with the 40.89 mW
of the partition's own analysis and the PHY with the 48.0 mW of its view.
Because the PHY's power is only what its view states, sign-off gives the total
and the IR drop as estimates. The PHY's share is drawn from ``phy_vdda``, not
from the core rails, and is left out below.

.. list-table:: Current on each core rail, typical corner
   :header-rows: 1

   * - Part
     - Power (mW)
     - Current on ``VDD`` and on ``VSS`` (mA)
     - Run
   * - top's own cells and SRAMs, without the PHY and the partitions
     - 39.7
     - 33.1
     - top-route-13
   * - one partition
     - 40.89
     - 34.1
     - channel-route-6
   * - four partitions
     - 163.6
     - 136.3
     - channel-route-6
   * - ``lpa_top`` in all
     - 203.3
     - 169.4
     - top-route-13 and channel-route-6

The drop on each core rail is shared as 1.0% in the partition and 2.0% at the
top, 3% in all (Lifeline-PA specification, section Sizes and margins).

.. list-table:: Worst drop on the core rails (estimates)
   :header-rows: 1

   * - Level
     - Rail
     - Drop
     - Limit
     - Run
   * - ``lpa_channel``
     - ``VDD``
     - 0.81 mV (0.07%)
     - 1.0%
     - channel-route-6
   * - ``lpa_channel``
     - ``VSS``
     - 1.19 mV (0.10%)
     - 1.0%
     - channel-route-6
   * - ``lpa_top``
     - ``VDD``
     - 5.24 mV (0.44%)
     - 2.0%
     - top-route-13
   * - ``lpa_top``
     - ``VSS``
     - 4.53 mV (0.38%)
     - 2.0%
     - top-route-13

PHY
---

Keep-out
~~~~~~~~

The PHY has a keep-out of 20 um, and no signal may be routed over the macro.
Its abstract blocks Metal1 to TopMetal2 apart from its pins, and no row lies
within 20 um of it, so no cell is placed there. Before global routing, the
flow closes the keep-out to other wires with routing obstructions. The north,
south and west strips are closed on all signal layers (Metal1 to
TopMetal1). The east strip, which the signal pins face, is closed on all
signal layers but Metal3 and Metal5, the layers of those pins. Both run east
to west, so a wire can cross the east strip only straight into a pin. The
obstructions (22 of them) stay in the database
through detailed routing and the ECO.

``make check-phy-keepout`` measures the final layout against the keep-out.

.. list-table:: PHY keep-out on the final layout, run top-route-13
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells examined
     - 91,009
   * - nearest standard cell to the PHY outline
     - 20.16 um
   * - standard cells inside the 20 um keep-out
     - 0
   * - signal shapes examined, on routed nets
     - 732,703 on 40,899 nets
   * - signal shapes that land on the PHY's own pins
     - 128
   * - signal shapes over the PHY other than on its own pins
     - 0
   * - shapes of nets without a PHY pin inside the keep-out
     - 0
   * - nearest shape of a net without a PHY pin to the PHY outline
     - 20.27 um

Analog supply
~~~~~~~~~~~~~

The PHY takes 1.2 V on ``phy_vdda`` and ``phy_vssa`` and draws 40 mA static
(43.2, 48.0 and 52.8 mW in the slow, typical and fast views). Each net enters
on its own west-edge pin and runs as one TopMetal2 strap, as wide as the PHY's
10 um supply pin, to ``vdda`` or ``vssa``. Neither is ever joined to the core
grid, and you must keep them apart from ``VDD`` and ``VSS`` in your grid as
well.

``make check-phy-supply`` solves each net's resistance from its feed pin to
the PHY's pin at 40 mA and gives the drop against 2% of 1.2 V (24 mV), and the
current density of each strap against the technology LEF's DC limit for its
layer (16 mA/um on TopMetal2). It also fails if either net touches another.
The current is the 40 mA of the PHY's views, so the drop is an estimate.

.. list-table:: PHY supply on the final layout, run top-route-13
   :header-rows: 1

   * - Net
     - Drop (mV)
     - Limit (mV)
     - Strap current density (mA/um)
     - Limit (mA/um)
   * - ``phy_vdda`` to ``vdda``
     - 1.459
     - 24.0
     - 4.00
     - 16.0
   * - ``phy_vssa`` to ``vssa``
     - 1.459
     - 24.0
     - 4.00
     - 16.0

Interface timing
~~~~~~~~~~~~~~~~

The PHY's views carry the same interface timing at all corners (Lifeline-PA
specification, section PHY timing model). Its internal clock arrives 0.9 ns
after its clock pin, so the top's tree clocks that pin 0.9 ns ahead of the
partitions' beat registers. The drive of the beat pins and the capacitance of
the PHY's inputs are assumed in its views, so the slacks and the beat hold
below are estimates.

.. list-table:: PHY interface timing as met, top sign-off, run top-route-13 (ns)
   :header-rows: 1

   * - Pins
     - Figure
     - Value
     - Slack, slow
     - Slack, typ
     - Slack, fast
   * - ``beat_valid``, ``beat_data``
     - latest valid after the clock pin, setup at the partitions' beat pins
     - 2.1
     - +2.966
     - +4.207
     - +4.887
   * - ``ctl_enable``, ``ctl_time_load``, ``ctl_time_value``
     - setup to the clock pin
     - 1.0
     - +4.742
     - +5.720
     - +6.277
   * - ``ctl_enable``, ``ctl_time_load``, ``ctl_time_value``
     - hold after the clock pin
     - 0.3
     - +0.734
     - +0.340
     - +0.108

The beats' hold and the skew are measured on both levels flat, with their
extractions. ``make check-skew`` gives, for each partition, how far the clock
of its beat registers lies from the PHY's internal clock (its clock pin's
arrival plus 0.9 ns), against a limit of 0.6 ns. The beats change no earlier
than 1.0 ns after the PHY's clock pin, and the partition allows them a
minimum of 0.0 ns, so the top adds delay on the near routes. The hold slack
below is the top's sign-off at each partition's beat pins, with the partition
as its timing view, at the fast corner. ``make flat-timing`` reads +0.038 ns
as the worst hold of both levels flat at the fast corner.

.. list-table:: Beat clock skew (make check-skew, flat) and beat hold (top sign-off), run top-route-13 (ns)
   :header-rows: 1

   * - Partition
     - Skew, slow
     - Skew, fast
     - Beat hold slack, fast
   * - ``u_channel0`` (north-west)
     - 0.090
     - 0.492
     - +1.093
   * - ``u_channel1`` (south-west)
     - 0.076
     - 0.481
     - +1.033
   * - ``u_channel2`` (north-east)
     - 0.066
     - 0.476
     - +1.382
   * - ``u_channel3`` (south-east)
     - 0.046
     - 0.460
     - +1.377

Port budgets
------------

A port budget is the part of the cycle that the other side of a port may
spend. Every budget counts from the mean clock arrival at the registers of
the level being timed, so it does not move with the clock tree's insertion
(Lifeline-PA specification, section Port budgets and constraints). For
``lpa_top`` that arrival is 2.844 ns at the slow corner and 1.232 ns at the
fast corner on ``clk``, and 1.117 ns and 0.465 ns on ``apb_clk`` (run
top-route-13). The top's inputs are timed with a ``sg13g2_buf_2`` driving them
and its outputs with 15 fF. In shift mode the tester takes 10.0 ns on each
side of every port.

Sign-off lists only the worst path into each endpoint, so a group's slack is
the worst of the paths that it lists from or to the group's ports.

.. include:: generated/ports_lpa_top.rst

The resets ``rst_n`` and ``apb_rst_n`` carry no budget. Each is bounded to one
period of its own clock, with no hold check, because it is released only
through its synchronizer.

Inside the top, the partition's ports have the budgets given in the
Lifeline-PA specification, section Partition budgets. The top may spend
5.5 ns of the cycle outside the partition in function mode and 20.0 ns in
shift mode. The partition's slacks below come from its sign-off.

.. include:: generated/ports_lpa_channel.rst

Clocks, resets and test
-----------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Function mode
     - Shift mode
     - Registers
   * - ``clk``
     - ``clk``, south edge
     - 8.5 ns
     - 40 ns
     - PHY, partitions, merge, egress, sequencer, register file, east port
   * - ``apb_clk``
     - ``apb_clk``, south edge
     - 20 ns, asynchronous to ``clk``
     - 40 ns
     - APB slave and its half of the request handshake

Both clocks are timed with 0.25 ns of setup and 0.05 ns of hold uncertainty,
and all cells and nets are derated by 5% early and late. The APB access is the
only crossing between them. It is a four-phase handshake through two-stage
synchronizers, and each of its paths is bounded to one ``clk`` period with no
hold check (Lifeline-PA specification, section Clocks).

Resets
~~~~~~

``rst_n`` and ``apb_rst_n`` are low active, asserted asynchronously and
released through a two-stage synchronizer in their own domain. Each must be
held low for at least 60 ns (three ``apb_clk`` cycles). For ``rst_n`` this
lets the APB side see the ``clk`` domain in reset, and for ``apb_rst_n`` it
lets the APB domain's synchronizer clear. The partitions take the ``clk``
domain's synchronized reset and release it again through a synchronizer of
their own, two ``clk`` edges later.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - What happens
   * - ``rst_n``
     - The ``clk`` domain and the partitions are reset, beats are ignored,
       and ``rec_active`` is low, so nothing is sent and credits are ignored.
       An APB access during the reset completes in its first access cycle
       with ``apb_pslverr``, reads zero and writes nothing. An access that was
       waiting for the ``clk`` domain when ``rst_n`` fell completes by the
       fourth rising edge of ``apb_clk`` after the fall, with ``apb_pslverr``
       high and reading zero, or normally where the ``clk`` side had already
       answered, and a write that it made before the reset is cleared by it.
   * - ``apb_rst_n``
     - The ``clk`` domain keeps running. An access that the ``clk`` side
       holds is finished there (a write takes effect) and its answer is
       dropped. The next APB access waits until that answer has been
       withdrawn.

An access started in the first cycle after either reset is served normally.
The receiver of the east port must be reset by the same ``rst_n`` and return
its full credit count when it sees ``rec_active`` rise. Both are given in the
Lifeline-PA interface, sections Resets and East record port.

Scan
~~~~

Full scan uses muxed scan flip-flops on every register except the PHY's, in
21 chains on ``scan_in[20:0]`` and ``scan_out[20:0]`` at the south edge. Each
chain stays within one clock domain and needs no lockup latch. To shift, hold
``scan_en`` and ``test_mode`` high and run both clocks at 25 MHz (40 ns). In
``test_mode`` the reset synchronizers are bypassed and the reset pins act on
the flops directly, so hold both resets inactive while you shift. In function
mode ``scan_en`` and ``test_mode`` must be low.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock
     - Registers
     - Flops per chain
     - Run
   * - 0 to 15
     - ``clk``
     - the partitions, chain ``k`` of channel ``c`` being chain 4c + k
     - 1199
     - channel-route-6
   * - 16 to 19
     - ``clk``
     - the top's own ``clk`` domain
     - 1250, 1251, 1250 and 1251
     - top-route-13
   * - 20
     - ``apb_clk``
     - the ``apb_clk`` domain, headed by its one falling-edge flop
     - 97
     - top-route-13

``make scan-sim`` shifts a pattern through each chain of the final
netlists. All 4 chains of the partition flush (channel-route-6), and all 21
chains of the top with the partitions' netlists in place (top-route-13).

Clock gating
~~~~~~~~~~~~

The clock gates are the kit's ``sg13g2_slgcp_1`` behind the
``lpa_clock_gate`` wrapper. They gate the configuration banks (comparators,
timing table, sequencer settings), which change only on a register write, the
merge's queue entries and the egress buffer's read data registers. Their test
enable is driven by ``scan_en``, so every gated register shifts.

What is not checked
-------------------

The figures above rest on these limits of the checks behind them (sign-off
notes of runs channel-route-6 and top-route-13).

- The PHY is a black box. DRC and LVS stop at its abstract, and its power,
  arcs and pin loads are those of its views, so every figure that includes
  it is an estimate until the mixed-signal team confirms them.
- The SRAMs are the kit's, and DRC and LVS take them as black boxes.
- DRC leaves out the density rules, and the router's own checker skips some
  LEF58_ENCLOSURE rules of the technology LEF. Your fill and density check
  at chip level cover the first.
- At the top, antennas are not checked on the partitions' inputs, because
  the partition's abstract has no ANTENNAGATEAREA. The partition checks its
  own inputs in its own sign-off.
- Power comes from a simulation without cell delays, so glitch power is left
  out. IR drop is static, with ideal supplies at the feed pins. No dynamic
  drop, electromigration of the core grid or crosstalk is analysed.
