Lifeline-PA interface
=====================

This document gives what is seen at the ports and registers of the analyzer
core ``lpa_top`` and of its channel partition ``lpa_channel``. It is written to
be verified from. The units behind the ports are described in the
specification, and the numbers that a testbench needs are given here once.

All times are in nanoseconds of the core time base unless a unit is named. A
cycle is one period of ``clk`` (8.5 ns).

Core time base
--------------

The core keeps a 52-bit time base ``now`` in nanoseconds. It advances by
8.5 ns every ``clk`` cycle, so it alternately gains 8 and 9 ns. It is held in
half nanoseconds internally, and ``now`` is that count divided by two and
rounded down. A write of 1 to ``CONTROL.TIME_LOAD`` loads ``TIME_SET`` into the
core time base and the low 32 bits into the PHY time base on the same ``clk``
edge, with the half-nanosecond bit cleared in both. From then on the two time
bases agree in their low 32 bits. ``TIME_LOAD`` must not move the time base back
while records are held or being formed, because their time order could then
not be kept.

``rst_n`` clears the core time base to zero. The PHY time base is cleared at
the same edge through ``ctl_time_load`` with a value of zero.

52-bit times wrap after 2^52 ns (52 days). Times are compared modulo 2^52, and
two times are ordered correctly while they lie less than 2^51 ns (26 days)
apart. A plane left untouched for longer can give one false timing result, and a
record held in a history for longer is sent out of order. Both limits are
accepted for a bench instrument.

PHY beats
---------

The PHY ``lpa_phy`` delivers one beat per channel per cycle on
``beat_valid[c]`` and ``beat_data[96*c+95:96*c]``, with no backpressure.

.. list-table:: Beat layout
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - bus bytes, byte 0 in bits 7:0 and first on the bus
   * - 34:32
     - byte count, 0 to 4
   * - 37:35
     - cycle type (see below)
   * - 40:38
     - chip enable
   * - 48:41
     - ready/busy level of chip enables 7 to 0 (bit 41 is chip enable 0, 1 is ready)
   * - 80:49
     - time of the first edge of the beat, low 32 bits of the PHY time base
   * - 87:81
     - span from the first to the last edge, ns
   * - 95:88
     - reserved, zero

.. list-table:: Cycle types
   :header-rows: 1

   * - Code
     - Type
     - Bytes
   * - 0
     - idle
     - none
   * - 1
     - command
     - exactly one
   * - 2
     - address
     - 1 to 4
   * - 3
     - data in (host writes)
     - 1 to 4
   * - 4
     - data out (device drives)
     - 1 to 4
   * - 5
     - ready/busy change
     - none
   * - 6, 7
     - reserved, treated as idle
     - none

The PHY contract, which the behavioral model follows:

* A beat holds bytes of one cycle type and one chip enable. A command cycle is
  always alone in its beat.
* A beat is closed before its span would exceed 120 ns, so the span field of a
  valid beat never exceeds 120 (it can not saturate).
* A beat is at the beat pins no later than 48 ns after its last edge. The age of
  a beat, ``now`` at the edge that captures it in the beat register less its
  first edge time, is therefore at most 120 + 48 + 8.5 = 176.5 ns.
* A ready/busy change beat is sent for every change of any ready/busy line. Its
  time is that of the change. Several lines that change together share one beat.
* Beats of one channel leave the PHY in the order of their first edges.

Ports of lpa_top
----------------

