Units
-----

Partition units
~~~~~~~~~~~~~~~

.. list-table:: Units of lpa_channel
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``lpa_channel``
     - Registers every port next to its pin, retimes the reset release in its
       own ``lpa_reset_sync``, and connects the units below.
   * - ``lpa_decoder``
     - Follows the command and address cycles of each chip enable, collects
       row and column bytes, resolves the die from the geometry register, and
       extends the beat's 32-bit time to 52 bits. The upper 20 bits are the
       core time's, corrected by one across a wrap, so no 52-bit adder lies on
       the path.
   * - ``lpa_comparator``
     - One masked compare of the 64-bit match word. Its hit is delayed to line
       up with the checked beat, so a comparator can select violations.
   * - ``lpa_die_state``
     - Reads the plane entry and the LUN registers, checks the timing table and
       the sequence rules, and writes the entry back (see below).
   * - ``lpa_record_former``
     - Forms at most one record a beat at a single stage, inserts time marks,
       trigger and drop count entries, and keeps the capture state. A
       six-entry queue takes a whole group (time mark, trigger, drop count,
       record) in one cycle and gives the history one entry a cycle (see
       below).
   * - ``lpa_history``
     - The 512-entry store in two 512x32 SRAMs, its pointers, the drain towards
       the merge under credit, and the horizon.
   * - ``lpa_channel_regs``
     - The partition's registers, with one ``lpa_clock_gate`` for each
       comparator bank and timing table word, ``VIOL_STATUS`` and the counters.

The history takes one entry a cycle, so each time mark, trigger or drop count
written ahead of a record adds one entry of backlog while records arrive every
cycle, and the backlog waits in the record former's queue until a cycle passes
without a kept record. The queue keeps a record only when the entries waiting
in it and the record's own control entries number six or fewer, and a record
that finds no space is dropped and counted in every state. Its bound comes from
every entry that can be written ahead of a record:

* The time mark after ``ARM`` leaves one entry for the whole run of records.
* The trigger record adds one.
* A drop-count group (time mark, drop count, record) is kept only when the
  history and the entries on their way to it hold 509 entries or fewer, and it
  raises them to at least 511, so two records are dropped before the next one is
  kept. A group adds two and each drop takes one back, so a full history
  leaves at most two more entries than its first group, and at most four in
  all with the mark after ``ARM`` and the trigger. A trigger that finds the
  history full reaches this: the trigger group is kept one entry below the full
  level with its time mark and drop count, and the next record kept needs four
  entries while two are still waiting.
* Each time mark for a gap of 2^21 ns or more between two records adds one.
  A forward ``TIME_LOAD`` makes such a gap between two consecutive beats, and
  any number of loads can fall inside one run of recorded beats, so no queue
  depth holds them all.

Six entries leave two for time marks for gaps after a trigger and five in the
armed state with no trigger, since only the mark after ``ARM`` is waiting then.
The interface document states the resulting drop rule (section Capture). The
bound was checked by exploring every reachable state of the queue, the fill
level and the pending entries in a model of the record stage; three time marks
for gaps after a trigger, or six in the armed state, can overflow the queue.
An assertion in the RTL checks in every testbench run that a record which finds
room in the history finds space in the queue unless the records since the queue
last emptied brought that many time marks for gaps.

The die-state pipeline holds one 64-bit entry for each of the 256 planes in two
256x32 SRAMs, read and written as one word: the 52-bit time of the last edge of
the plane's last event and its 4-bit class. An entry is read at edge 3, its data
is registered at the macro pins at edge 4, and it is checked and written at
edge 5. A beat can address the plane of the beat before it or of the beat two
before it, whose writes the SRAM read has not seen, so two forwarding registers
hold the last two writes and are compared newest first. The forwarded check is
computed a cycle early and only its result is registered, which keeps the
edge-5 loop short. A 256-bit valid vector in registers is cleared by reset and
set by each write, and an entry whose bit is clear reads as class 0, so the
random contents of the SRAMs after power-up and a write torn by a reset are
never used. LUN state (busy flag, operation state, status mode) and each chip
enable's pending planes and ready/busy event time are registers, so that one
ready/busy beat can update all eight chip enables in one cycle.

Only the loop from one beat's result to the next beat's check of the same die
must close in a cycle, and the rest is taken out of it. The times since the
events of the two beats ahead and since the chip enable's ready/busy event are
subtracted at edge 3 and registered. Both next states of the beat's LUN, taken
and refused, are formed side by side, and the refusal only selects between
them. The LUN registers and pending planes take a beat's update at edge 6 from
update registers, and a beat checked at edge 5 reads the update register in
their place when matches registered at edge 4 show the same LUN or chip enable.
The ``chk_*`` outputs still leave at edge 5.

A timing check selects the table entry by the class of the earlier event and
the type of the arriving beat, and compares it with the time between them. The
entry stores the event, never a deadline, because the legal distance depends on
what arrives next (a copyback's 10h may follow its address at once, while data
must wait tADL).

Top units
~~~~~~~~~

