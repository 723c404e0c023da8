Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Function mode
     - Shift mode
     - Registers
   * - ``clk``
     - ``clk``, south edge
     - 8.5 ns
     - 40 ns
     - PHY, partitions, merge, egress, sequencer, register file, east port
   * - ``apb_clk``
     - ``apb_clk``, south edge
     - 20 ns, asynchronous to ``clk``
     - 40 ns
     - APB slave and its half of the request handshake

The ``clk`` trunk runs from the south pin up the channel between the partitions
to the centre of the spine, then along the spine, west to the PHY and east to
the egress buffer, with a branch to the top logic region, where every
partition's clock pin sits in its port window beside the channel. The PHY's
clock pin and every partition's clock pin face the spine. The PHY adds 0.9 ns inside, and its beats
are captured in the partitions' beat registers, so the top's tree must bring
those registers within 0.6 ns of the PHY pin's arrival plus 0.9 ns. The partition's
own insertion delay, from its timing view, is allowed for in the top's tree.
``apb_clk`` has its own small tree at the APB slave in the top logic region.

The only crossing is the APB access. The APB slave holds the address, the write
data and the direction stable and raises a request level, which reaches the
``clk`` domain through a two-stage synchronizer. The ``clk`` side performs the
access, stores the read data and raises an acknowledge level, which returns
through another two-stage synchronizer. Both levels then fall in turn (a
four-phase handshake). The held words are a qualified crossing: they are sampled
only after the synchronized request has risen. Every crossing path is bounded in
the constraints by a maximum delay of one ``clk`` period, with its hold check
removed.

Resets
------

``rst_n`` and ``apb_rst_n`` are asserted asynchronously and released through a
two-stage reset synchronizer in their own domain (``lpa_reset_sync``). The
partitions take the ``clk`` domain's synchronized reset. In ``test_mode`` the
synchronizers are bypassed so that scan controls the resets.

The APB side watches the ``clk`` domain's reset through a ready flag, cleared
asynchronously by the ``clk`` reset and set on the second ``clk`` edge after its
release, which it samples through a two-stage synchronizer. It also samples the
``rst_n`` pin itself, first on the falling edge of ``apb_clk``. A transfer is
decided in its first access cycle: while the pin is low it ends there with
``apb_pslverr``, and once the pin has risen it waits for the ready flag and is
served, so that an access in the first cycle after a reset is not refused.

The ``clk`` side raises a busy level while it owes an answer, which reaches the
APB side through a synchronizer that ``apb_rst_n`` does not reset. After an APB
reset a new request therefore waits until an answer owed from before the reset
has been withdrawn, and can never collect it. The held address, data and
direction, and the ``clk`` side's answer registers, have no reset, so that a
reset of one side never changes them while the other side samples them.

The minimum reset length follows from what each reset must clear:

* ``rst_n``: the ready flag must be seen low by the APB side, which takes at most
  three ``apb_clk`` cycles (60 ns) from its fall. The flag stays low for the reset
  plus two ``clk`` cycles, so a reset of 60 ns is seen. The ``clk`` domain's own
  synchronizer and pipelines need two cycles (17 ns), which 60 ns covers.
* ``apb_rst_n``: the APB domain's synchronizer needs two ``apb_clk`` cycles, and
  the request level that the reset drops must be seen low by the ``clk`` side
  before a new access starts. The APB side starts no access until the
  synchronized acknowledge is low, so no length is needed for the handshake, and
  the synchronizer sets the minimum at three ``apb_clk`` cycles (60 ns) to allow
  for a clock edge that the reset's own release straddles.

Scan and clock gating
---------------------

Full scan uses muxed scan flip-flops (``sg13g2_sdfrbp``) on every register
except the PHY's. Chains are kept within one clock domain: four in each partition
(16 in all), four in the top's ``clk`` domain and one in the ``apb_clk`` domain,
21 in all, on ``scan_in[20:0]`` and ``scan_out[20:0]`` at the south edge. Both
clocks shift at 25 MHz. No chain ends on the first stage of a synchronizer.

Clock gates are the kit's ``sg13g2_slgcp_1`` behind the ``lpa_clock_gate``
wrapper, with their test enable driven by ``scan_en``, so that every gated
register shifts. They gate the configuration banks (comparators, timing table,
sequencer settings), which change only on a register write, and the merge's queue
entries and the egress buffer's read data registers, which are loaded only when
written. The one flip-flop on the falling edge of ``apb_clk`` (the first stage
that samples the ``rst_n`` pin) stands at the head of the ``apb_clk`` chain, so
that the chain needs no lockup latch.
