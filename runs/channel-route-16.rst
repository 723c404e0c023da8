channel-route-16
================

The partition with the repairs, rebuilt from committed files in a build
folder that began empty, and its ECO stage made to route every signal net
again. Synthesis to global routing ran with ``make channel-grt THREADS=8``
and detailed routing with ``make channel-route THREADS=12``, both at commit
69d4086 (the flow of channel-route-15); the ECO stage ran with ``make
channel-eco`` at the commits named below.

Rebuild through detailed routing
--------------------------------

Global routing and detailed routing repeated channel-route-15: no overflow,
-0.306 ns at the slow corner and +0.043 ns hold at the fast corner after
the global route stage's repair, the same router marker counts from the
first iteration on (10305, 9173, 1699, 681, 344, 221, 97, 46, 42, 4, 0),
one antenna round, and then::

    route: 0 unrouted nets, 0 router violations, 0 antenna violations
    detailed route slow setup WNS  -1.073 TNS    -37.83   hold WNS   0.079 TNS      0.00
    detailed route fast setup WNS   1.860 TNS      0.00   hold WNS   0.017 TNS      0.00

The ECO's routing of the changed nets
--------------------------------------

The ECO stage, run with ``make channel-eco THREADS=8`` with a trial change
to its rerouting rounds that was not committed, sized as in
channel-route-15 (151 endpoints below the 0.03 ns margin, 106 nets
changed), and its first routing, which is that of commit 69d4086, ended on
the same 9 markers after the ninth iteration (901, 196, 192, 117, 71, 69,
69, 9, 9). The trial then freed, in each rerouting round, every net with a
cell within the round's reach of a marker and also every net whose global
routing guide crossed that window, the reach doubling each round from
20 um. The first round (386 nets freed, 224 of them by their guides only)
ended on 113 markers after 8 iterations, the second (772 nets, 40 um) on
158, and the third (1757 nets, 80 um) on 219; the run was stopped in the
antenna round after it.

The 9 markers are those of channel-route-15, in x = 712.9 to 722 um, y =
283 to 310 um: the channel between the lower die-state SRAM's east end
(x = 712.91 um, bottom edge at y = 309.38 um) and the die state's rows.
The SRAM's pins are all on its top edge at y = 446.22 um, so the die
state's nets to it climb through that channel on Metal2 and Metal4. The
same stage was run again in a scratch folder up to its legalization, and
the cells within x = 680 to 760 um, y = 270 to 340 um were compared with
the routed database: none was sized, added or moved. Of the 106 changed
nets, 11 have global routing guides in x = 700 to 730 um, y = 290 to 330
um, among them three of the markers' nets (``u_die_state/_04812_``,
``u_die_state/net11628`` and ``u_die_state/net13005``, the last with a
Metal4 guide from y = 302 to 461 um at x = 712.8 um). The incremental
global routing had sent changed nets through the channel that the route
stage's wires already filled, and the router could not make room there
with the other wires fixed; with every net free, the route stage routed the
same guides with no marker.

Kept: the ECO stage routes every signal net again
-------------------------------------------------

Commit 47de79d: after sizing, hold repair and legalization, the ECO stage
takes the wires off every signal net (``ECO_ROUTE_ALL=1``), keeps their
guides, and routes the whole partition again with the route stage's limit
of 30 iterations. Since every wire changes, sizing aims at a setup margin of
0.08 ns in place of 0.03 ns. Run with ``make channel-eco THREADS=12``:

Sizing found 160 endpoints below the 0.08 ns margin, sized 40 cells up and
swapped pins on 9, and reached +0.089 ns at the slow corner on the routed
parasitics (before the new routing); hold repair put 5 buffers at the
history SRAMs' data inputs (+0.051 ns at the fast corner). The wires of
all 31,750 routed signal nets were taken off. The router's markers at the
end of each iteration (``Completing 100%``)::

    15927  9789  9201  1629  683  326  126  86  86  0

then one antenna round (9 nets, 14 diodes) routed again (412, 115, 113, 49,
38, 38, 38, 0), and the stage ended with::

    eco: 0 router violations, 0 antenna violations
    eco            slow setup WNS  -0.105 TNS     -0.22   hold WNS   0.030 TNS      0.00
    eco            fast setup WNS   1.854 TNS      0.00   hold WNS   0.005 TNS      0.00