.. list-table:: lpa_top ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 8.5 ns
   * - ``rst_n``
     - in
     - 1
     - south
     - ``clk`` domain reset, low active, asynchronous assertion
   * - ``apb_clk``
     - in
     - 1
     - south
     - APB clock, 20 ns, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - south
     - ``apb_clk`` domain reset, low active, asynchronous assertion
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - south
     - bypasses the reset synchronizers and enables scan control of clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21 each
     - south
     - scan chains: 0 to 15 are the partitions' (channel times 4 plus chain),
       16 to 19 the top's ``clk`` chains, 20 the ``apb_clk`` chain
   * - ``nand_dq``, ``nand_ce_n``, ``nand_rb_n``
     - in
     - 32 each
     - west
     - probe inputs of the four channels (8 bits a channel), to the PHY
   * - ``nand_dqs_t``, ``nand_dqs_c``, ``nand_re_t``, ``nand_re_c``,
       ``nand_we_n``, ``nand_cle``, ``nand_ale``, ``nand_wp_n``
     - in
     - 4 each
     - west
     - probe inputs, one a channel, to the PHY
   * - ``phy_vdda``, ``phy_vssa``
     - supply
     - 1 each
     - west
     - PHY analog supply, 1.2 V, never joined to the core supply
   * - ``rec_valid``
     - out
     - 2
     - east
     - slot valid bits of a record transfer; 01 or 11 when a transfer is sent
   * - ``rec_data``
     - out
     - 128
     - east
     - slot 0 in bits 63:0 (older), slot 1 in bits 127:64
   * - ``rec_active``
     - out
     - 1
     - east
     - high while the ``clk`` domain is out of reset and the port may send
   * - ``rec_credit``
     - in
     - 1
     - east
     - one credit for one transfer, a pulse of one cycle a credit
   * - ``trig_in``
     - in
     - 1
     - east
     - cross-trigger input, synchronous to ``clk``
   * - ``trig_out``
     - out
     - 1
     - east
     - cross-trigger output, high for one cycle when the trigger fires
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - north
     - APB control
   * - ``apb_paddr``
     - in
     - 16
     - north
     - byte address
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32 each
     - north
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - north
     - transfer end and error

East record port
~~~~~~~~~~~~~~~~

A transfer is one cycle with ``rec_valid`` at 01 (one record, in slot 0) or 11
(two records, slot 0 older). ``rec_valid`` is never 10. The port sends a
transfer only while it holds a credit. It holds no credits after reset, and each
``rec_credit`` pulse adds one. The counter holds at least 64 credits.

``rec_active`` is low while the ``clk`` domain is in reset and rises on the
second cycle after the reset synchronizer releases. Credits that arrive while
``rec_active`` is low are ignored. The receiver must return its full credit count
once it sees ``rec_active`` rise, and must be reset by the same ``rst_n``. No
transfer is sent while ``rec_active`` is low, nor in the cycle in which it
rises.

Records leave in order of their 52-bit times across all channels. Records of
equal time leave in channel order, channel 0 first. Records of one channel leave
in the order in which the channel formed them. The port sends two records in a
transfer whenever two channels each have a record ready and it holds a credit. A
channel gives the merge at most one record a cycle, which is the rate at which
its partition sends them, so a backlog of one channel alone leaves at one record
a cycle.

Cross-trigger
~~~~~~~~~~~~~

``trig_in`` is sampled on every ``clk`` edge and can serve as an event of any
sequencer stage. ``trig_out`` rises for exactly one cycle when the last
sequencer stage fires, or when software forces a trigger. From the PHY clock
edge that launches a beat to the edge that raises ``trig_out``, the trigger
takes 9 cycles when that beat's event completes the last stage (at most 11 is
required). A ``trig_in`` that completes the last stage raises ``trig_out`` on the
second edge after the edge that samples it.

Record layout
-------------

Every record is 64 bits.

.. list-table:: Record layout
   :header-rows: 1

   * - Bits
     - Field
   * - 63:42
     - time bits 21:0
   * - 41:40
     - channel
   * - 39:37
     - kind
   * - 36:34
     - chip enable
   * - 33:32
     - byte count less one in records of kinds 0 to 3, 0 in all others
   * - 31:0
     - payload

.. list-table:: Record kinds
   :header-rows: 1

   * - Kind
     - Name
     - Payload
   * - 0
     - command
     - bus byte in bits 7:0, other bits zero
   * - 1
     - address
     - bus bytes, byte 0 in bits 7:0, unused bytes zero
   * - 2
     - data in
     - as address
   * - 3
     - data out
     - as address
   * - 4
     - ready/busy change
     - ready/busy levels in bits 7:0
   * - 5
     - violation
     - bits 7:0 violation code, 15:8 first bus byte, 18:16 cycle type, 21:19 LUN,
       23:22 plane, 31:24 zero
   * - 6
     - control
     - bits 31:30 subtype, 29:0 as the subtype says
   * - 7
     - reserved
     - never sent

