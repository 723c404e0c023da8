channel-route-17
================

The partition with the repairs, a fixed buffer on every port and abc's
speed script, built from committed files in a build folder that began
empty. Synthesis to global routing ran with ``make channel-grt THREADS=8``,
detailed routing with ``make channel-route THREADS=12`` and the ECO stage
with ``make channel-eco THREADS=12``, all at commit a689058; the final
stage, GDS, views and hand-off part ran as named below.

Synthesis
---------

abc's speed script (``ABC_AREA = 0``) mapped the partition in 21,372 cells
with 926,279 um2 of cell area (``reports/synth_stat.txt``). The same flow
with the area script, run in a scratch folder to the global route stage,
gave 25,495 cells and 917,526 um2, and stopped at that stage's gate with
-0.494 ns at the slow corner after repair.

Placement
---------

::

    place: 358 port registers fixed next to their pins, at most 107.4 um away, and 358 buffer places at most 95.1 um away
    place: 358 port buffers fixed between their pins and registers
    place: 120 capture flops fixed beside their SRAM pins, at most 24.4 um away
    place: 1592 cells of the die state's time subtractions (18982 um2) kept in a 203 um square below its lower SRAM
    place: port registers at most 107.6 um from their pins, 0 beyond 110 um

The first run of this placement, with the net between each pin and its
buffer left free, stopped in the clock tree stage's hold repair on
``cfg_wdata[26]`` (RSZ-3009: the net's only load was the fixed buffer);
with that net dont_touch, the route stage's input diodes stopped on it
(ODB-0373). Both are mended in commit a689058, and this run is the one
after. The floorplan check on the placed partition reads utilization 59.1%
(its one fault, the listed miss ``partition_utilization``).

Clock tree and global routing
-----------------------------

::

    repaired grt   slow setup WNS  -0.229 TNS     -1.08   hold WNS  -0.141 TNS     -0.14   (clock tree stage)
    global route   slow setup WNS  -0.204 TNS     -0.93   hold WNS  -0.118 TNS     -0.13
    repaired       slow setup WNS  -0.107 TNS     -0.11   hold WNS   0.207 TNS      0.00
    repaired       fast setup WNS   1.977 TNS      0.00   hold WNS   0.051 TNS      0.00

No overflow on any layer, 3.02 m of global routes. The one endpoint below
zero after repair is a history flop (``_15039_``), from
``u_history.spare_count_q[1]`` through two long buffered nets; the die
state's update paths had +0.114 ns.

Detailed routing
----------------

207 input diodes, each beside its port buffer. The router's markers at
the end of each iteration::

    10731  6138  5504  417  120  24  6  0

then one antenna round (19 nets) routed again (613, 104, 85, 1, 0), and::

    route: 0 unrouted nets, 0 router violations, 2 antenna violations
    detailed route slow setup WNS  -0.892 TNS    -17.11   hold WNS   0.130 TNS      0.00
    detailed route fast setup WNS   1.948 TNS      0.00   hold WNS   0.031 TNS      0.00

The worst path is the same history path: on the extraction, with the
sign-off capacitance factor of 1.12, its two buffered nets of 0.28 pF on
``sg13g2_buf_2`` took 0.77 and 0.72 ns, and the capturing flop's clock
came 0.28 ns before the launching one's.

ECO
---

Sizing found 132 endpoints below the 0.08 ns margin, sized 8 cells up and
swapped pins on 2, and reached +0.037 ns at the slow corner on the routed
parasitics; hold repair put 4 buffers in (+0.052 ns). The wires of all
26,733 routed signal nets were taken off and routed again from their
guides. Markers per iteration::

    10788  6048  5934  207  15  0

then one antenna round (7 nets, 16 diodes) routed again (291, 53, 55, 7,
7, 0), and::

    eco: 0 router violations, 0 antenna violations
    eco            slow setup WNS   0.034 TNS      0.00   hold WNS   0.161 TNS      0.00
    eco            fast setup WNS   1.935 TNS      0.00   hold WNS   0.055 TNS      0.00

Final stage, GDS, views and sign-off
------------------------------------

The final stage of commit 917db93 (``make channel-final channel-gds
channel-views handoff-channel CHANNEL_VIEW_DIR=build/lpa_channel/views_final
THREADS=12``). Its first start, at commit a689058, was stopped when its
log showed global_connect skipping the 358 port buffers (ODB-0383): their
supply pins were on no net. The stage now connects them and checks every
cell's supply pins::

    final: supply pins connected with 358 dont_touch cells
    final: every cell's supply pins are on a net
    final: 0 router markers, 0 antenna violations
    final: 26844 cells without fill
    function       slow setup WNS   0.034 TNS      0.00   hold WNS   0.161 TNS      0.00
    function       fast setup WNS   1.937 TNS      0.00   hold WNS   0.055 TNS      0.00

The flow's report lists eight drivers over a fanout of 8 (``wire13346/X``
22); sign-off's electrical check, which counts the pins that it times, reads
at most 6.

``signoff run signoff/lpa_channel.toml -j 4`` on this build, at commit
917db93 with ``runs/signoff.csv`` of commit 373ead7::

    PASS  electrical   19 of 19 items passed
          port_buffers: 0 ports meet logic with no buffer or pad between
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
          drop/VDD: 0.17425 % (at most 1), 2.09 mV
          drop/VSS: 0.17 % (at most 1), 2.04 mV
    FAIL  record       12 of 17 items passed
          fail cell_area_um2: 5.9204e+05, recorded as 5.5186e+05 (within 1.1e+04)
          fail power_mw: 42.561, recorded as 40.895 (within 0.818)
          fail synth_cells: 21368, recorded as 23024 (within 460)
          fail timed_endpoints: 30264, recorded as 29466 (within 589)
          fail wire_length_um: 2.4023e+06, recorded as 2.1964e+06 (within 4.39e+04)
    SIGNOFF FAIL lpa_channel (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Setup +0.034 ns at the slow corner and hold +0.055 ns at the fast corner
(``setup_slack_ns``, ``hold_slack_ns``), both on the kit's Liberty 0.1.4;
power 42.56 mW, wire length 2.40 m. The record check compares with the
layout before the repairs, whose figures ``runs/signoff.csv`` held.

``signoff run signoff/lpa_channel.toml --record -j 4`` on the same build
then wrote these figures to ``runs/signoff.csv`` and read::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lpa_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

This build was made stage by stage from committed files, not by ``make
signoff`` from a clean checkout, and at 12 threads for detailed routing and
the ECO where ``make signoff`` uses its own thread count.

A third ``signoff run signoff/lpa_channel.toml -j 4`` on the same build,
against the renewed figures, read::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS lpa_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