The stage took 53 minutes at 12 threads. Setup at the slow corner, read in
a separate ``openroad`` session on the ECO's database and extraction, is
missed at five endpoints: ``u_die_state/update_pending_write`` (-0.105 ns),
``update_reset_ce`` (-0.060), ``update_busy`` (-0.035), ``update_state[1]``
(-0.018) and ``u_record_former.queue_q[2][52]`` (-0.005). The worst path
runs from ``u_die_state/sram_low_q[0]`` through 58 cells, 42 of them 2x
NAND gates, on nets of 0.05 pF or less, with 7.87 ns of data delay after 2.32 ns
of clock latency at the launch register. New wires took 0.19 ns from the
sizing's +0.089 ns on this path.

A second pass of the same stage, outside the flow, on this ECO's database
and extraction (setup margin 0.05 ns, only the changed nets routed, 4
threads): sizing found 7 endpoints, sized one cell and swapped pins on 5,
and its 18 changed nets routed clean in 4 iterations (94, 8, 3, 0); after
extraction the slow corner read -0.096 ns (TNS -0.15). Sizing has little
left on these paths.

Final stage, views and sign-off
-------------------------------


``make channel-final channel-gds channel-views handoff-channel
CHANNEL_VIEW_DIR=build/lpa_channel/views_final THREADS=10`` at commit
fd08078 (the first try, at 47de79d, stopped in streaming the GDS on the
route stage's Metal5 blockages, which the final stage now takes off)::

    final: 0 router markers, 0 antenna violations
    final: 8 routing blockages taken off
    function       slow setup WNS  -0.105 TNS     -0.22   hold WNS   0.030 TNS      0.00
    function       fast setup WNS   1.852 TNS      0.00   hold WNS   0.005 TNS      0.00

``signoff run signoff/lpa_channel.toml --out build/signoff/lpa_channel -j 8``
on that build read SIGNOFF FAIL: 27 checks passed, and three failed::

    FAIL  electrical   18 of 19 items passed
        fail port_buffers: 159 ports meet logic with no buffer or pad between: cfg_ack, cfg_error, cfg_rdata[0], cfg_rdata[10], cfg_rdata[11] and 154 more
    FAIL  slack        41 of 42 items passed
        fail setup/func/slow_1p08V_125C: -0.10547 ns (at least 0), u_die_state/sram_low_q[0]$_DFF_P_/Q to u_die_state/update_pending_write$_DFF_PN0_/D; 5 of 10352 endpoints miss, by 0.223 ns in all
    FAIL  record       11 of 17 items passed
        fail cell_area_um2: 5.946e+05, recorded as 5.5186e+05 (within 1.1e+04)
        fail power_mw: 42.415, recorded as 40.895 (within 0.818)
        fail setup_slack_ns: -0.10547, recorded as 0.10882 (within 0.17)
        fail synth_cells: 25491, recorded as 23024 (within 460)
        fail timed_endpoints: 30264, recorded as 29466 (within 589)
        fail wire_length_um: 2.6708e+06, recorded as 2.1964e+06 (within 4.39e+04)

Among the checks that passed: drc (862 KLayout rules, no marker, the SRAMs
black boxes, density not checked), lvs, antenna, routing, ir (static drop
0.217% on VDD, 2.60 mV, and 0.173% on VSS, 2.07 mV, against 1%, with ideal
supplies on the partition's TopMetal1 pins), power (42.4 mW), gatesim,
equiv, mutants and bench. Hold at the fast corner reads +0.005 ns.

The electrical failure comes from commit 22583de: placement takes the
buffers off the 358 registered ports after global placement, so a port
keeps a cell between its pin and its register only where hold repair put a
delay cell there. The check names 159 ports, among them the outputs
``cfg_ack``, ``cfg_error`` and ``cfg_rdata``, and its report lists the
first five only. Read on the final database outside sign-off: 158 of the
163 outputs have no buffer or delay cell on their net, and of the 209
inputs only ``cfg_addr[0]`` and ``cfg_addr[1]``, which drive nothing but
their diodes, have none. The record check compares with
``runs/signoff.csv``, whose partition figures are those of channel-route-6,
before the repairs.

Next
----

A buffer on every port, placed so that the port nets do not climb through
the register band twice (channel-route-14's markers), and setup on the die
state's update paths, where sizing has little left: the path from
``sram_low_q`` runs through 58 cells.
