top-route-14
============

The top with the repairs, on the views of channel-route-17's final
database, built from committed files with ``make top-final
CHANNEL_VIEW_DIR=build/lpa_channel/views_final THREADS=10`` at commit
917db93, in a build folder where the top's stages began empty; the top's
synthesis ran with ``make top-synth THREADS=2`` at the same commit. The
hand-off folder was then written with ``make handoff``.

Stages
------

::

    clock tree     slow setup WNS   0.003 TNS      0.00   hold WNS   0.054 TNS      0.00
    clock tree     fast setup WNS   3.546 TNS      0.00   hold WNS   0.031 TNS      0.00
    global route   slow setup WNS  -0.816 TNS     -9.55   hold WNS   0.060 TNS      0.00
    repaired       slow setup WNS  -0.068 TNS     -0.07   hold WNS   0.060 TNS      0.00
    repaired       fast setup WNS   3.534 TNS      0.00   hold WNS   0.051 TNS      0.00
    detailed route slow setup WNS  -0.421 TNS     -1.28   hold WNS  -0.047 TNS     -0.08
    detailed route fast setup WNS   3.602 TNS      0.00   hold WNS  -0.017 TNS     -0.02
    eco 1          slow setup WNS   0.085 TNS      0.00   hold WNS   0.098 TNS      0.00
    eco 1          fast setup WNS   3.542 TNS      0.00   hold WNS   0.039 TNS      0.00

Global routing had no overflow on any layer (5.26 m of routes). Detailed
routing, with one antenna round, left 4 router
markers, all Metal3 spacing between the probe net ``nand_dqs_c[1]`` and the
PHY keep-out's obstruction at the die's west edge (x = 0.16 to 1.54 um,
y = 940.06 um), the case for which the ECO stage cuts the keep-out's strips
back to the PHY's west edge. The ECO's one round sized 43 cells, added 181
(55 buffers ahead of long nets of single-strength gates among them), moved
604 in legalization (40.32 um at most) and routed the 1339 changed nets
again (3427, 665, 655, 6, 0 markers, then one antenna round)::

    eco: 0 router violations, 0 antenna violations
    eco: round 1 meets the goal: setup 0.085 ns at the slow corner (goal 0.010), hold 0.039 ns (goal 0.010)
    final: 0 router markers, 0 antenna violations
    final: 42583 cells without fill

Sign-off
--------

``make handoff``, then ``signoff run signoff/lpa_top.toml -j 10`` at commit
917db93, with the partition's passing run of channel-route-17 in
``build/signoff/lpa_channel``::

    ERROR rebuilt      0 of 1 items passed
            error run: rebuilt.built: there is no file build/views/lpa_phy.lef
    PASS  slack        39 of 39 items passed
    PASS  ir           4 of 4 items passed
          drop/VDD: 0.39708 % (at most 2), 4.76 mV
          drop/VSS: 0.37008 % (at most 2), 4.44 mV
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  faults       3 of 3 items passed
    FAIL  record       15 of 18 items passed
            fail excepted_endpoints: 10382, recorded as 10388 (within 0.02)
            fail power_mw: 257.96, recorded as 251.27 (within 5.03)
            fail wire_length_um: 4.303e+06, recorded as 4.4838e+06 (within 8.97e+04)
    SIGNOFF FAIL lpa_top (not signed off): 31 passed; failed: rebuilt, record; not applicable: frozen

Setup +0.085 ns at the slow corner and hold +0.039 ns at the fast corner
(``setup_slack_ns``, ``hold_slack_ns``) on the kit's Liberty 0.1.4. The
PHY abstract that the rebuilt check compares had not been written: ``make
phy-views`` ran after the run had started, and ``signoff run --only
rebuilt`` then passed (1 of 1). The record check compares with
top-route-13's figures. A run with ``--record`` was started and stopped
before its DRC ended, so the top's rows of ``runs/signoff.csv`` are
unchanged.

While this run was going, ``make top-picture-final`` without
``CHANNEL_VIEW_DIR`` rebuilt the top's floorplan to stitch databases in the
build folder on the placed partition's views, until it was stopped in the
clock tree stage. The databases from the clock tree on and the final files
are this run's; the faults check, which plants its faults in
``3_place.odb`` and ``2_floorplan.odb``, read the rebuilt ones, whose
floorplan (outline, partitions, macros, pins) is the same. The floorplan,
TopMetal2 spacing and PHY supply checks had run before (all pass, the same
figures as top-route-13). The layout picture was then drawn from
``6_final.odb`` with the picture stage's command alone.

Own checks on these layouts (``CHANNEL_VIEW_DIR=build/lpa_channel/views_final``)::

    flat: PASS func slow   (setup 0.084 ns, hold 0.098 ns)
    flat: PASS func fast   (setup 4.841 ns, hold 0.039 ns)
    flat: PASS shift slow
    flat: PASS shift fast
    skew: slow corner, worst 0.074 ns against a limit of 0.600 ns
    skew: fast corner, worst 0.444 ns against a limit of 0.600 ns
    scan: lpa_channel passes (4 of 4 chains)

The top's scan simulation, ``make check-phy-keepout`` and its planted
faults had not finished when this record was written; their last results
are those of ``make signoff`` at 373ead7.
