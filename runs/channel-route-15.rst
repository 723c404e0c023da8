channel-route-15
================

The partition with the registered ports' buffers taken off after global
placement (commit 22583de), from a build folder that began empty. The
synthesis, floorplan, scan and grid stages were built with ``make
channel-grt THREADS=8`` on the flow of commit 198361d (these stages are the
same in 22583de); placement, the tree stage and global routing ran at 6
threads in a working folder of their own and were copied into the build
folder, and detailed routing ran there with ``make channel-route
THREADS=12``.

Where channel-route-14's markers came from
-----------------------------------------

The build folder was empty, so channel-route-14 was first rebuilt through
global routing from committed files (commit 198361d, 8 threads). It
repeated channel-route-14's figures exactly (-0.324 ns at the slow corner
and +0.033 ns hold at the fast corner after repair). Its global routes
were then routed in detail in a scratch folder, outside the flow, with the
router's marker report written after every iteration
(``detailed_route -drc_report_iter_step 1``, 8 threads). Markers at the
end of each iteration, in all and in the port window (x = 1450 to 1750 um,
y = 0 to 200 um)::

    iteration   1      2      3     4     5     6     7    8    9   10   11   12   13   14   15
    all     12249  10917   3328  1883  1629  1242  1031  860  782  574  385  210  147  118  118
    window   2254   2341   1724  1333  1269  1099   933  785  743  557  385  210  147  118  118

The run was stopped after its fifteenth iteration. From the fifth
iteration on, nearly all markers lay in the window, and from the eleventh
all of them, and
most of them in x = 1500 to 1650 um, y = 50 to 150 um, mostly Metal2 shorts
and spacing. The nets of the worst 25 um squares were reset and scan
enable fanout nets that feed the port registers, port buffers with their
registers (for example ``input1542`` at (1512, 87) um driving
``beat_data_q[68]`` at (1430, 53) um), hold delay cells of the inputs, and
logic of the configuration read data.

Cell area per 25 um square after global routing was 90 to 120% of the
square in the rows just above the fixed register band (y = 85 to 135 um),
where the placer had put the port buffers: 227 and 235 buffers in the two
25 um rows above the band after placement, with 190 repair buffers, 174
hold delay cells and 95 fanout buffers in x = 1375 to 1750 um, y = 60 to 185
um after global routing. Every port net ran from its pin up through the
register band to its buffer and back down to its register.

Tries
-----

The buffers taken off before global placement (in place of ``buffer_ports``,
the scan ports keeping theirs): placement met its timing (+0.328 ns), the
tree stage read -0.412 ns before its global routes, and its global routing
stopped on congestion (``[ERROR GRT-0116] Global routing finished with
congestion``) in 17 routing cells at x = 650 to 750 um, y = 250 to 350 um,
where the die state's time region meets the east end of the lower
die-state SRAM, and two at x = 1050 um, y = 280 um. The placer had spread
the rest of the partition differently.

