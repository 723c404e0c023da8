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
found 709 violations at placement and added 8,926 buffers (3,003 more cells
than top-route-5's placement). Its later stages and sign-off are not part
of this record.
