Port budgets and constraints
----------------------------

The partition ``lpa_channel`` is hardened once and placed four times, and its
ports are timed at both levels. Inside the partition, each port is constrained
by a port budget, which is the part of the cycle that the top is allowed to
spend outside it. At the top, the same paths are timed through the partition's
timing view, and flat with extracted parasitics of both levels at sign-off.
Every budget counts from the mean clock arrival at the registers of the level
being timed. A budget can therefore be moved between the levels without
touching the clock tree.

Flat timing at both corners is the final judge. The budgets only have to leave
each level enough room to close on its own.

Partition budgets
~~~~~~~~~~~~~~~~~

Every partition port is registered within about 110 um of its pin, and the
partition needs little of the cycle at its ports. The partition starts with
3.0 ns and the top with the rest of the 8.5 ns cycle. The figures below show
that this split leaves margin on both sides. It stays as it is until placed
wire lengths are known.

.. list-table:: Partition port budgets, from the mean clock arrival at the partition's registers (ns)
   :header-rows: 1

   * - Ports
     - Direction
     - Far end
     - Function, max
     - Shift, max
     - Min
   * - ``beat_valid``, ``beat_data``
     - in
     - PHY
     - 5.5
     - 20.0
     - 0.0
   * - ``cap_*``, ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``,
       ``rec_credit``, ``chan_id``, ``rst_n``, ``scan_in``
     - in
     - top registers
     - 5.5
     - 20.0
     - 0.0
   * - ``rec_valid``, ``rec_data``, ``rec_horizon``, ``evt_*``, ``cfg_ack``,
       ``cfg_error``, ``cfg_rdata``, ``sts_*``, ``scan_out``
     - out
     - top registers
     - 5.5
     - 20.0
     - 0.0

An input budget is the latest (max) and earliest (min) arrival of the data at
the partition's pin. An output budget is the time that the top needs after the
pin, with its setup (max) or hold (min) requirement. In shift mode each side
gets half of the 40 ns period.

Floorplan distances
^^^^^^^^^^^^^^^^^^^

The routes follow from the floorplan in the specification. The PHY's east face
lies about 620 um from the west edge, and the four partitions' port windows
lie beside the channel in the middle of the spine, from 1420 to 1753 um (west
copies) and from 1828 to 2160 um (east copies) from the west edge.

.. list-table:: Longest routes across the partition boundary
   :header-rows: 1

   * - Route
     - Length
   * - PHY pins to a west copy's port window, along the spine
     - 0.8 to 1.4 mm
   * - PHY pins to an east copy's port window, along the spine
     - 1.2 to 1.8 mm
   * - Top logic region to the farther port window
     - up to 1.5 mm
   * - Port pin to its register inside the partition
     - up to 0.1 mm
   * - South edge scan pins to a partition's port window, up the channel
     - up to 1.5 mm

Delay figures
^^^^^^^^^^^^^

These are estimates at the slow corner from the kit's Liberty and the
platform's wire model, before placement. A register's clock to output takes
0.35 to 0.6 ns and its setup about 0.21 ns. A route with ``sg13g2_buf_8``
repeaters every 400 um takes about 0.5 ns for 1.0 mm and 1.2 ns for 2.4 mm.
The 5% late derate and the 0.25 ns setup uncertainty come on top.

.. list-table:: Time each side needs, function mode, slow corner (ns)
   :header-rows: 1

   * - Side
     - Path
     - Needed
     - Budget
   * - partition, inputs
     - pin, 0.1 mm, setup, uncertainty
     - 0.6
     - 3.0
   * - partition, outputs
     - clock to output, 0.1 mm, pin load
     - 0.6
     - 3.0
   * - partition, ``rst_n``
     - five levels of ``sg13g2_buf_8`` to about 5,000 registers, recovery,
       uncertainty
     - 2.0
     - 3.0
   * - top, partition inputs
     - clock to output, 2.0 mm, derate
     - 1.7
     - 5.5
   * - top, partition outputs
     - 2.0 mm, setup, uncertainty, derate
     - 1.5
     - 5.5