The buffers taken off after global placement by editing the database
(disconnecting each buffer and joining its port to the register's net):
``repair_design`` then stopped on signal 11 in
``odb::dbModITerm::getParent`` twice, once with ``sta::network_changed``
after the edits. ``remove_buffers`` with each buffer's name as an argument
of its own took exactly the 358 buffers named and kept each port's net
name, and is the form kept.

Kept: the buffers off after global placement
--------------------------------------------

Global placement is unchanged (the cell area per square above y = 110 um
equals the rebuild's), and the 358 buffers leave their places free before
repair and legalization. The placement stage's worst slack was +0.284 ns
with estimated wires. The tree stage, then global routing::

    tree           slow setup WNS  -1.151 TNS    -27.46   hold WNS  -0.728 TNS    -52.86
    repaired grt   slow setup WNS  -3.154 TNS    -60.86   hold WNS   0.013 TNS      0.00
    repaired grt   fast setup WNS   1.829 TNS      0.00   hold WNS  -0.034 TNS     -0.07
    global route   slow setup WNS  -0.575 TNS     -6.26   hold WNS   0.037 TNS      0.00
    repaired       slow setup WNS  -0.306 TNS     -2.32   hold WNS   0.160 TNS      0.00
    repaired       fast setup WNS   1.983 TNS      0.00   hold WNS   0.043 TNS      0.00

Global routing had no overflow. Global route guides touching the port
window (x = 1375 to 1750 um, y = 10 to 210 um), against the rebuild of
channel-route-14: Metal2 12,410 (13,364), Metal3 6,278 (7,759), Metal4 1,380
(2,638), Metal5 324 (669). The input ports' hold repair put a delay cell on
200 inputs, between the pin and the register.

Detailed routing
----------------

Router markers at the end of each iteration (the router's own count,
``DRT-0199``), against the rebuild of channel-route-14 on the same settings::

    iteration            0      1     2     3     4     5     6    7    8    9   10   11
    channel-route-15 21934  10305  9173  1699   681   344   221   97   46   42    4    0
    rebuild          24041  12249 10917  3328  1883  1629  1242 1031  860  782  574  385

The router reached no marker at its eleventh iteration. The route stage then
found 13 antenna nets, put in 30 diodes and routed again (944, 82, 64, 25,
25 and 0 markers), and ended with no unrouted net, no router marker and no
antenna violation (``route: 0 unrouted nets, 0 router violations, 0 antenna
violations``), 1 h 4 min after it started at 12 threads, against 3 h 34 min
for channel-route-14's thirty iterations. The layout picture of the routed
partition is ``channel-route-15.png``.

Timing with the extracted wires, as the route stage reports it::

    detailed route slow setup WNS  -1.073 TNS    -37.83   hold WNS   0.079 TNS      0.00
    detailed route fast setup WNS   1.860 TNS      0.00   hold WNS   0.017 TNS      0.00

The worst path runs in the die state to ``u_die_state/stage3_entry_valid``,
with an inverter of 1x drive (``u_die_state/_13532_``) on 0.271 pF and a
slew of 1.70 ns; the next ones, from the history's read data registers to
the record registers, reach -0.825 ns.

ECO stage
---------

The ECO stage's sizing and pin swaps (33 cells sized up, 6 pin swaps) took
the slow corner to +0.031 ns on the routed parasitics, and its hold repair
put 5 buffers at the history SRAMs' data inputs (+0.051 ns at the fast
corner). It cleared 106 changed nets for routing. Its router, with only
those nets free, held its markers from the fifth iteration on (1038, 196,
192, 117, 71, 69, 69), and the same stage run again in a scratch folder with
a marker report each iteration put them at the east end of the lower
die-state SRAM (51 and 41 of 192 after the second iteration in the 50 um
squares at x = 700 and 750 um, y = 300 um), on die-state nets, where the
route stage had left none. That run of the stage was stopped.

The ECO stage now stops its routing after 8 iterations and routes again up
to three times round the markers left, each time taking the wires off every
net within 20 um of a marker (commit 8416667). Its run on channel-route-15's
routed database (``make channel-final ... THREADS=12``, which ran the ECO
stage) repeated the sizing above; its first routing ended at 9 markers
(1038, 196, 192, 117, 71, 69, 69, 9), and its first round, with 162 nets
cleared round them, ended at 9 again (1422, 244, 166, 120, 61, 38, 9, 9, 9).
The 9 markers lie at the south-east corner of the lower die-state SRAM,
within a few um of (713, 309) um, on its keep-out edge: Metal2 spacing to
the macro, Metal3 and Metal4 shorts between die-state nets, and one Metal5
spacing to a ``VSS`` strap. Its second round was running when this record
was written; its end, the extraction after it, the final stage, the views
and sign-off are not in this record.

Next
----

The markers are where the tree stage's global routing overflowed in the
first try above, where the die state's time region meets the SRAM's east
end, and the ECO's sized cells there come from the region's paths. A
remedy belongs at that corner (room for the wires round the macro's corner,
or the sized cells kept off it) and is not tried here.
