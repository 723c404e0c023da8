channel-route-3: carry-select time subtractions, to GDS
======================================================

The partition of commit ad770e8, whose die state subtracts times in 13-bit
carry-select blocks, was taken from synthesis to GDS and views in a
separate build folder (4 threads to global route, 6 after it), with the
placement of commit b5004e8 (capture registers at the SRAM pins, nets held
50% below 0.3 pF). The stage scripts were those of b5004e8 before its
shared procedures for the widest drive strength and the nearest free site
were moved into ``common.tcl``. The build was then copied to ``build/``,
where the top and sign-off read it.

Cause and fix
-------------

In channel-route-2 the global-route stage stopped at -0.504 ns on the
decoder's time to ``stored_change_elapsed``, a 52-bit subtraction that abc
had mapped as a carry rippling through 44 gates. The flow's area script for
abc takes no delay target, so abc recovers area on every cone up to the
depth of the longest, and a lower ``ABC_CLOCK_PERIOD_IN_PS`` gave the same
netlist. The die state now takes each 13-bit block of a difference with and
without a borrow and picks one through gates, which synthesis can not fold
back into one carry chain. ``tests/equiv/run.sh`` proves the function equal
to a plain subtraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - channel-route-2 (ns)
     - channel-route-3 (ns)
   * - placed, worst slack
     - +0.245
     - +0.488
   * - tree, placement parasitics, slow setup
     - -0.305
     - -0.687
   * - global route, repaired, slow setup / hold slow / hold fast
     - -0.504 / -0.066 / -0.118
     - +0.105 / +0.145 / +0.001
   * - detailed route, extracted, slow setup (TNS)
     - not run
     - -0.243 (-6.33)
   * - ECO, extracted, slow setup / hold slow / hold fast
     - not run
     - +0.057 / +0.184 / +0.022
   * - final, function mode, slow setup / hold slow / hold fast
     - not run
     - +0.226 / +0.184 / +0.022

::

    final: 0 router markers, 0 antenna violations
    function   slow setup WNS   0.226 TNS      0.00   hold WNS   0.184 TNS      0.00
    function   fast setup WNS   1.920 TNS      0.00   hold WNS   0.022 TNS      0.00
    final: 28814 cells without fill

Detailed routing took 44 iterations and three antenna rounds, about
1 h 50 min in all, where channel-route-1 needed 13 passes: the last tens of
violations cleared slowly. The 120 capture registers fixed at the SRAM pins
lie where the SRAMs' pins crowd Metal2, which was not examined further.

The partition's abstract differs from channel-route-1's only in the extent
of its obstructions on six layers (for example 1747.825 x 809.55 um in place
of 1749.265 x 809.905 um); its pins are the same.

.. image:: lpa_channel_route.png
   :width: 640
   :alt: lpa_channel after routing

Sign-off
--------

The slack figures above are the flow's own extraction. ``signoff run
signoff/lpa_channel.toml -j 6 --record`` on this database:

::

    OPEN  slack        41 of 42 items passed, 104 s
            fail setup/func/slow_1p08V_125C: -0.030946 ns (at least 0), u_die_state/stage3_arriving[0]$_DFF_PN0_/Q to u_die_state/forward_short_q$_DFF_PN0_/D; 1 of 9830 endpoints miss
    PASS  electrical
    PASS  lvs          11 of 11 items passed, 326 s
    PASS  drc          3 of 3 items passed, 851 s
    SIGNOFF OPEN lpa_channel (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

Against channel-route-1, setup at the slow corner went from -0.309 ns on 9
endpoints to -0.031 ns on 1, and every SRAM output is now under its 64 fF
limit (electrical passes). A first run of the same database failed
electrical only because its pending row for the SRAM outputs had nothing
left to excuse; the row was removed and the run repeated. Sign-off reads
this path 0.1 to 0.25 ns slower than the flow's extraction. An ECO round on
sign-off's own parasitics, which the flow does not have, is the next step
for the last endpoint.