Note that ``rst_n`` is the tightest port of the partition. It fans out to every
register, so its buffer tree must be built within the partition's 3.0 ns.

Beats from the PHY
^^^^^^^^^^^^^^^^^^

The PHY's beats are valid 2.1 ns after its clock pin, and the PHY adds 0.9 ns
of clock insertion inside. The top's tree brings the beat registers within
0.6 ns of the PHY pin's arrival plus that insertion. The PHY's clock pin is
therefore clocked 0.9 ns ahead of the beat registers, and a beat reaches the PHY's
pins 1.2 ns after the beat registers' clock edge, and 1.8 ns at the skew limit.
With the 5% derate on the PHY's arc it is 1.9 ns.

The budget was set on the first floorplan, whose farthest beat route of
2.4 mm added about 1.3 ns with its derate, so that the latest beat reached a
far partition's pins at about 3.2 ns. The budget of 5.5 ns left the top 3.6 ns
for that route. On the second floorplan the longest beat route is about
1.8 mm, so the budget keeps more margin. The first estimate of 3.3 ns left the
insertion out.

The earliest change comes 1.0 ns after the PHY's clock pin, 0.95 ns once
derated. That is 0.05 ns after the beat registers' clock edge, and 0.55 ns
before it when the skew is at its limit in the other direction. The partition
takes beats with a min budget of 0.0 ns, like every other input. The top must
therefore add up to 0.6 ns of delay on the near routes at the fast corner. The far
routes have enough delay of their own. Flat timing at the fast corner shows
whether the top has done so.

Top ports
~~~~~~~~~

The top's port budgets are the specification's limits, with a ``sg13g2_buf_2``
driving every input and 15 fF on every output. The time that is left inside is
the period less the budget and the setup uncertainty.

.. list-table:: Top port budgets, function mode (ns)
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Left inside
     - Registers
   * - ``rec_valid``, ``rec_data``, ``rec_active``
     - ``clk``
     - 4.3
     - 3.95
     - east port row of egress lane 1, beside the east pins
   * - ``rec_credit``
     - ``clk``
     - 4.0
     - 4.25
     - credit register beside the east pins
   * - ``trig_in``, ``trig_out``
     - ``clk``
     - 3.4
     - 4.85
     - trigger registers beside the east pins
   * - ``apb_p*``
     - ``apb_clk``
     - 9.0
     - 10.75
     - APB slave in the top logic region, about 0.8 mm from the north pins
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - ``clk``
     - 2.0
     - 6.25
     - first and last registers of each chain
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``apb_clk``
     - 2.0
     - 17.75
     - ``apb_clk`` chain

The scan budgets are set here, since the specification gives none. The scan
pins carry nothing in function mode, but their chain ends are timed there as
well, because the scan flops' setup checks do not depend on ``scan_en``. A scan input reaches a partition's pin within about 3.0 ns, well
inside that partition's 5.5 ns budget. In shift mode the tester takes 10.0 ns
on each side of every top port, a quarter of the 40 ns period.

The NAND probe inputs ``nand_*`` go straight to the PHY's analog receivers.
They have no timing arcs, no driving cell and no delay.

PHY timing model
~~~~~~~~~~~~~~~~

The PHY is a black box, and its views are written from the mixed-signal team's
figures. They are used unchanged at every level.

.. list-table:: PHY interface timing, every corner
   :header-rows: 1

   * - Pins
     - Figure
     - Value (ns)
   * - ``clk``
     - clock insertion inside the PHY (min and max clock tree path)
     - 0.9
   * - ``beat_valid``, ``beat_data``
     - latest valid after the clock pin, unloaded
     - 2.1
   * - ``beat_valid``, ``beat_data``
     - earliest change after the clock pin, unloaded
     - 1.0
   * - ``ctl_enable``, ``ctl_time_load``, ``ctl_time_value``
     - setup to the clock pin
     - 1.0
   * - ``ctl_enable``, ``ctl_time_load``, ``ctl_time_value``
     - hold after the clock pin
     - 0.3

