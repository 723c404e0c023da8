top-route-7: rows clear of the partitions, a capacitance margin, and sign-off
============================================================================

The flow of commit 79ead4c (rows trimmed 10 um around every partition, a
50% capacitance margin in the top's repairs, the tree as in top-route-6)
was run from the floorplan in a separate build folder on 6 threads, on the
views of channel-route-3, and the build was then copied to ``build/``. The
figures to detailed routing are in ``runs/top-route-6.rst`` (section
top-route-7).

Flow
----

::

    eco: 0 router violations, 0 antenna violations
    eco        slow setup WNS   0.003 TNS      0.00   hold WNS   0.208 TNS      0.00
    eco        fast setup WNS   3.342 TNS      0.00   hold WNS   0.040 TNS      0.00
    final: 0 router markers, 0 antenna violations
    final: 43587 cells without fill

Sign-off
--------

``signoff run signoff/lpa_top.toml -j 7 --record`` on this database, with
the ``signoff/pending`` of top-route-6:

::

    FAIL  electrical   9 of 20 items passed, 128 s
            fail pending/capacitance/*: nothing fails under the pending row lpa_top:electrical:capacitance/*: remove the row
            fail slew/func/slow_1p08V_125C: 81 pins over; worst block_diode_246/A 3.138 ns (at most 2.507), u_merge/arrive_record_q[14]$_DFF_PN0_/D 3.138 ns (at most 2.507)
            fail fanout/func/slow_1p08V_125C: 16 pins over; worst clkbuf_0_apb_clk/X 16 (at most 8), clkbuf_0_u_merge/g_queue[0].g_store[0].store_clk/X 16 (at most 8)
            fail slew/func/typ_1p20V_25C: 1 pins over; worst u_egress/g_lane[0].u_high/u_macro/A_DIN[25] 0.5425 ns (at most 0.476)
    OPEN  slack        38 of 39 items passed, 130 s
            fail setup/func/slow_1p08V_125C: -0.4831 ns (at least 0), u_merge/occupied_q[12]$_DFF_PN0_/Q to u_merge/ahead_of_next_q[15]$_DFF_PN0_/D; 22 of 11309 endpoints miss, by 6.035 ns in all
    FAIL  gatesim      12 of 24 items passed, 325 s
            fail final/test=apb: fails from seed1: %Error: lpa_record_former.sv:441: Assertion failed in lpa_tb.dut.u_u_channel1.u_record_former: 'assert' failed.
    FAIL  routing      6 of 7 items passed, 366 s
            fail pending/shorts: nothing fails under the pending row lpa_top:routing:shorts: remove the row
    PASS  lvs          11 of 11 items passed, 692 s
    PASS  drc          3 of 3 items passed, 1702 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL lpa_top (not signed off): 26 passed; failed: gatesim, routing, electrical; open: slack, levels; not applicable: frozen, faults, record

Against top-route-6: the rail short and every capacitance miss are gone;
the slews over their limit fell from 118 to 81 and the setup miss from
-0.522 to -0.483 ns, on 22 endpoints instead of 18.

Diagnosis
---------

- Setup: the flow read +0.003 ns after its ECO and sign-off -0.483 ns on
  the same layout. Sign-off scales the extraction's capacitances by 1.12 at
  the slow corner and 0.88 at the fast one (its SPEF files' ``*C_UNIT``);
  the flow read them at nominal. The failing paths run through weak gates
  on long nets in the merge (an ``o21ai_1`` driving 77 fF with a 1.17 ns
  slew, chains of five ``buf_2`` fanout buffers), which the scaling slows
  most.
- Slew: the 81 pins are the ends of the nets from the partitions' outputs to
  the merge's arrival registers and the register block (with their antenna
  diodes), and one egress SRAM data input. The top's repairs held the
  capacitance 50% below limit but the slew at the limit itself, and these
  long nets came out of detailed routing 5 to 13% over it even at nominal.
- Fanout: the tree builder left the root buffer of apb_clk's tree and of
  each of the merge stores' gated trees driving all 16 sinks.
- Gate-level simulation: every run stopped at the first clock edge, before
  any reset, on an assertion in the partition's RTL that read the random
  starting state (top-route-6's draw had passed).

Fixes
-----

Commits 28126d4 to 20ebd8e: the flow reads its extraction with sign-off's
factor per corner, and the top's placement, tree and global-route estimates
take the same factors; the top's repairs hold slews 50% below limit; each
clock net over 8 sinks is split by x behind buffers of its driver's master
(on this run's tree: 16 nets, none over 8 after); global-route setup repair
keeps 0.2 ns of margin; the bench turns the design's assertions on after the
first reset (``signoff run --only gatesim`` on this database: 24 of 24).