.. list-table:: Units of lpa_top
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``lpa_apb_slave``
     - APB slave in the ``apb_clk`` domain, and its half of the four-phase
       request and acknowledge handshake.
   * - ``lpa_regs_top``
     - Top registers, the ``clk`` half of the handshake, and the configuration
       bus master that reaches the partitions one access at a time.
   * - ``lpa_sequencer``
     - Four trigger stages with occurrence counters and timers.
   * - ``lpa_timebase``
     - The 52-bit core time base in half nanoseconds, and the PHY's time load.
   * - ``lpa_merge``
     - A credit-fed queue of eight records for each channel: the three oldest
       in slot registers with full 52-bit times, the five after them in a
       clock-gated store. It rebuilds each record's full time from the time
       marks and moves up to two records a cycle from two channels, oldest
       first, once no other channel's queue head or horizon is earlier. Every
       input from a partition is registered before any logic, and records and
       horizons pass the same two registers, so a horizon never overtakes its
       channel's records. Every candidate bound of the next cycle is compared
       with the others from registers (48 comparisons), so the pick only
       selects among registered order bits. The egress ready flag is
       registered beside the pick. A credit returns to its partition 7 cycles
       after the record left it, within the 8 credits of a channel.
   * - ``lpa_egress``
     - Four 512x32 SRAMs as two 512x64 lanes. Record ``n`` goes to lane
       ``n[0]``, so the two records of a cycle always go to different lanes.
       The fill level is a register, and the merge is stopped above 1016 of
       the 1024 records, which covers the records in flight behind the
       registered ready flag.
   * - ``lpa_east_port``
     - The record transfer registers at the east pins, the credit counter and
       ``rec_active``, and the cross-trigger registers.
   * - ``lpa_phy``
     - The PHY hard macro, a black box with its own views.

Size of the merge
~~~~~~~~~~~~~~~~~

The merge holds 19,751 of the 24,573 cells of the top's own logic (80%),
counted without buffers in run top-route-11 (synthesis and placement). Each
channel's eight queued records are held in registers to cover the credit loop,
and the 48 comparisons of 52-bit bounds are made a cycle ahead and registered,
so the pick reads only registers. These two choices account for most of its
cells.

.. list-table:: Cells of lpa_merge by function, without buffers
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Function
     - Flip-flops
     - Clock gates
     - Logic
     - Cells
     - Share
   * - Input registers (``arrive_*_q``)
     - 460
     - 0
     - 0
     - 460
     - 2.3%
   * - Time rebuild from time marks, with ``horizon_q``
     - 788
     - 0
     - 1,795
     - 2,583
     - 13.1%
   * - Queues (slots, clock-gated store and its read side, fill flags)
     - 2,412
     - 32
     - 3,652
     - 6,096
     - 30.9%
   * - Comparisons of the next cycle's bounds, with the candidate selects
     - 18
     - 0
     - 10,027
     - 10,045
     - 50.9%
   * - Selection, pick and output registers
     - 135
     - 0
     - 423
     - 558
     - 2.8%
   * - Credits
     - 4
     - 0
     - 5
     - 9
     - 0.0%
   * - Other
     - 0
     - 0
     - 0
     - 0
     - 0.0%
   * - Total
     - 3,817
     - 32
     - 15,902
     - 19,751
     - 100%

Registers and clock gates are counted by their own names. A logic cell is
counted with the registers that its output reaches through the fewest logic
cells, and with the earliest of their rows where several are reached at that
depth. The select and time rebuild at the store's read side therefore count
as queue logic, and the selects of the candidate bounds as comparisons.

The table is generated by ``scripts/merge_cells.py`` from the top's synthesis
of the frozen RTL (see RTL freeze), mapped with abc's speed script, and you can
regenerate it with ``python3 scripts/merge_cells.py``. The script reads
``build/lpa_top/1_synth.v`` and checks its total against the count of the
top's own logic in the placement log. That count gives every tied pin its own
tie cell, as the floorplan does, and is 1,293 cells above the netlist's
23,280.

The requirements estimated about 17,000 cells for a partition and 13,000 for
the top's own logic. The frozen RTL is neither padded nor cut to meet them,
and the planned sizes are corrected to the measured counts. Sign-off checks
the counts against the limits below.

.. list-table:: Planned sizes, without buffers
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Requirements
     - Corrected plan
     - Sign-off limit
     - Overrun
   * - ``lpa_channel``, each partition
     - 17,000
     - about 21,300
     - 23,000
     - about 4,300 (25%)
   * - ``lpa_top``, own logic
     - 13,000
     - about 28,100
     - 29,600
     - about 11,600 (89%)

The top's plan was corrected at RTL freeze to about 28,100 cells, its count
when mapped with abc's area script. Mapped with the speed script since run
top-route-11, the top's own logic is 24,573 cells, 5,027 under the limit. Its
overrun in the table is that of the measured count, 11,573 cells (89%) over the
requirements' 13,000. The merge accounts for the overrun, because the rest of
the top's own logic is 4,822 cells. Recovering the merge's area is work for a
release after 1.0, not for closure.

Wrappers
~~~~~~~~

SRAMs, clock gates and synchronizers are instantiated only through
``lpa_sram_2p_256x32``, ``lpa_sram_2p_512x32``, ``lpa_clock_gate`` (the kit's
``sg13g2_slgcp_1``), ``lpa_sync`` (two flip-flops) and ``lpa_reset_sync``
(asynchronous assertion, release after two edges, bypassed in ``test_mode``).