The figures are bounds over process, voltage and temperature, and the slow,
typical and fast views carry the same interface timing. The views differ in
their corner names (``slow_1p08V_125C``, ``typ_1p20V_25C``,
``fast_1p32V_m40C``), in the voltage of ``vdda``, in the static power of 40 mA
at that voltage (43.2, 48.0 and 52.8 mW), and in the drive of the beat pins.
Each beat pin is loaded like the kit's ``sg13g2_buf_4`` at the same corner,
which adds up to 75 ps at its limit of 60 fF at the slow corner. Sign-off takes
views that are alike at every corner for a typical view alone, and would then
derate the PHY by 10%.

The latest and the earliest output times are two ``rising_edge`` arcs on each
beat pin. OpenSTA merges arcs that share their pins, type and condition, and
the two arcs are kept apart by their ``sdf_cond`` labels (``latest`` and
``earliest``).
Setup takes the later arc and hold the earlier one. Note that OpenSTA's
``report_lib_cell`` crashes on a cell with clock tree path arcs, so use
``report_edges`` on an instance to inspect the arcs.

With ideal clocks, OpenSTA places the PHY's clock pin 0.9 ns ahead of the ideal
edge, which is where the built tree will put it. The beat pins then show 1.2 ns
and the control checks fall 0.9 ns early, as in the derivation above. Once the
tree is built, the clock pin's real arrival is used instead.

The abstract is 600 x 400 um, of class ``BLOCK``. Its signal pins lie on the east
face, on Metal3 at every second track (0.84 um), with the beat pins of channels
0 and 2 above the clock and control pins and those of channels 3 and 1 below
them. The 128 probe pins lie on Metal5 at the same pitch, in two groups at the
east face's north and south corners, where the probe cables come round the PHY.
The supply pins ``vdda`` and ``vssa`` are 10 um wide on TopMetal2 at the west
face, which carries 160 mA at the technology's 16 mA per um. Obstructions cover
the whole macro on Metal1 to TopMetal2 and leave only the pins and their
spacing open. No signal can be routed over the PHY.

The abstract is written by ``scripts/make_phy_lef.py`` from its pin plan. To
move a pin, change the plan there and write the LEF again.

Place the PHY unflipped, with its origin on the 0.42 um grid of the horizontal
tracks. Its height of 400 um is not a whole number of tracks, and a flip about
the x axis would move every pin 0.16 um off its track.

Some figures are not yet given by the mixed-signal team and are assumed in the
views. They are to be confirmed.

.. list-table:: Assumed PHY figures
   :header-rows: 1

   * - Figure
     - Assumed value
   * - input capacitance of ``clk``, control inputs and probe inputs
     - 10, 5 and 2 fF
   * - output drive of the beat pins
     - that of ``sg13g2_buf_4`` at each corner
   * - antenna gate area of every input pin, diffusion area of every output pin
     - 0.2 um2, 0.5 um2

``scripts/check_phy_views.py`` checks the abstract and the three timing views
against these rules and against the technology LEF. Run it after every change
to the views. It fails on a pin off the east face or off its track, on a gap in
the obstructions, on a supply pin too narrow for 40 mA, and on a missing or
wrong arc.

Constraint files
~~~~~~~~~~~~~~~~

There is one SDC for each level and mode. Each begins with its clocks, then the
derates, the test controls, the port drivers and loads, and the port budgets by
interface. Exceptions come last, each with its reason beside it.

