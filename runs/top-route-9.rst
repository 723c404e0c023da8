top-route-9: buffers for the gates of one drive strength
========================================================

top-route-8's routed database (``5_2_route.odb``) was taken again from the
ECO stage of commit 3c9bacb, on 7 threads, in the same build folder; the
stages up to detailed routing are top-route-8's (commit 20ebd8e), and
``runs/top-route-8.rst`` gives their figures.

Cause and fix
-------------

top-route-8's worst path in sign-off ran through a ``sg13g2_nand3_1``
driving 95 fF over 358 um of pins with 1.16 ns of delay. The kit makes
NAND3 and NAND4 in one drive strength only, so the ECO's sizing could not
speed it, and the ECO's setup repair does not buffer (building buffer trees
from global routes on a routed database stopped it with RSZ-0074). The ECO
now puts a ``sg13g2_buf_4`` at the driver of each net on a failing path
whose driver has no stronger size and whose pins span 100 um or more, before
its sizing:

::

    eco: u_merge/_38605_ (sg13g2_nand3_1) drives u_merge/_13653_ over 358 um of pins, 1 loads
    eco: u_merge/_29972_ (sg13g2_o21ai_1) drives u_merge/_06414_ over 232 um of pins, 1 loads
    eco: 8 buffers ahead of long nets of single-strength gates
    eco: 27 resized and 37 new cells, 1547 unchanged neighbours free to shift
    eco: 203 cells moved in legalization, the farthest by 67.33 um
    eco: 504 nets changed and cleared for routing
    eco: 0 router violations, 0 antenna violations
    eco        slow setup WNS   0.021 TNS      0.00   hold WNS   0.153 TNS      0.00
    eco        fast setup WNS   3.406 TNS      0.00   hold WNS   0.050 TNS      0.00
    final: 0 router markers, 0 antenna violations
    final: 45144 cells without fill

The sizing that followed ended at -0.042 ns on its estimates for the new
nets; routed and extracted, setup read +0.021 ns (top-route-8: -0.162 ns).
No resized cell was put back; the 67.33 um move is a new cell's.

Sign-off
--------

``signoff run signoff/lpa_top.toml -j 8 --record`` on this database, with
the row for the top's setup miss taken out of ``signoff/pending`` first:

::

    PASS  electrical   19 of 19 items passed, 95 s
    PASS  slack        39 of 39 items passed, 98 s
    PASS  clocks       16 of 16 items passed, 182 s
    PASS  gatesim      24 of 24 items passed, 272 s
    PASS  routing      6 of 6 items passed, 341 s
    PASS  lvs          11 of 11 items passed, 749 s
    PASS  drc          3 of 3 items passed, 1721 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS lpa_top: 31 passed; not applicable: frozen, faults, record

Setup +0.021 ns and hold +0.050 ns at their worst corners, as the flow read
them. ``runs/signoff.csv`` holds the run's figures, and
``runs/lpa_top_route.png`` is of this final database.

Own checks on this database and channel-route-4's
-------------------------------------------------

::

    flat: PASS func slow                      (setup +0.021 ns, hold +0.153 ns)
    flat: PASS func fast                      (hold +0.046 ns)
    flat: PASS shift slow
    flat: PASS shift fast
    skew: slow corner, worst 0.160 ns against a limit of 0.600 ns
    skew: fast corner, worst 0.482 ns against a limit of 0.600 ns
    scan: 21 passed, 0 failed
    scan: lpa_top passes

Hold from the PHY to the partitions' beat registers, queried in the flat
session at the fast corner: +0.965 ns (``u_channel1/beat_data_q[11]``).