.. list-table:: Control subtypes
   :header-rows: 1

   * - Subtype
     - Name
     - Bits 29:0
   * - 0
     - time mark
     - time bits 51:22 of this record's time
   * - 1
     - drop count
     - number of records dropped since the last drop count, saturating at 2^30-1
   * - 2
     - trigger
     - zero
   * - 3
     - reserved
     - never sent

A record's time is the first edge of its beat, extended to 52 bits. A time mark,
drop count or trigger record takes the time of the record written after it into
the channel's history, even where ``ARM`` then empties that record. A trigger
record written while the history is empty takes the channel's horizon in that
cycle, the latest time that the channel had promised not to undercut.

Rebuilding times
~~~~~~~~~~~~~~~~

A receiver keeps, for each channel, the last full time. A time mark sets it to
``{mark[29:0], mark[63:42]}``. Any other record of the channel with low time bits
``L`` gives the time ``{upper, L}``, where ``upper`` is the stored upper 30 bits,
plus one if ``L`` is less than the stored low 22 bits. This is exact, because a
time mark goes ahead of:

* a channel's first record after reset or after ``ARM``,
* its first record after a drop count,
* the first record of a history drain, for the oldest record held,
* a record whose time lies 2^21 ns or more after that of the record before it.

No time mark is made on a timer.

Ports of lpa_channel
--------------------

All ports are synchronous to ``clk``. The partition is reset by ``rst_n``, which
the top drives from its reset synchronizer. The partition registers the release
again in its own two-stage reset synchronizer, so its logic leaves reset on the
second ``clk`` edge after ``rst_n`` rises (at once in ``test_mode``), and no
access reaches it before then.

.. list-table:: lpa_channel ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - clock, and reset released synchronously by the top
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains (outputs tied low in the RTL, stitched in the layout)
   * - ``chan_id``
     - in
     - 2
     - channel number, tied at the top
   * - ``beat_valid``, ``beat_data``
     - in
     - 1, 96
     - the channel's beat from the PHY
   * - ``cap_time``
     - in
     - 52
     - core time base from the top, two cycles behind ``now`` at the partition's
       beat register
   * - ``cap_arm``, ``cap_trigger``, ``cap_stop``
     - in
     - 1 each
     - capture control pulses, each one cycle long
   * - ``rec_valid``, ``rec_data``
     - out
     - 1, 64
     - one record a cycle towards the merge
   * - ``rec_horizon``
     - out
     - 52
     - no record sent after this cycle has a time earlier than this
   * - ``rec_credit``
     - in
     - 1
     - one credit a pulse; the partition starts with 8
   * - ``evt_match``
     - out
     - ``COMPARATORS``
     - comparators with the event action that matched the beat, aligned with
       ``evt_violation``
   * - ``evt_violation``
     - out
     - 1
     - the beat broke a timing or sequence rule
   * - ``cfg_req``
     - in
     - 1
     - a register access, one cycle long
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 12, 32
     - access direction, byte offset and write data, held from ``cfg_req`` to
       ``cfg_ack``
   * - ``cfg_ack``, ``cfg_error``, ``cfg_rdata``
     - out
     - 1, 1, 32
     - end of the access, one cycle long, with its error flag and read data
   * - ``sts_violation``, ``sts_drop``, ``sts_empty``
     - out
     - 1 each
     - any ``VIOL_STATUS`` bit set, ``DROP_COUNT`` not zero, history empty

Events of one beat appear on ``evt_match`` and ``evt_violation`` five cycles
after the beat register captures it, so that the four channels' events of the
same PHY cycle reach the sequencer together.

A partition sends a record only while it holds a credit; it starts with 8 credits
after reset, which is the depth of the merge's input queue.

Capture
-------

After reset nothing is recorded. The capture states are common to all channels.

.. list-table:: Capture states
   :header-rows: 1

   * - State
     - Entered by
     - History
   * - idle
     - reset
     - holds nothing, records are not kept
   * - armed
     - ``ARM``
     - emptied on entry, then keeps the newest records (pre-trigger)
   * - triggered
     - trigger, in the armed state only
     - drains oldest first to the merge and keeps accepting records
   * - stopped
     - ``STOP``, in any state but idle
     - drains, from the armed state too (with no trigger record); accepts no new
       records

