top-route-6: the top's tree built on every tap
==============================================

top-route-5's database was taken again from its stitched placement, in a
separate build folder on 7 threads, with the clock tree stage of commit
79ead4c, which no longer puts a buffer of its own ahead of each block's
clock pin, and the later stages of 6f3e616 (the GDS was streamed again with
the partition's own layout merged in). The build was then copied to
``build/``. The floorplan's row trimming and the top's capacitance margin of
79ead4c are not in this run (top-route-7).

Cause and fix
-------------

In top-route-5 the tree builder skipped the west and east tap nets:

::

    [WARNING CTS-0105] Net "trunk_west_1_net" already has clock buffer u_channel0_clock_driver_8534. Skipping...

With the block's buffer gone, the partitions and the PHY join the tap nets
as macro sinks, and every tap gets its tree:

::

    [INFO CTS-0011]  Clock net "trunk_west_1_net" for macros has 7 sinks.
    [INFO CTS-0011]  Clock net "trunk_east_5_net" for macros has 8 sinks.
    cts: sg13g2_dlygate4sd3_1 ahead of u_phy, worst macro skew 0.488 ns (was 1.024)
    cts: sg13g2_buf_4 ahead of u_channel1, worst macro skew 0.439 ns (was 0.488)
    cts: sg13g2_buf_4 ahead of u_channel0, worst macro skew 0.398 ns (was 0.439)
    cts: PHY to partition clock skew 0.396 ns against a limit of 0.600 ns, met, with 3 balance cells

.. list-table::
   :header-rows: 1

   * - Stage
     - top-route-5: setup (TNS) / hold slow / hold fast (ns)
     - top-route-6: setup (TNS) / hold slow / hold fast (ns)
   * - clock tree
     - +0.300 (0) / +0.058 / +0.029
     - +0.314 (0) / +0.170 / +0.050
   * - global route, repaired
     - +0.067 (0) / +0.143 / -0.022
     - +0.082 (0) / +0.190 / +0.051
   * - detailed route, extracted
     - -0.220 (-1.17) / -0.120 / -0.039
     - -0.153 (-0.46) / +0.110 / -0.027
   * - ECO and final, extracted
     - -0.069 (-0.10) / +0.058 / +0.052
     - -0.024 (-0.03) / +0.196 / +0.035

Global routing had no overflow (5.34 m of wire); detailed routing ended
with 0 violations after one antenna round (24), and the ECO rerouted 80
nets. The final database has 40,598 cells without fill, 0 router markers
and 0 antennas.

.. image:: lpa_top_route.png
   :width: 640
   :alt: lpa_top after routing (top-route-6)

Sign-off
--------

``signoff run signoff/lpa_top.toml -j 8 --record`` on this database:

::

    PASS  clocks       16 of 16 items passed, 236 s
    PASS  lvs          11 of 11 items passed, 774 s
    PASS  drc          3 of 3 items passed, 1867 s
    FAIL  electrical   5 of 19 items passed, 121 s
    FAIL  slack        38 of 39 items passed, 123 s
            fail setup/func/slow_1p08V_125C: -0.52213 ns (at least 0), u_merge/g_queue[1].g_slot[0].from_above$_DFF_PN0_/Q to u_merge/ahead_of_next_q[13]$_DFF_PN0_/D; 18 of 11309 endpoints miss, by 4.74 ns in all
    FAIL  routing      5 of 6 items passed, 347 s
            fail shorts: 1 shorts: VDD to the obstruction of u_channel1 on Metal1 at 1700.953 842.830 um
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL lpa_top (not signed off): 27 passed; failed: routing, slack, electrical; open: levels; not applicable: frozen, faults, record

Against top-route-5, clocks, lvs (the partition's GDS merged in), structure
and crossings now pass; the setup miss fell from -0.608 ns on 38 endpoints
to -0.522 ns on 18. The three failures were then listed in
``signoff/pending``, and ``--only routing,slack,electrical`` read them OPEN.
Flat timing and the skew check on the final netlists and SPEFs:

::

    skew: slow corner, worst 0.164 ns against a limit of 0.600 ns
    skew: fast corner, worst 0.492 ns against a limit of 0.600 ns
    flat: func slow setup worst slack -0.214 ns, TNS -0.745 ns
    flat: func slow hold worst slack -0.408 ns, TNS -39.123 ns
    flat: func fast hold worst slack -0.273 ns, TNS -30.076 ns

The flat hold misses are at the ``rec_data`` outputs, whose budgets count
from the mean clock arrival of every register, the partitions' included,
once the design is flat. A query in the same flat session at the fast
corner gives +0.848 ns of hold from the PHY to ``u_channel1/beat_data_q[16]``.

top-route-7
-----------

The flow of commit 79ead4c (rows trimmed 10 um around every partition, a
50% capacitance margin in the top's repairs, and the tree as in top-route-6)
was run from the floorplan in a separate build folder on 6 threads, while
top-route-6 was being signed off:

::

    rows within 10 um of a partition: 0          (6 in top-route-5's floorplan)
    place: top logic region 847881 um2 free, 554423 um2 of cells, utilization 65.4%
    clock tree   slow setup WNS   0.360 TNS      0.00   hold WNS   0.158 TNS      0.00
    cts: PHY to partition clock skew 0.396 ns against a limit of 0.600 ns, met, with 3 balance cells
    repaired     slow setup WNS   0.097 TNS      0.00   hold WNS   0.115 TNS      0.00
    repaired     fast setup WNS   3.200 TNS      0.00   hold WNS   0.005 TNS      0.00

Global routing had no overflow (5.51 m of wire). The capacitance margin
found 709 violations at placement and added 8,926 buffers (37,313 own cells
against 34,395 in top-route-5's placement). Detailed routing then ended with
0 violations after two antenna rounds, at -0.046 ns of setup (TNS -0.06) and
+0.093/-0.027 ns of hold on the flow's extraction. Its ECO, final stage and
sign-off are not part of this record.
