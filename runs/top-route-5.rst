top-route-5: the top to GDS and through its first full sign-off
===============================================================

The top of commit 33e57ca (RTL of ad770e8) was built in ``build/`` from
synthesis to GDS on the partition of channel-route-3 and its final views, on
8 threads, with the routing-stage and ECO-stage region handling of caf92f2
and the final-stage region removal of 7e19aa8 (those scripts changed while
the run waited for them). Place to GDS took about an hour.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS / TNS (ns)
     - Hold slow / fast (ns)
     - Other
   * - placed (own logic)
     - +0.326 / 0
     - not run
     - region 61.7% after placement, 34,395 cells (6,304 buffers)
   * - clock tree, placement parasitics
     - +0.300 / 0
     - +0.058 / +0.029
     - PHY-to-partition skew 0.389 ns with 2 balance cells
   * - global route, repaired
     - +0.067 / 0
     - +0.143 / -0.022
     - no overflow, 5.35 m of wire
   * - detailed route, extracted
     - -0.220 / -1.17
     - -0.120 / -0.039
     - 0 violations after one antenna round (22)
   * - ECO, extracted
     - -0.069 / -0.10
     - +0.058 / +0.052
     - 102 nets rerouted
   * - final, function mode
     - -0.069 / -0.10
     - +0.058 / +0.052
     - 0 router markers, 0 antennas, 41,184 cells without fill

.. image:: lpa_top_route.png
   :width: 640
   :alt: lpa_top after routing

Sign-off
--------

``signoff run signoff/lpa_top.toml -j 6`` on this database gave its first
full verdict on the top. Among others, lock, rebuilt, design, equiv, bench,
gatesim, rtl, coverage, mutants, grid, ir, power, placement, antenna,
macros, corners, parasitics, constrained, exceptions and sdc passed. These
failed:

::

    FAIL  structure    fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
    FAIL  crossings    fail unlisted/func: 89 crossings with no [[crossing]] entry
    FAIL  electrical   fail fanout/func/slow_1p08V_125C: 21 pins over; worst trunk_west_1/X 222 (at most 8), wire8538/X 110 (at most 8)
                       fail slew/func/slow_1p08V_125C: 122 pins over; worst u_egress/write_data_q[68]$_DFF_PN0_/D 3.551 ns (at most 2.507)
                       fail capacitance/func/slow_1p08V_125C: 38 pins over; worst hold9648/X 381.9 fF (at most 300)
    FAIL  slack        fail setup/func/slow_1p08V_125C: -0.6083 ns (at least 0), u_merge/occupied_q[4]$_DFF_PN0_/Q to u_merge/ahead[14]$_DFF_PN0_/D; 38 of 11308 endpoints miss, by 9.79 ns in all
    FAIL  clocks       fail port_skew/func/slow_1p08V_125C/clk: 0.95263 ns (at most 0.5); 132 of 142 port registers over
                       fail slew/func/typ_1p20V_25C: 841.32 ps (at most 150), u_merge/arrive_horizon_q[172]$_DFF_PN0_/CLK; 417 of 5099 pins over
    FAIL  routing      fail shorts: 1 shorts: VDD to the obstruction of u_channel1 on Metal1 at 1700.953 842.830 um
    FAIL  lvs          fail gds/macros: 1 macros differ from their own GDS files: lpa_channel

Diagnosis
---------

- **Clock tree.** The tree builder skipped the west and east tap nets
  (``CTS-0105: Net "trunk_west_1_net" already has clock buffer
  u_channel0_clock_driver_8534. Skipping...``): the buffer that the stage put
  ahead of each block's clock pin made it take those nets as already built.
  The 222 and 264 registers of those zones hung straight on their tap
  buffer, which explains the fanout of 222, the clock slews, the port skew
  at the east port and much of the setup miss. That buffer was there for
  placed partition views, whose clock pin carried 17 pF; the final view's
  pin carries 0.13 pF, so the stage no longer adds it (top-route-6).
- **Setup.** The worst path also runs through ``u_merge/_22069_``, a 1x
  OAI21 driving 157 fF with a 2.3 ns slew. The top's repairs have no
  capacitance margin, unlike the partition's 50%.
- **Short.** The rows that the floorplan keeps for the top logic region are
  split out after the rows near the partitions are cut, so the region's
  bottom row runs along the north edge of ``u_channel1`` from x = 1633.9 to
  1770.2 um, and its Metal1 rail overlaps the partition's obstruction.
- **LVS.** The stream left ``lpa_channel`` as an empty cell; commit 6f3e616
  merges the partition's own GDS into the top's.
- **Structure and crossings.** The top's configuration listed neither the
  unread APB address bits nor the APB and reset crossings; commit 9dc93eb
  adds them (``--only structure,crossings`` then passes 7 of 7 and 9 of 9).

Not covered: the top's DRC ran on this GDS without the partitions' own
layout inside their cells.