``ARM`` in any state empties the histories, clears the drop counts and enters
the armed state; records still queued at the merge or in the egress buffer are
sent. A trigger writes one trigger record into each channel's history.

A capture control acts after every beat captured on or before the edge at which
the partition samples it. ``ARM`` empties the records of those beats, and a
trigger writes its record after them. Records already read out of a history when
``ARM`` comes are still sent, so a capture can end in a time mark or drop count
whose record was emptied.

In the armed state a history that is full discards its oldest record for each new
one, and no drop is counted. In the triggered state a record that finds the history
full is dropped and counted. The history is full for a record when the entries in
it and on their way to it number 510 or more. It therefore keeps at most 510
records, and the two entries above are left for the drop count and time mark that
follow a drop.

The entries of a record's group (its time mark, trigger record and drop count, in
that order, then the record) wait in a queue of six entries in the partition, which
gives the history one entry a cycle. Each control entry therefore stays as one
entry of backlog until a cycle passes in which no record is kept. A record is also
dropped, in the armed state as in the triggered state, when the entries waiting in
that queue and the control entries that the record needs ahead of it number more
than six. Without time marks for gaps this never happens: with only the time mark
after ``ARM``, the trigger record and the drop counts, the entries waiting and
those that a record needs never number more than four. Each time mark
for a gap of 2^21 ns or more between two records (a ``TIME_LOAD`` that
moves the time base forward makes one between two beats) adds one entry, and the
queue empties only in cycles without a kept record, so such marks can add backlog
without limit while a beat is recorded every cycle. Until the queue has emptied,
two of them never cost a record that finds room in its history, and in the armed
state with no trigger five never do; three after a trigger, or six in the armed
state, can.

Every dropped record is counted in ``DROP_COUNT``, and a drop count record is
written ahead of the next record that is kept, in the armed state too. A record
that finds room in its history and space in the queue is kept, whatever control
entries are written ahead of it, so a channel that records a beat every cycle loses
none while its history drains as fast as it fills, unless its beats bring three or
more time marks for gaps before its queue empties.

Partition registers
-------------------

Partition ``c`` is reached at APB byte addresses ``0x1000 + 0x1000*c`` plus the
offset below. Every register is 32 bits. Reserved bits read zero and ignore
writes.

.. list-table:: lpa_channel registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CHAN_CONTROL``
     - RW
     - 0x1
     - bit 0 ``CHECK``: timing and sequence checks enabled
   * - 0x004
     - ``GEOMETRY``
     - RW
     - 0x0714
     - bits 4:0 ``LUN_SHIFT`` and bits 12:8 ``PLANE_SHIFT``: bit position in the
       24-bit row address of the LUN (3 bits) and the plane (2 bits)
   * - 0x008
     - ``VIOL_STATUS``
     - W1C
     - 0
     - bit ``n-1`` is set by a beat with violation code ``n`` (1 to 8)
   * - 0x00C
     - ``VIOL_COUNT``
     - RO
     - 0
     - beats that broke a rule, saturating
   * - 0x010
     - ``DROP_COUNT``
     - RO
     - 0
     - records dropped since ``ARM``, saturating
   * - 0x014
     - ``HIST_LEVEL``
     - RO
     - 0
     - entries held in the history, 0 to 512
   * - 0x018
     - ``BEAT_COUNT``
     - RO
     - 0
     - valid beats captured, wrapping
   * - 0x100 + 0x20*k
     - ``CMP_VALUE_LO``
     - RW
     - 0
     - comparator k, value bits 31:0
   * - 0x104 + 0x20*k
     - ``CMP_VALUE_HI``
     - RW
     - 0
     - comparator k, value bits 63:32
   * - 0x108 + 0x20*k
     - ``CMP_MASK_LO``
     - RW
     - 0
     - comparator k, mask bits 31:0 (1 compares the bit)
   * - 0x10C + 0x20*k
     - ``CMP_MASK_HI``
     - RW
     - 0
     - comparator k, mask bits 63:32
   * - 0x110 + 0x20*k
     - ``CMP_ACTION``
     - RW
     - 0
     - bit 0 record, bit 1 event, bits 3:2 violation term (0 any beat, 1 only a
       beat that broke a rule, 2 only a beat that broke none, 3 never matches)
   * - 0x400 + 4*i
     - ``TIMING``
     - RW
     - 0
     - minimum times, two 16-bit entries a word (see below)

