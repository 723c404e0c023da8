make signoff at 373ead7: channel-route-6 and top-route-13
=========================================================

``make signoff THREADS=8`` was run from a clean checkout of commit 373ead7,
beside the specification's lock, with ``build/`` a link to an empty folder.
It built both levels from the RTL to GDS and views, the hand-off folder,
both ``signoff run`` verdicts and every own check. The partition it built
is channel-route-6 and the top top-route-13. The partition read SIGNOFF
PASS and every own check passed; the top read SIGNOFF FAIL on one item of
its faults check, a fault of its own configuration (see Sign-off).

Both levels reproduce the runs that were reached in steps. Every figure of
channel-route-6's sign-off equals channel-route-5's in ``runs/signoff.csv``,
and top-route-13's stage reports equal top-route-11's up to detailed routing
and top-route-12's from the ECO on (the ECO there at 7 threads, here at 8).

Stages
------

::

    lpa_channel eco            slow setup WNS   0.109 TNS      0.00   hold WNS   0.108 TNS      0.00
    lpa_channel eco            fast setup WNS   1.798 TNS      0.00   hold WNS   0.052 TNS      0.00
    lpa_top     clock tree     slow setup WNS  -0.275 TNS     -1.05   hold WNS   0.051 TNS      0.00
    lpa_top     repaired       slow setup WNS   0.203 TNS      0.00   hold WNS   0.099 TNS      0.00   (global route)
    lpa_top     detailed route slow setup WNS  -0.329 TNS     -0.76   hold WNS   0.018 TNS      0.00
    lpa_top     eco 1          slow setup WNS   0.113 TNS      0.00   hold WNS   0.129 TNS      0.00
    lpa_top     eco 1          fast setup WNS   3.551 TNS      0.00   hold WNS   0.038 TNS      0.00
    eco: round 1 meets the goal: setup 0.113 ns at the slow corner (goal 0.010), hold 0.038 ns (goal 0.010)
    final: 0 router markers, 0 antenna violations (both levels)

The top's ECO needed one round: 116 weak-driver buffers, 65 resized cells
and 127 hold buffers, 2,009 nets routed again.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - partition (``channel-final``, GDS, views, hand-off part)
     - passed
     - 6,810
   * - ``signoff run`` of ``lpa_channel``
     - SIGNOFF PASS, 30 passed
     - 1,218
   * - top (``top-final``)
     - passed
     - 6,267
   * - hand-off folder
     - passed
     - 61
   * - ``signoff run`` of ``lpa_top``
     - SIGNOFF FAIL, 32 passed, faults failed
     - 1,512
   * - PHY views, four-state, merge testbench
     - passed
     - 0, 17, 34
   * - floorplan, TopMetal2, PHY supply
     - passed
     - 8, 2, 3
   * - flat timing, skew
     - passed
     - 227, 121
   * - scan shift, keep-out, keep-out faults
     - passed
     - 2,552, 8, 59

The whole run took 4 h 22 min.

Sign-off
--------

::

    SIGNOFF PASS lpa_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    ERROR faults       2 of 3 items passed, 24 s
        error top_floorplan_channel_wide: the command fails without the fault: Error: check_top_floorplan.tcl, 34 cannot read file build/lpa_channel/views/lpa_channel_slow.lib.
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL lpa_top (not signed off): 32 passed; failed: faults; not applicable: frozen

Every check of the top but faults passed, lock, slack (setup +0.113 ns,
hold +0.038 ns), drc and lvs among them. The fault entry
``top_floorplan_channel_wide`` runs ``make check-floorplan-top``, which
reads the partition's views from ``CHANNEL_VIEW_DIR``. Its default,
``build/lpa_channel/views``, holds the early views that the top's placement
may start from, which ``make signoff`` never builds; every earlier sign-off
ran on a build that had them. The check itself passed in ``make signoff``,
whose step names ``build/lpa_channel/views_final``. Commit 593faf1 gives the
fault's command the same folder.

From a checkout of commit 593faf1, on this run's build, the top's sign-off
was run again, and once more with ``--release``, as was the partition's
release run:

::

    PASS  faults       3 of 3 items passed, 22 s
    SIGNOFF PASS lpa_top: 33 passed; not applicable: frozen
    SIGNOFF PASS lpa_top: 33 passed; not applicable: frozen            (--release)
    SIGNOFF PASS lpa_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)

``runs/signoff.csv``: the partition's rows equal this run's figures; the
top's cell area, wire length and power were renewed by ``signoff run
--record --only size,placement,routing,power`` on this build, and its other
figures, the slacks among them, equal this run's.

Own checks
----------

::

    check_floorplan: all targets met
    check_top_floorplan: all targets met
    check_tm2_spacing: closest wide pair over 50.0 um: 10.000 um at (0.000, 1662.680)
    check_tm2_spacing: pass, no TM2.bR violation
    phy_supply: ok vdda drop 1.459 mV at 40.0 mA (limit 24.0 mV, 2.0% of 1.2 V)
    phy_supply: ok vdda TopMetal2 strap (0.00, 1145.12) to (30.16, 1155.12), 10.00 um wide carries 40.0 mA, 4.00 mA/um (limit 16)
    phy_supply: pass
    flat: func slow setup worst slack 0.109 ns, TNS 0.000 ns
    flat: func slow hold worst slack 0.129 ns, TNS 0.000 ns
    flat: func fast setup worst slack 4.859 ns, TNS 0.000 ns
    flat: func fast hold worst slack 0.038 ns, TNS 0.000 ns
    flat: 4 passed, 0 failed
    skew: slow corner, worst 0.090 ns against a limit of 0.600 ns
    skew: fast corner, worst 0.492 ns against a limit of 0.600 ns
    scan: 4 passed, 0 failed (lpa_channel)
    scan: 21 passed, 0 failed (lpa_top, the partitions' netlists in place)
    phy_keepout: 91009 standard cells examined, the nearest u_sequencer/wire1964 (sg13g2_buf_8) 20.16 um from the PHY outline
    phy_keepout: the nearest shape of a net without a PHY pin is u_sequencer/_0429_ via Metal2-Metal3, 20.27 um from the PHY outline
    phy_keepout_faults: 9 passed, 0 failed
    FOURSTATE PASS

The PHY supply check ran, as ``make signoff`` runs it, on the placed
database, which already holds the finished power grid. Run by hand on the
final database afterwards (``PHY_SUPPLY_DB=build/lpa_top/6_final.odb``), it
gave the same 1.459 mV and 4.00 mA/um for each net and passed.

What failed or went unchecked
-----------------------------

- ``lpa_top`` read SIGNOFF FAIL in this run, so this run does not sign the
  design off; a ``make signoff`` at a commit with the fix is still to run.
- ``lock`` needs the specification's lock beside the checkout; this run had
  it, so the check ran at both levels.