.. list-table:: Constraint files
   :header-rows: 1

   * - File
     - Level
     - Mode
     - Clocks (ns)
   * - ``constraints/lpa_channel.func.sdc``
     - partition
     - function
     - ``clk`` 8.5
   * - ``constraints/lpa_channel.shift.sdc``
     - partition
     - scan shift
     - ``clk`` 40
   * - ``constraints/lpa_top.func.sdc``
     - top
     - function
     - ``clk`` 8.5, ``apb_clk`` 20
   * - ``constraints/lpa_top.shift.sdc``
     - top
     - scan shift
     - ``clk`` 40, ``apb_clk`` 40

Every clock has a setup uncertainty of 0.25 ns and a hold uncertainty of
0.05 ns. Every file derates all cells and nets by 5% early and late, and the
PHY's arcs are derated with them.

The port budgets are set through ``at_mean_arrival`` of the sign-off tool,
which each SDC sources from ``/opt/signoff/sdc.tcl``. Before the clock tree is
built it gives ``-clock clk``. Once you have set ``::clock_tree_built`` to 1
and read the SDC again, it adds a reference pin at the mean arrival of the
registers. You must read the SDC again after clock tree synthesis, before
timing repair, or the budgets stay counted from the ideal edge.

When you write the partition's timing views, set the environment variable
``LPA_TIMING_VIEW`` to 1 before the SDC is read. The partition SDCs then set no
driving cells, because ``write_timing_model`` folds a port's driving cell into
every arc and the top brings its own drivers. Note that ``set_drive 0`` does not
remove a driving cell in OpenSTA. Write each view in a session with one corner
loaded.

Exceptions
^^^^^^^^^^

.. list-table:: Timing exceptions
   :header-rows: 1

   * - Constraint
     - Files
     - Reason
   * - ``scan_en`` and ``test_mode`` at 0
     - function
     - Both pins are static in function mode, so the reset synchronizers drive
       the resets and the clock gates follow their own enables.
   * - ``scan_en`` and ``test_mode`` at 1
     - shift
     - The tester keeps both pins high for the whole shift.
   * - ``set_max_delay`` of one period from ``rst_n`` and ``apb_rst_n``, with
       ``set_false_path -hold``
     - top
     - Both resets are asserted asynchronously and released through their
       synchronizers, and no clock launches them. The bound keeps the assertion
       within one period of each reset's own clock (the shift period in shift
       mode). The removal check has no launching edge to be judged against.
   * - ``set_max_delay`` of one ``clk`` period between ``apb_clk`` and ``clk``,
       both ways, with ``set_false_path -hold``
     - top
     - The request and acknowledge levels cross through two-stage
       synchronizers, and the address, data and direction that they qualify
       are held until sampled. The bound keeps every crossing path within one
       core cycle, and the held words settle before the synchronized request
       samples them. No scan chain crosses between the clocks.

The partition has no exception beyond its test controls. Its reset is released
synchronously by the top, and ``rst_n`` is timed as a clocked input.

Checks run
^^^^^^^^^^

The four SDCs were read in OpenSTA against netlists synthesized from the
project's RTL (17,200 cells for the partition, 82,700 for the top, with the
PHY's views), at the slow and fast corners. Every name matched, and
``check_setup`` found no unconstrained endpoint, unclocked register, loop or
clock fault. Every port has a min and a max delay, except the clocks, the test
controls held by case analysis, the two bounded resets and the analog probe
inputs. The crossing and reset bounds match real paths. The sign-off tool's
early run on the same netlists passed its ``sdc``, ``constrained`` and
``exceptions`` checks at both levels, with the partition's budgets above as
its port limits. The partition's sign-off configuration must carry those
limits, with ``sg13g2_buf_2`` and 15 fF on every port.

The PHY's views pass ``scripts/check_phy_views.py``, and OpenSTA reads them
with 776 clock-to-beat arcs, 74 setup and hold arcs and no arc on a probe pin.
In a small routed test with the PHY placed, nets on beat, control, clock and
probe pins were routed with no violation.

Slack was not judged, because the netlists were not placed or repaired. The
budgets' delay figures are estimates until the first placement, and the skew
and hold figures for the beats are only shown by flat timing after the top's
clock tree is built.