An access to any other offset, or to a comparator ``k`` at or beyond
``COMPARATORS``, ends with ``cfg_error`` and reads zero. A write to a read-only
register is ignored and ends without error.

``VIOL_STATUS`` follows the register block of the reference document on formal
assumption review, section on the register block. A 1 written to a bit clears
it, a 0 leaves it, and a beat that sets a bit in the same cycle as a write that
clears it leaves the bit set.

Comparators
~~~~~~~~~~~

Each comparator matches a 64-bit match word against its value and mask. It
matches when every bit whose mask bit is 1 equals the value bit, and when its
violation term holds. A beat that no comparator with the record action matches
is not recorded. A beat is recorded when any comparator with the record action
matches it. The record is of kind violation when the beat broke a rule, and of
the kind of its cycle type otherwise. Idle and reserved beats are never recorded
and never match.

.. list-table:: Match word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - bus bytes as the beat carries them, unused lanes included
   * - 34:32
     - byte count
   * - 37:35
     - cycle type
   * - 40:38
     - chip enable
   * - 43:41
     - LUN of the beat's die
   * - 45:44
     - plane of the beat's die
   * - 53:46
     - ready/busy levels
   * - 63:54
     - zero

Timing table
~~~~~~~~~~~~

Each entry is the minimum time in ns from the last edge of an earlier event to the
first edge of an arriving beat. Word ``i`` holds the entry for earlier class
``p = i/2 + 1`` and arriving types ``a = 2*(i%2)`` (bits 15:0) and ``a + 1``
(bits 31:16). Arriving types are 0 command, 1 address, 2 data in and 3 data out.
An entry of zero checks nothing.

The time from the earlier event's last edge to the arriving beat's first edge is
their difference modulo 2^52, read as a signed number. A negative time (the
arriving beat began before the earlier event ended) is less than any entry, so
it breaks every entry that is not zero.

.. list-table:: Event classes
   :header-rows: 1

   * - Class
     - Event
     - Typical use of its row
   * - 0
     - none (an entry never written, or after reset)
     - not checked
   * - 1
     - command other than those below
     - tCCS, tWHR after 90h
   * - 2
     - address
     - tADL (address to data in), tWHR (address to data out)
   * - 3
     - data in
     - tWC-based command setup
   * - 4
     - data out
     - tRHW (data out to command)
   * - 5
     - status command (70h, 78h)
     - tWHR (status command to data out)
   * - 6
     - confirm command (30h, 10h, 11h, D0h, D1h)
     - tWB-based command spacing
   * - 7
     - ready (ready/busy rise of the chip enable)
     - tRR (ready to data out or command)
   * - 8
     - busy (ready/busy fall of the chip enable)
     - command spacing while busy

Classes 1 to 6 are kept for each plane of each die. Classes 7 and 8 are kept for
each chip enable, because a ready/busy line belongs to a chip enable and one beat
can change several of them.

Checks and violation codes
--------------------------

A beat's die is its chip enable with the LUN and plane of the last complete row
address given to that chip enable (LUN 0, plane 0 after reset). An address beat
that completes a row address takes the new die.

Every beat of type command, address, data in or data out is checked, while
``CHAN_CONTROL.CHECK`` is 1, against:

* its plane's entry: the time since the last edge of the plane's last event,
  against the table entry for that event's class and the arriving type;
* its chip enable's ready/busy entry: the time since the last ready/busy change
  of the chip enable, against the table entry for ready or busy and the arriving
  type;
* the sequence rules below, on its LUN's state.

It then becomes its plane's last event, with the time of its last edge (first
edge plus span). A ready/busy change beat updates the ready/busy entry of every
chip enable whose level changed, in the same cycle, and clears the busy flag of
every LUN of a chip enable that became ready. It is checked against nothing.

