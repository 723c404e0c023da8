Runs
====

Each row is one run of the flow. ``runs/signoff.csv`` holds the main figures
of the last full sign-off run of each level, written by ``signoff run
--record``, against which later runs are compared. The partition's come from
``signoff run signoff/lpa_channel.toml --record -j 4`` on channel-route-17
(commit 917db93, SIGNOFF PASS with 29 checks, the record check not compared
in that run; the run after it compared them and read SIGNOFF PASS with 30),
the partition with the repairs. The top's come from the build
of ``make signoff`` at commit 373ead7 (top-route-13, from ``signoff run`` at
593faf1 on that build), the layout before the repairs, since no top with the
repairs has read SIGNOFF PASS. Runs before channel-place-3 were made in
working folders on RTL between the commits named; the runs named in the README
were made from the commit given there. Hold, overflow and DRC are not measured
before the clock tree and routing, and read "not run".

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - channel-place-1
     - partition
     - 7832423
     - placement
     - -12.29
     - -11,315
     - not run
     - not run
     - not run
     - 468,970 with scan flops
     - channel-place-1.rst
   * - channel-place-2
     - partition
     - between 7832423 and de61a3e
     - placement
     - -1.32
     - -84
     - not run
     - not run
     - not run
     - about 495,000 (55.1% as floorplanned)
     - channel-place-1.rst
   * - top-place-1
     - top
     - 26027f7
     - placement (spine 1000 um)
     - -22.34 (-6.89 in the top's own logic)
     - -13,314
     - not run
     - not run
     - not run
     - region 53.0% as floorplanned
     - top-place-1.rst
   * - top-place-2
     - top
     - ce0261f
     - placement
     - -6.44 (with a partition view after its clock tree)
     - -1,163
     - not run
     - not run
     - not run
     - region 53.0% as floorplanned
     - top-place-1.rst
   * - channel-place-3
     - partition
     - c06d851
     - placement
     - -1.43
     - -35.5
     - not run
     - not run
     - not run
     - 442,489 with scan flops (52.9% as floorplanned)
     - channel-place-3.rst
   * - top-place-3
     - top
     - c06d851
     - placement
     - -6.03
     - -1,397
     - not run
     - not run
     - not run
     - region 421,413 after placement (53.0% as floorplanned, 59.7% placed)
     - channel-place-3.rst
   * - channel-place-4
     - partition
     - 8bec6ed (reverted by the next commit)
     - placement
     - -1.54
     - -357.5
     - not run
     - not run
     - not run
     - as channel-place-3
     - channel-place-3.rst
   * - channel-place-5
     - partition
     - this record's commit
     - placement
     - +0.40
     - 0
     - not run
     - not run
     - not run
     - 459,049 with scan flops (54.3% as floorplanned)
     - channel-place-5.rst
   * - top-place-4
     - top
     - b450816
     - placement
     - -0.80 (own logic)
     - -5.13
     - not run
     - not run
     - not run
     - region 477,107 after placement (53.0% as floorplanned, 60.2% placed)
     - top-place-4.rst
   * - top-route-1
     - top
     - before 266b8bc, in a working folder
     - global route (overflow)
     - -2.56 after the tree
     - -202.2
     - +0.045 slow, +0.009 fast
     - 66,365
     - not run
     - as top-place-3
     - top-route-1.rst
   * - top-place-5
     - top
     - b450816 with the floorplan and place stages of the next commit
     - placement
     - +0.36 (own logic, 0 failing endpoints)
     - 0
     - not run
     - 0 (global route of the placed database)
     - not run
     - region 471,601 after placement (53.0% as floorplanned, 59.5% placed)
     - top-place-5.rst
   * - channel-route-1
     - partition
     - a16f91c, stages of c988d63
     - GDS
     - -0.150 (extracted)
     - -0.37
     - +0.058 slow, +0.051 fast
     - 0
     - 0 router markers, 0 antennas
     - 28,838 cells without fill
     - channel-route-1.rst
   * - top-route-2
     - top
     - 22e0e03
     - global route (stopped in legalization)
     - -1.49 after the tree, -4.44 on global routes
     - -12.2 after the tree
     - +0.093 slow, +0.041 fast after the tree
     - 0
     - not run
     - as top-place-5
     - top-route-2.rst
   * - top-route-3
     - top
     - f798ac6
     - global route (overflow)
     - -0.577 after the tree
     - -5.50 after the tree
     - +0.078 slow, +0.026 fast after the tree
     - 11,757
     - not run
     - region 495,984 after placement (58.5% placed)
     - top-route-3.rst
   * - channel-route-2
     - partition
     - a16f91c, stages of b5004e8
     - global route (setup gate)
     - -0.504 on global routes
     - -0.60
     - -0.066 slow, -0.118 fast on global routes
     - 0
     - not run
     - as channel-route-1
     - channel-route-2.rst
   * - top-route-4
     - top
     - 6cc4947 (393dbe2), place and tree of e0e20f9
     - global route (overflow, then legalization)
     - +0.326 placed; -2.515 after a tree on an unstopped first pass
     - -8.04 after that tree
     - +0.069 slow, +0.051 fast after the tree
     - 1,962, then 0 with the layers of e0e20f9
     - not run
     - region 523,024 after placement (61.7% placed)
     - top-route-4.rst
   * - channel-route-3
     - partition
     - ad770e8, stages of b5004e8
     - GDS
     - +0.057 after the ECO, +0.226 in the final report (extracted)
     - 0
     - +0.184 slow, +0.022 fast
     - 0
     - 0 router markers, 0 antennas
     - 28,814 cells without fill
     - channel-route-3.rst
   * - channel-route-4
     - partition
     - ad770e8, channel-route-3 to detailed routing, ECO and later stages of a7d5d10
     - GDS, full sign-off
     - +0.025 after the ECO (extracted as sign-off reads it); +0.025 in sign-off
     - 0
     - +0.195 slow, +0.051 fast
     - 0
     - 0 router markers, 0 antennas; SIGNOFF PASS
     - 28,773 cells without fill
     - channel-route-4.rst
   * - top-route-5
     - top
     - ad770e8, stages of 33e57ca
     - GDS, full sign-off
     - -0.069 after the ECO (extracted); -0.608 in sign-off
     - -0.10 after the ECO
     - +0.058 slow, +0.052 fast
     - 0
     - 0 router markers, 0 antennas; sign-off drc passed
     - 41,184 cells without fill
     - top-route-5.rst
   * - top-route-6
     - top
     - ad770e8, tree of 79ead4c, GDS of 6f3e616
     - GDS, full sign-off
     - -0.024 after the ECO (extracted); -0.522 in sign-off
     - -0.03 after the ECO
     - +0.196 slow, +0.035 fast
     - 0
     - 0 router markers, 0 antennas
     - 40,598 cells without fill
     - top-route-6.rst
   * - top-route-7
     - top
     - ad770e8, stages of 79ead4c
     - GDS, full sign-off
     - +0.003 after the ECO (extracted at nominal); -0.483 in sign-off
     - 0 after the ECO
     - +0.208 slow, +0.040 fast
     - 0
     - 0 router markers, 0 antennas; sign-off drc and lvs passed
     - 43,587 cells without fill
     - top-route-7.rst
   * - top-route-8
     - top
     - ad770e8, stages of 20ebd8e, ECO and later stages of fa784e7
     - GDS, full sign-off
     - -0.162 after the ECO (extracted as sign-off reads it); -0.162 in sign-off
     - -0.22 after the ECO
     - +0.155 slow, +0.009 fast
     - 0
     - 0 router markers, 0 antennas; SIGNOFF OPEN (slack)
     - 45,138 cells without fill
     - top-route-8.rst
   * - top-route-9
     - top
     - ad770e8, top-route-8 to detailed routing, ECO and later stages of 3c9bacb
     - GDS, full sign-off
     - +0.021 after the ECO (extracted as sign-off reads it); +0.021 in sign-off
     - 0
     - +0.153 slow, +0.050 fast
     - 0
     - 0 router markers, 0 antennas; SIGNOFF PASS
     - 45,144 cells without fill
     - top-route-9.rst
   * - channel-route-5
     - partition
     - ad770e8, stages of the commit named in the README
     - GDS, views, full sign-off
     - +0.109 after the ECO (extracted as sign-off reads it)
     - 0
     - +0.108 slow, +0.052 fast
     - 0
     - 0 router markers, 0 antennas; SIGNOFF PASS
     - 29,043
     - channel-route-5.rst
   * - top-place-6
     - top
     - ad770e8, stages of the commit named in the README
     - global routing (second floorplan, 11 tries)
     - -0.236 after the global route stage's repair (try 11), against its gate of -0.1
     - -8.14
     - +0.153 slow, +0.052 fast
     - 0
     - not run
     - 38,764 cells of the top's own logic after placement, 10,673 of them buffers (try 10)
     - top-place-6.rst
   * - top-route-10
     - top
     - ad770e8, stages of the commit named in the README
     - GDS, views, hand-off, full sign-off (second floorplan)
     - +0.146 after the global route stage's repair; -0.803 after detailed routing; -1.006 after the ECO (flow extraction); -1.006 in sign-off
     - -25.94 after the ECO
     - +0.125 slow, +0.034 fast after the ECO
     - 0
     - 0 router markers, 0 antennas after the ECO; sign-off: 30 passed, slack and clocks open
     - 45,083 cells without fill
     - top-route-10.rst
   * - top-route-11
     - top
     - ad770e8, synthesis mapped for speed (commits e8d40b5 to 2fdf748 and the ECO settings of the commit named in the README)
     - GDS, views, hand-off, full sign-off (second floorplan)
     - -0.275 after the clock tree; +0.203 after the global route stage's repair on calibrated estimates; -0.329 after detailed routing; -0.090 after the ECO (flow extraction)
     - -0.09 after the ECO
     - +0.124 slow, +0.039 fast after the ECO
     - 0
     - 0 router markers, 0 antennas after the ECO
     - 42,221 cells without fill
     - top-route-11.rst
   * - top-route-12
     - top
     - ad770e8, top-route-11's routed database, ECO and final stages of 17e9e7e
     - GDS, sign-off (second floorplan)
     - -0.329 after detailed routing (top-route-11's); +0.113 after one ECO round (flow extraction); +0.113 in sign-off
     - 0 after the ECO
     - +0.129 slow, +0.038 fast after the ECO
     - 0
     - 0 router markers, 0 antennas after the ECO; sign-off: every check passed but slack, which failed only on the pending row of top-route-11's miss and passed with the row removed
     - 42,299 cells without fill
     - top-route-12.rst
   * - channel-route-6
     - partition
     - ad770e8, ``make signoff`` at 373ead7
     - GDS, views, hand-off, full sign-off (second floorplan)
     - -0.145 after the global route stage's repair; -0.812 after detailed routing; +0.109 after the ECO; +0.109 in sign-off
     - 0 after the ECO
     - +0.108 slow, +0.052 fast after the ECO
     - 0
     - 0 router markers, 0 antennas after the ECO; sign-off: SIGNOFF PASS, 30 passed
     - 29,043 cells without fill
     - signoff-373ead7.rst
   * - top-route-13
     - top
     - ad770e8, ``make signoff`` at 373ead7
     - GDS, views, hand-off, full sign-off (second floorplan)
     - -0.275 after the clock tree; +0.203 after the global route stage's repair; -0.329 after detailed routing; +0.113 after one ECO round; +0.113 in sign-off
     - 0 after the ECO
     - +0.129 slow, +0.038 fast after the ECO
     - 0
     - 0 router markers, 0 antennas after the ECO; sign-off in ``make signoff``: SIGNOFF FAIL, 32 passed, faults failed on one entry of its own configuration; with 593faf1's configuration on the same build: SIGNOFF PASS (33 checks)
     - 42,299 cells without fill
     - signoff-373ead7.rst
   * - channel-route-7
     - partition
     - 475a0d6 (eight-entry queue), ``make signoff`` from a clean checkout
     - clock tree; stopped by congestion in its repair's global route (GRT-0116)
     - -0.651 after the tree
     - -7.19
     - -0.949 slow, -0.414 fast after the tree
     - congestion, not counted
     - not run
     - 943,675 synthesized (61.5% as floorplanned)
     - channel-route-7.rst
   * - channel-route-8
     - partition
     - 1d96637 (three-entry queue), ``make signoff`` from a clean checkout
     - detailed routing (11 router markers after 30 iterations); stopped in its antenna repair by the end of its session, so its routed database was not written
     - -0.049 after the global route stage's repair
     - -0.21
     - +0.232 slow, +0.050 fast after the global route stage's repair
     - 0
     - not reached
     - 897,982 synthesized (55.7% as floorplanned)
     - channel-route-8.rst
   * - channel-route-9
     - partition
     - 1d96637 with cells spaced in dense squares (three tries, none kept)
     - placement, global route (overflow 1,391) and detailed routing (2,651 markers after four iterations), each stopped
     - +0.025 after the global route stage's repair (port window spaced)
     - 0
     - +0.050 fast (port window spaced)
     - 1,391 (all squares spaced); 0 (port window spaced)
     - not reached
     - as channel-route-8
     - channel-route-9.rst
   * - channel-route-10
     - partition
     - 15f3c17 (two-cut via stacks from the rails to TopMetal1)
     - route stage, failed: 6 router markers after 30 iterations, 22 after three antenna rounds (limit 20)
     - -0.255 after the global route stage's repair
     - -0.35
     - +0.220 slow, +0.025 fast after the global route stage's repair
     - 0
     - 22 router markers, 0 antenna violations
     - as channel-route-8
     - channel-route-10.rst
   * - channel-route-11
     - partition
     - 8968831 (one antenna round in the route stage), ``make signoff THREADS=14`` on channel-route-10's build folder
     - ECO, failed: 2 router markers (Metal5 shorts below the history SRAMs) after the route stage left it 10 and one antenna net
     - -0.256 after detailed routing (-0.255 after the global route stage's repair, as channel-route-10)
     - -0.51
     - +0.111 slow, +0.010 fast after detailed routing
     - 0
     - 2 router markers after the ECO, 0 antenna violations
     - as channel-route-8
     - channel-route-11.rst
   * - channel-route-12
     - partition
     - 831179b (six-entry queue), flow of 22e96b3 (84 um history row, Metal5 kept off the SRAM edges), stages at 10 threads
     - global route, failed its setup gate (tries with a 60 and a 72 um row stopped in the tree stage on congestion)
     - -0.655 after the global route stage's repair (die-state update split across its lower SRAM)
     - -10.96
     - +0.147 slow, +0.051 fast after the global route stage's repair
     - 0
     - not run
     - 917,901 at synthesis with the SRAMs (897,982 with the three-entry queue)
     - channel-route-12.rst
   * - channel-route-13
     - partition
     - 831179b, flow of 1f1292a (region for the die state's time subtractions, clock buffer at each SRAM row's open end), placement at 7 threads, tree stage at 8, later stages at 14
     - detailed routing, stopped on 21 router markers against its limit of 20 (all in the port window) and 1 antenna
     - -0.324 after the global route stage's repair (45 levels of die-state logic within its row)
     - -2.16
     - +0.160 slow, +0.033 fast after the global route stage's repair
     - 0
     - 21 router markers after 30 iterations (3 h 36 min), 1 antenna
     - 917,901 at synthesis with the SRAMs
     - channel-route-13.rst
   * - channel-route-14
     - partition
     - 831179b, flow of aa0ef0a (route stage hands up to 50 markers to the ECO stage), rebuilt in a new build folder; placement at 7 threads, later stages at 8
     - ECO stage, detailed routing of the changed nets running when recorded
     - -0.324 after the global route stage's repair (as channel-route-13), -0.885 after detailed routing, +0.030 after the ECO's sizing on routed parasitics (before its routing)
     - -16.41 after detailed routing
     - +0.018 slow, -0.010 fast after detailed routing; +0.050 fast after the ECO's hold repair
     - 0
     - 21 router markers after 30 iterations (3 h 34 min), 1 antenna, handed to the ECO stage
     - 917,901 at synthesis with the SRAMs
     - channel-route-14.rst
   * - channel-route-15
     - partition
     - 831179b, flow of 22583de (registered ports' buffers taken off after global placement) to detailed routing, ECO stage of 8416667; placement to global routing at 6 threads, detailed routing at 12
     - ECO stage, its routing running when recorded
     - -0.306 after the global route stage's repair, -1.073 after detailed routing, +0.031 after the ECO's sizing on routed parasitics (before its routing)
     - -37.83 after detailed routing
     - +0.079 slow, +0.017 fast after detailed routing; +0.051 fast after the ECO's hold repair
     - 0
     - 0 router markers and 0 antennas after the route stage (11 iterations and one antenna round, 1 h 4 min); the ECO's routing of its changed nets held 69 markers and was stopped; run again with rerouting rounds it was left on 9 at the lower die-state SRAM's south-east corner after its first round
     - 917,901 at synthesis with the SRAMs
     - channel-route-15.rst
   * - channel-route-16
     - partition
     - 831179b, flow of 69d4086 to detailed routing (rebuilt from committed files, detailed routing at 12 threads), ECO stage of 47de79d (every signal net routed again) at 12 threads, final stage of fd08078
     - final, GDS, views and ``signoff run`` (see its record)
     - -0.306 after the global route stage's repair, -1.073 after detailed routing, +0.089 after the ECO's sizing on routed parasitics, -0.105 after the ECO's routing and at the final stage
     - -0.22 at the final stage
     - +0.030 slow, +0.005 fast at the final stage
     - 0
     - 0 router markers and 0 antennas after the ECO (its first routing of the changed nets alone ended on 9 markers, as in channel-route-15)
     - 917,901 at synthesis with the SRAMs
     - channel-route-16.rst
   * - channel-route-17
     - partition
     - 831179b, flow of a689058 (abc's speed script, a fixed buffer on every port) to the ECO stage, final stage of 917db93 (the port buffers' supply pins connected); built from committed files, detailed routing and the ECO at 12 threads
     - final, GDS, views and ``signoff run`` (see its record)
     - -0.107 after the global route stage's repair, -0.892 after detailed routing, +0.037 after the ECO's sizing on routed parasitics, +0.034 after the ECO's routing and at the final stage
     - 0 at the final stage
     - +0.161 slow, +0.055 fast at the final stage
     - 0
     - 0 router markers after the route stage (8 iterations and one antenna round), which left 2 antennas to the ECO; 0 markers and 0 antennas after the ECO
     - 926,279 at synthesis with the SRAMs; 592,042 placed without the SRAMs in sign-off
     - channel-route-17.rst
   * - top-route-14
     - top
     - 831179b, flow of 917db93 on channel-route-17's final views, ``make top-final`` at 10 threads, built from committed files
     - final, GDS, hand-off, ``signoff run`` (see its record)
     - +0.003 after the clock tree; -0.068 after the global route stage's repair; -0.421 after detailed routing; +0.085 after one ECO round and at the final stage
     - 0 at the final stage
     - +0.098 slow, +0.039 fast at the final stage
     - 0
     - 4 router markers after the route stage (Metal3 spacing at the PHY keep-out's west end), 0 markers and 0 antennas after the ECO
     - 42,583 cells without fill
     - top-route-14.rst

make signoff
------------

``make signoff THREADS=8`` from a clean checkout of commit 373ead7 built
channel-route-6 and top-route-13 in 4 h 22 min (``signoff-373ead7.rst``).
The partition read SIGNOFF PASS and every own check passed; the top read
SIGNOFF FAIL on one fault entry whose command named a partition view folder
that a clean build does not hold. The run described below is the first one,
at commit 06b2d6e.

``make signoff THREADS=8`` was run from a clean checkout of commit 06b2d6e
in a folder of its own, with an empty build folder; it took 4 h 44 min. It rebuilt both levels from the RTL to GDS and views, ran
``signoff run`` on each, and then the project's own checks. The partition
it built is channel-route-4 again (global route +0.105 ns, ECO +0.025 ns
with hold +0.195/+0.051 ns, as in ``build/``); its top predates the top's
ECO changes of ba2cc6b to 3c9bacb and the 0.2 ns global-route margin of
20ebd8e:

::

    repaired       slow setup WNS   0.098 TNS      0.00   hold WNS   0.183 TNS      0.00
    detailed route slow setup WNS  -0.296 TNS     -1.34   hold WNS   0.149 TNS      0.00
    eco        slow setup WNS  -0.510 TNS     -0.97   hold WNS   0.157 TNS      0.00
    SIGNOFF FAIL lpa_channel (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults
        fail pending/setup/*: nothing fails under the pending row lpa_channel:slack:setup/*: remove the row
    SIGNOFF FAIL lpa_top (not signed off): 26 passed; failed: routing, electrical, levels, record; open: slack; not applicable: lock, frozen, faults
        fail setup/func/slow_1p08V_125C: -0.51048 ns (at least 0), u_merge/arrive_record_q[230]$_DFF_PN0_/Q to u_merge/upper_next_q[21]$_DFFE_PN0P_/D; 5 of 11310 endpoints miss
    check_floorplan: all targets met
    check_tm2_spacing: pass, no TM2.bR violation
    phy_supply: pass
    scan: lpa_channel passes                  (4 of 4 chains)
    scan: 21 passed, 0 failed                 (lpa_top)
    flat: FAIL: func slow: setup misses by 0.510 ns
    flat: PASS func fast
    flat: PASS shift slow
    flat: PASS shift fast
    skew: slow corner, worst 0.134 ns against a limit of 0.600 ns
    skew: fast corner, worst 0.489 ns against a limit of 0.600 ns
    fourstate: PASS
    signoff: failed: lpa_channel lpa_top flat-timing
    make: *** [Makefile:44: signoff] Error 1

The partition's one failure is that commit's ``signoff/pending``, which
still listed channel-route-3's setup miss; every check of its own passed.
The top's routing and electrical failures are likewise rows of that list
with nothing under them (the short, capacitance, slew and fanout misses of
top-route-6 were gone); levels fails with the partition's verdict, record
with the figures of that commit's ``runs/signoff.csv`` (top-route-7's), and
setup misses by 0.510 ns with the ECO of that commit, which moved resized
cells up to 68 um (top-route-8 read -0.650 ns with it). ``lock`` reads N/A
because the folder has no specification lock beside it. Flat timing fails on
the same top setup miss. The target ran every step and failed at the end,
as it is written to.