.. list-table:: Violation codes
   :header-rows: 1

   * - Code
     - Name
     - Broken when
   * - 1
     - ``TIMING_PLANE``
     - less time than the table entry since the plane's last event
   * - 2
     - ``TIMING_CE``
     - less time than the table entry since the chip enable's last ready/busy change
   * - 3
     - ``BUSY``
     - a command that the sequence rules check for busy, a completing row
       address other than 78h's, or data in or out outside status mode, to a LUN
       whose busy flag is set
   * - 4
     - ``ADDRESS``
     - an address byte when no command expects one
   * - 5
     - ``DATA_IN``
     - data in outside the program data and feature states, or while the address
       of the command before it is incomplete
   * - 6
     - ``DATA_OUT``
     - data out outside status mode when the LUN is neither in the ID state nor in
       the read data state and ready, or while the address of the command before
       it is incomplete
   * - 7
     - ``CONFIRM``
     - a confirm command (30h, 10h, 11h, D0h, D1h, E0h) whose setup command and
       complete address did not come before it
   * - 8
     - ``MULTI_PLANE``
     - a plane addressed twice in one multi-plane operation

A beat that breaks several rules reports the lowest code. Every broken rule still
sets its own ``VIOL_STATUS`` bit.

Sequence rules
~~~~~~~~~~~~~~

Each chip enable collects address bytes for the last command that expects them.
Commands expect: 00h, 80h and 85h five (two column, three row), 60h three (row),
78h three (row), 90h, EEh and EFh one, 05h two (column); others, D1h among them,
none. The address of a command is complete when all its bytes have come, when
00h is followed by no address byte at all, or when 85h is followed by exactly two
(a change of write column). A row address completes with its third row byte and
selects a new die; column-only addresses select none. A data in or data out beat
ends the collection, and a ready/busy change beat does not. An address that was
incomplete when the collection ended stays incomplete until the next command,
and an address byte after the end is flagged ``ADDRESS`` and not counted.

Each LUN keeps a busy flag, an operation state, and a status mode flag. Each chip
enable keeps the planes of its pending multi-plane operation, and a pending plane
blocks that plane on every LUN of the chip enable until the operation's last
confirm.

A command is applied to the chip enable's current die. A row address is checked
and applied when it completes, on the die that it selects.

.. list-table:: LUN sequence rules
   :header-rows: 1

   * - Beat
     - Required
     - Then
   * - 00h
     - nothing
     - state read data kept, any other state idle
   * - 00h row address completes
     - LUN not busy
     - state read setup, status mode clear
   * - 30h
     - address complete, state read setup, LUN not busy
     - busy, state read data
   * - 05h, E0h
     - LUN not busy; for E0h, the two column bytes of 05h
     - state read data kept, any other state idle
   * - 80h, 85h
     - nothing
     - for 85h, state program data kept; any other state idle
   * - 80h or 85h row address completes
     - LUN not busy, plane not pending
     - state program data, status mode clear
   * - data in
     - address complete, and state program data or after EFh
     - unchanged
   * - 10h
     - address complete, state program data, LUN not busy
     - busy, state idle, pending planes cleared
   * - 11h
     - address complete, state program data, LUN not busy
     - busy, state idle, plane added to the pending planes
   * - 60h
     - nothing
     - state idle
   * - 60h row address completes
     - LUN not busy, plane not pending
     - state erase setup, status mode clear
   * - D1h
     - state erase setup, LUN not busy
     - busy, state idle, plane added to the pending planes
   * - D0h
     - state erase setup, LUN not busy
     - busy, state idle, pending planes cleared
   * - 70h
     - nothing
     - status mode set
   * - 78h row address completes
     - nothing
     - status mode set on the selected die
   * - data out
     - address complete, and status mode, or state read data and LUN not busy,
       or after 90h or EEh
     - unchanged; in status mode a beat whose last byte has bit 6 (RDY) set
       clears the LUN's busy flag
   * - FFh
     - nothing
     - every LUN of the chip enable busy, idle and out of status mode; pending
       planes cleared
   * - any other command
     - LUN not busy
     - state idle

Any command other than 70h and 78h clears status mode on the current die, and
FFh clears it on every LUN of the chip enable. 00h, 60h, 70h, 78h, 80h, 85h and
FFh are never refused for a busy LUN at the command beat. After 90h or EEh the
LUN is in the ID state, in which data out is legal, and after EFh in the feature
state, in which data in is legal, until the next command. 70h and 78h end these
states too and leave the LUN idle.

While ``CHAN_CONTROL.CHECK`` is 1, a beat that breaks any rule, a timing rule
included, is refused: the LUN's state and busy flag and the chip enable's pending
planes stay as they were, as a device ignores such a cycle. Status mode is never
refused: a refused command, a refused row address (on the die that it selects)
and a refused FFh still set or clear it. The address collection still follows
the beat, and the beat still becomes its plane's last event. While ``CHECK`` is 0 nothing is refused.

``rst_n`` leaves the ready/busy level of every chip enable unknown. The first
beat after reset that carries levels (any type but idle) loads all eight levels
and gives no ready or busy event. After that, a ready/busy change beat gives an
event for each chip enable whose level differs from the levels of the beat
before it. A line that changes in the first beat after reset is therefore not
seen, and the checks that depend on its event are skipped once. Busy flags are
cleared by ``rst_n``, by a rise of the chip enable's ready/busy line, and by a
status beat whose last byte has RDY set.

Collisions on one die
~~~~~~~~~~~~~~~~~~~~~

Two beats to the same plane on consecutive cycles, or two cycles apart, are
checked exactly as if they were far apart: the later beat sees the earlier one as
the plane's last event. The same holds for LUN state. A ready/busy change and a
beat to a die of that chip enable in the next cycle see each other in beat order.

Top registers
-------------

.. list-table:: lpa_top registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4C504101
     - identification
   * - 0x0004
     - ``CONTROL``
     - WO
     - 0
     - bit 0 ``ARM``, bit 1 ``FORCE``, bit 2 ``STOP``, bit 3 ``TIME_LOAD``; a 1 acts
       once, reads zero
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - bits 1:0 capture state (0 idle, 1 armed, 2 triggered, 3 stopped), bits 5:4
       sequencer stage, bits 11:8 channels with ``sts_violation``, bits 15:12
       channels with ``sts_drop``, bits 19:16 channels with ``sts_empty``
   * - 0x000C
     - ``EVENTS``
     - W1C
     - 0
     - bit 0 trigger fired, bit 1 a violation in any channel; a hardware set wins
       over a clear in the same cycle
   * - 0x0010
     - ``TIME_SET_LO``
     - RW
     - 0
     - bits 31:0 of the time loaded by ``TIME_LOAD``
   * - 0x0014
     - ``TIME_SET_HI``
     - RW
     - 0
     - bits 19:0 hold time bits 51:32
   * - 0x0018
     - ``TIME_NOW_LO``
     - RO
     - 0
     - time bits 31:0; a read also keeps bits 51:32 for ``TIME_NOW_HI``
   * - 0x001C
     - ``TIME_NOW_HI``
     - RO
     - 0
     - time bits 51:32 kept by the last read of ``TIME_NOW_LO``
   * - 0x0020
     - ``PHY_CONTROL``
     - RW
     - 0
     - bits 3:0 capture enable of each channel, to the PHY
   * - 0x0024
     - ``EGRESS_LEVEL``
     - RO
     - 0
     - records held in the egress buffer, 0 to 1024
   * - 0x0030
     - ``SEQ_CONTROL``
     - RW
     - 0
     - bits 1:0 last stage (0 to 3)
   * - 0x0040 + 0x10*s
     - ``STAGE_SELECT_LO``
     - RW
     - 0
     - stage s, events of channels 0 and 1 (bit 16*c + e); other bits read zero
       and ignore writes
   * - 0x0044 + 0x10*s
     - ``STAGE_SELECT_HI``
     - RW
     - 0
     - stage s, events of channels 2 and 3 (bit 16*(c-2) + e); other bits read
       zero and ignore writes
   * - 0x0048 + 0x10*s
     - ``STAGE_CONTROL``
     - RW
     - 0
     - bits 15:0 occurrences needed (0 counts as 1), bit 16 all selected events in
       one cycle (else any), bit 17 ``trig_in`` is an event, bit 18 timer enabled,
       bit 19 on timeout advance (else return to stage 0)
   * - 0x004C + 0x10*s
     - ``STAGE_TIMER``
     - RW
     - 0
     - bits 31:0 cycles allowed in stage s before the timeout
   * - 0x1000 to 0x4FFF
     - partition registers
     - 
     - 
     - see above

Event ``e`` of channel ``c`` is comparator ``e``'s event for ``e`` below
``COMPARATORS``, and the channel's violation for ``e = 15``.

``FORCE`` acts only in the armed state. ``ARM`` wins over ``FORCE`` and ``STOP``
written with it, and ``STOP`` wins over ``FORCE`` and over a sequencer trigger in
the same cycle.

An access to an address that no register decodes completes with ``apb_pslverr``
high, reads zero, and changes nothing. ``apb_paddr[1:0]`` are ignored.

Sequencer
~~~~~~~~~

The sequencer waits in stage 0 while the capture state is armed. In each cycle a
stage's condition holds when any selected event occurs (or, with bit 16, all of
them do in that cycle). Each cycle in which it holds counts one occurrence. When
the count reaches the occurrences needed, the stage is done: the last stage fires
the trigger, and any other stage passes to the next with its counter and timer
cleared. A stage with no event selected never holds. With the timer enabled, a
stage times out in the cycle in which it has spent ``STAGE_TIMER`` cycles, at
least one, unless it is done in that cycle. An advance from the last stage fires
the trigger. The trigger fires at most once per ``ARM``.

APB slave
---------

The APB slave follows AMBA APB with wait states. Every access to the core
crosses into the ``clk`` domain and back, so ``apb_pready`` rises between 4 and
20 ``apb_clk`` cycles after the access phase starts. Access order is the order of
the APB transfers, and one transfer is in progress at a time.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain. In ``test_mode`` the synchronizers are
bypassed and the reset pins act directly.

.. list-table:: Reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Covers
   * - ``rst_n``
     - 60 ns
     - three ``apb_clk`` cycles, so that the APB side sees the ``clk`` domain in
       reset, and seven ``clk`` cycles for the synchronizer and pipelines
   * - ``apb_rst_n``
     - 60 ns
     - three ``apb_clk`` cycles for the synchronizer and the request it drops

.. list-table:: What a reset of one domain does
   :header-rows: 1

   * - Case
     - Outcome
   * - APB access while the ``clk`` domain is in reset
     - completes in its first access cycle with ``apb_pslverr`` high, reads zero,
       writes nothing
   * - APB access waiting for the ``clk`` domain when ``rst_n`` falls
     - completes by the fourth rising edge of ``apb_clk`` after the fall, with
       ``apb_pslverr`` high and reading zero, or normally where the ``clk`` side
       had already answered; a write may have taken effect before the reset,
       which then clears it
   * - ``apb_rst_n`` falls while the ``clk`` side holds an access
     - the ``clk`` side finishes it (a write takes effect) and its answer is
       dropped; the next APB access waits until that answer has been withdrawn
   * - beats while the ``clk`` domain is in reset
     - ignored
   * - east port while the ``clk`` domain is in reset
     - ``rec_active`` low, nothing sent, credits ignored
   * - first cycle after each reset
     - an access started then is served normally (it waits for the handshake)

Order where requests meet
-------------------------

.. list-table:: Outcomes on a shared address or resource
   :header-rows: 1

   * - Case
     - Outcome
   * - two beats to the same plane on consecutive cycles, or two apart
     - the later sees the earlier as the last event (forwarded)
   * - W1C write of 1 to a status bit in the cycle that hardware sets it
     - the bit stays set
   * - records of equal time at the merge
     - channel 0 first, then 1, 2, 3
   * - a full history after the trigger (510 entries in it and on their way)
     - the record is dropped and counted; a drop count record and a time mark go
       ahead of the next record kept
   * - zero credits at the east port
     - records wait in the egress buffer; the merge stops when it is full; then the
       merge queues fill and the partitions stop sending, and their histories
       fill and drop
   * - zero credits at a partition
     - the partition holds its records in its history
   * - an APB access during or right after a reset
     - as the reset tables above
   * - an unmapped APB address
     - ``apb_pslverr`` high, reads zero, no effect
   * - ``ARM`` and a trigger in the same cycle
     - ``ARM`` wins; the trigger is ignored
   * - ``FORCE`` and a sequencer trigger in the same cycle
     - one trigger
   * - ``ARM`` written with ``FORCE`` or ``STOP``
     - ``ARM`` wins
   * - ``STOP`` with ``FORCE``, or with a sequencer trigger in the same cycle
     - ``STOP`` wins
   * - a ready/busy change beat and a die beat of its chip enable back to back
     - in beat order
