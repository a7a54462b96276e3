LAPPET-MBP interface
====================

LAPPET-MBP keeps the aggregate market-by-price book of 32 instrument slots and
publishes a record for every change in the top ten levels of each side. It
takes one stream of resolved level events from the matching engine, at most one
event every three cycles of ``clk``, and sends 128-bit records to the
die-to-die transmit PHY ``d2d_tx_phy`` at a fixed latency. A register port on
its own clock loads the price windows, clears books and reads counters.

This document specifies what is seen at the ports and registers. It is the
reference for the RTL, the reference model and the testbench.

Conventions
-----------

Edges are rising edges of ``clk`` unless stated. "Sampled at edge n" means the
value present just before edge n. A register "set at edge n" shows its new
value after edge n, so it is first sampled at edge n+1. ``TICKS`` is 512.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, asserted low, asynchronous assertion
   * - ``ev_valid``
     - in
     - 1
     - clk
     - An event is present on ``ev_data``
   * - ``ev_data``
     - in
     - 96
     - clk
     - Event word
   * - ``ctl_clk``
     - in
     - 1
     -
     - Control clock, 4.0 ns, asynchronous to ``clk``
   * - ``ctl_rst_n``
     - in
     - 1
     -
     - Control reset, asserted low, asynchronous assertion
   * - ``ctl_req``
     - in
     - 1
     - ctl_clk
     - Transfer request
   * - ``ctl_we``
     - in
     - 1
     - ctl_clk
     - 1 for a write, 0 for a read
   * - ``ctl_addr``
     - in
     - 16
     - ctl_clk
     - Register address (word address)
   * - ``ctl_wdata``
     - in
     - 32
     - ctl_clk
     - Write data
   * - ``ctl_ack``
     - out
     - 1
     - ctl_clk
     - Transfer done, high for one cycle
   * - ``ctl_rdata``
     - out
     - 32
     - ctl_clk
     - Read data, valid while ``ctl_ack`` is high
   * - ``st_link_up``
     - out
     - 1
     - clk
     - PHY link-up, registered
   * - ``st_clear_busy``
     - out
     - 1
     - clk
     - A clear runs, or the core is in reset
   * - ``st_error``
     - out
     - 1
     - clk
     - Any bit of the ERRORS register is set
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, held 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - clk, ctl_clk
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk, ctl_clk
     - Scan chain outputs, 0 while ``scan_en`` is 0
   * - ``d2d_lane``
     - out
     - 8
     -
     - PHY serial lanes, straight from the PHY
   * - ``d2d_fclk``
     - out
     - 1
     -
     - PHY forwarded clock, straight from the PHY

Event word
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 95:94
     - Kind: 0 add, 1 modify, 2 execute, 3 delete
   * - 93
     - Side: 0 bid, 1 ask
   * - 92:88
     - Instrument slot
   * - 87:56
     - Price in ticks, signed
   * - 55:29
     - Quantity delta, signed
   * - 28:16
     - Order-count delta, signed
   * - 15:4
     - Stream sequence
   * - 3:0
     - Even parity

Parity bit i (i = 0 to 3) makes the exclusive OR of itself and every bit j of
95:4 with j mod 4 = i equal to zero. The kind is informational. The quantity
and count deltas alone decide the change, so a price-changing modify arrives as
a delete at the old price and an add at the new one.

Event timing
^^^^^^^^^^^^

An event is captured at the edge at which ``ev_valid`` is sampled high. We
call that edge E0 of the event. The block has no ready signal and never
stalls.

An event is accepted unless one of the following holds, in which case it is
ignored entirely (no record, and no effect on later spacing):

- the core is in reset, or ``st_clear_busy`` has not yet been sampled low
  after the initial clear that follows a core reset (see Core reset);
- it is captured less than three edges after the E0 of the last accepted
  event. It is then dropped, counted in SPACING_DROPS and flagged in ERRORS.

So events at E0 = 0, 1, 3, 4, 6 are accepted at 0, 3 and 6, and the events at 1
and 4 are dropped. Spacing does not depend on whether an accepted event
fails a check below.

Book and depth
--------------

Each slot has a bid book and an ask book of ``TICKS`` levels. A level holds an
aggregate quantity q (26 bits, unsigned) and an order count c (12 bits,
unsigned). A level is occupied when c is not zero. An empty level always holds
q = 0.

Each slot has a window base B (32 bits, signed), loaded through the BASE
registers. An event's tick offset is t = price - B, computed without overflow.
The event is in the window when 0 <= t <= TICKS - 1.

The depth d of tick t is 1 plus the number of occupied levels of the same book
that are better than t: higher ticks for bids, lower ticks for asks. The depth
is taken on the book as it stands before the event, after every earlier
accepted event. N is the number of occupied levels of the book before the
event.

Event outcome
-------------

Each accepted event is checked in this order. The first check that fails
decides the outcome: one error record with that cause, and no change to any
book.

.. list-table::
   :header-rows: 1

   * - Cause
     - Name
     - Condition
   * - 1
     - EV_PARITY
     - The event's parity fails
   * - 2
     - CLEARING
     - A clear of the event's slot runs (see Clears)
   * - 3
     - NO_BASE
     - The slot's base is not loaded
   * - 4
     - BASE_PARITY
     - The slot's base word fails parity in the base store
   * - 5
     - WINDOW
     - The price is outside the window
   * - 6
     - LEVEL_PARITY
     - The level's word fails parity in the level store
   * - 7
     - EMPTY_LEVEL
     - The level is empty and the count delta is zero or negative
   * - 8
     - UNDERFLOW
     - q + dq < 0, or c + dc < 0
   * - 9
     - OVERFLOW
     - q + dq >= 2^26, or c + dc >= 2^12

Otherwise the event is applied. With q' = q + dq and c' = c + dc it is one of:

- a change, when c > 0 and c' > 0: the level becomes (q', c');
- an insert, when c = 0 and c' > 0: the level becomes (q', c');
- a removal, when c > 0 and c' = 0: the level becomes (0, 0). When q' is not
  zero, the removal is counted in LEFTOVER and flagged in ERRORS. No record
  reports the leftover quantity.

The records of an applied event at depth d are:

.. list-table::
   :header-rows: 1

   * - Event
     - Condition
     - First record
     - Second record
   * - change
     - d <= 10
     - change at d, with (q', c')
     -
   * - insert
     - d <= 10, N < 10
     - new at d, with (q', c')
     -
   * - insert
     - d <= 10, N >= 10
     - delete at 10, for the level that was tenth
     - new at d, with (q', c')
   * - removal
     - d <= 10, N <= 10
     - delete at d
     -
   * - removal
     - d <= 10, N >= 11
     - delete at d
     - new at 10 for the level that was eleventh, with its (q, c)
   * - any
     - d > 10
     -
     -

When the word of the level that was eleventh fails parity, the removal still
applies, and an error record with cause 10 (MOVED_PARITY) and that level's
price takes the place of the new at 10.

A receiver that applies the records in order therefore holds the top ten
levels of each book, as long as no record was dropped and no MOVED_PARITY error
occurred.

Records
-------

A record is one 128-bit word on ``tx_data`` of the PHY, with ``tx_valid``
high.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:125
     - Kind: 0 new, 1 change, 2 delete, 3 clear, 4 error
   * - 124
     - Side
   * - 123:119
     - Slot
   * - 118:115
     - Level index 1 to 10; error cause for an error; 0 for a clear
   * - 114:83
     - Price in ticks
   * - 82:57
     - Aggregate quantity
   * - 56:45
     - Order count
   * - 44:13
     - Report sequence
   * - 12:1
     - Stream sequence
   * - 0
     - Even parity: the exclusive OR of all 128 bits is zero

Field values by kind:

- new and change carry the level's price, quantity and count after the event.
- delete carries the removed level's price, with quantity and count 0.
- error carries the event's side and slot as received, its price as received
  (for MOVED_PARITY the price of the level that was eleventh), the cause in
  the level field, and quantity and count 0.
- clear carries the slot, with side, level, price, quantity, count and stream
  sequence 0.
- Every record of an event carries the event's stream sequence.
- The price of a level is B + tick, modulo 2^32.

Report sequence
^^^^^^^^^^^^^^^

Each slot has a 32-bit report sequence that counts the slot's records. Every
record of the slot, of any kind, carries the slot's next number, and the count
moves on by one, wrapping at 2^32. So the two records of one event carry
consecutive numbers, and the numbers of one slot are consecutive in the order
in which its records are sent. A record dropped while the link is down still
uses its number. After a core reset, the first record of every slot is its
clear record with number 0.

Record timing
^^^^^^^^^^^^^

The first record of an event captured at E0 is launched onto the PHY's pins at
edge E0 + 12, so the PHY captures it at E0 + 13. Its second record is launched
at E0 + 13. The latency from capture to launch is therefore 12 cycles for
every event, whatever its outcome. Clear records are launched only in cycles
that no event record uses.

Link-up
^^^^^^^

A record due for launch at edge n is sent when the PHY's ``link_up`` was
sampled high at edge n - 1. Otherwise ``tx_valid`` stays low in that cycle,
the record is counted in RECORDS_DROPPED, and it is flagged in ERRORS. Each
record of an event is judged on its own, so a change of ``link_up`` between
the two records of one event can send one and drop the other. Note that the PHY
itself drops a record that it captures while its link is down. When
``link_up`` falls after edge k, the records launched at edges k and k + 1 are
captured by the PHY with its link down, and are lost there, although the block
counts them as sent.
``st_link_up`` is ``link_up`` sampled at each edge and registered once more.

Clears
------

A clear empties the books of one slot (both sides) or of all slots. It is
started by a CLEAR command or by a write to a BASE register (which clears that
slot), and once after every core reset (all slots).

A clear takes effect at an edge c and ends at an edge e. ``st_clear_busy`` is
set at edge c + 1 and cleared at edge e + 1. An event of a slot under the clear
captured at E0 with c <= E0 <= e - 1 gets an error record with cause CLEARING.
Equivalently, an event of that slot is rejected with CLEARING exactly when
``st_clear_busy`` is sampled high at edge E0 + 2. Events captured before c are
applied in full, and events captured at e or later see empty books.

The clear sends one clear record for each cleared slot, launched between
c + 13 and e + 12, in a cycle that no event record uses. A clear of all slots
sends them in slot order. The clear record carries the slot's next report
sequence at the point at which it is sent, so records of the slot sent before
it have lower numbers and records sent after it have higher ones. While the
link is down the clear record is dropped like any other.

Only one clear runs at a time. A command that starts a clear while another
runs waits, unacknowledged, until the running clear ends, and takes effect at
e + 2 at the earliest, so ``st_clear_busy`` is low for at least one cycle
between two clears. A clear of one slot ends within 400 cycles, and a clear of
all slots within 2,600 cycles, whatever events of the cleared slots arrive.
Events of other slots delay it by at most three cycles each.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own clock domain. Both clocks must run while either reset is asserted.
Outside reset, ``ctl_clk`` may stop while no transfer is in flight, and
``clk`` while no event is in flight. A transfer waits while ``clk`` is
stopped.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_n``
     - 32 cycles of ``clk`` (28.5 ns)
     - Covers the synchronizer, the two reset registers behind it, and six
       cycles of ``ctl_clk`` so that the control side sees the reset
   * - ``ctl_rst_n``
     - 8 cycles of ``ctl_clk`` (32 ns)
     - Covers the synchronizer, the two reset registers behind it, and the
       core's view of the dropped request

Core reset
^^^^^^^^^^

From the fourth edge after ``rst_n`` falls at the latest, and until the
initial clear ends, ``st_clear_busy`` is high, and until ``st_clear_busy`` is
sampled low after the initial clear, events are ignored. No event record is
launched in that time. Every counter and ERRORS bit is 0 when the reset ends.

After the release the core runs the initial clear. It writes every word of the
level store and the bitmap to empty, marks every base as not loaded, sets
every report sequence to 0, and then sends a clear record for each slot in
slot order (numbers 0, so each slot's next number is 1). The initial clear ends
within 2,400 cycles of the release. ``st_clear_busy`` then falls, and the
first event captured at or after the edge at which it is sampled low is
accepted.

The control side holds its transfers while it sees the core in reset. A
transfer whose ``ctl_ack`` had not been given when the control side saw the
core reset is issued to the core again once the control side sees the core out
of reset, and is acknowledged only after the core has served it. Every access
is a register write, a command or a read, so issuing it twice is harmless. An
access acknowledged before the control side saw the reset has no lasting
effect, because the initial clear resets every base.

The core serves base loads and CLEAR commands only while no clear runs (see
Clears), and every other access at once, so a base load issued during the
initial clear is applied after it. A BASE read during the initial clear
returns 0.

Control reset
^^^^^^^^^^^^^

From the third ``ctl_clk`` edge after ``ctl_rst_n`` falls, and while it stays
low, ``ctl_ack`` is low and no transfer is accepted.
A transfer in progress is abandoned. If the core had already applied it, the
effect stays. A command that was waiting in the core for a running clear is
withdrawn and not applied. The core side returns its half of the handshake to
idle when it sees the control reset. The core, the books and the record stream
are not affected.

A requester may raise ``ctl_req`` in the first ``ctl_clk`` cycle after
``ctl_rst_n`` rises. The port starts the transfer once its own reset has ended
and the core side has returned to idle, and acknowledges it as usual.

Control port
------------

A transfer starts at the ``ctl_clk`` edge at which ``ctl_req`` is sampled high
while the port is idle. ``ctl_req``, ``ctl_we``, ``ctl_addr`` and ``ctl_wdata``
must then be held until ``ctl_ack``. ``ctl_ack`` is high for exactly
one cycle, with ``ctl_rdata`` valid in that cycle for a read (0 for a write).
The port ignores ``ctl_req`` in the cycle after ``ctl_ack``. A request sampled
high at the edge after that starts the next transfer, so a requester may keep
``ctl_req`` high for back-to-back transfers and change the fields in the cycle
after ``ctl_ack``.

Every transfer crosses into the core domain and back with a four-phase
handshake. A transfer that the core can serve at once is acknowledged within
eight ``ctl_clk`` cycles of the edge that starts it.

Register map
^^^^^^^^^^^^

Addresses are word addresses. Reads of CLEAR, COUNTER_RESET and unmapped
addresses return 0. Writes to unmapped addresses and to read-only registers
are acknowledged and have no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x0000
     - ID
     - R
     - 0x4D425031
   * - 0x0001
     - STATUS
     - R
     - Bit 0 clear busy, bit 1 link up, bit 2 error (as ``st_error``)
   * - 0x0002
     - ERRORS
     - R, W1C
     - Sticky error flags (below). Writing 1 to a bit clears it
   * - 0x0003
     - CLEAR
     - W
     - Bit 8 set: clear all slots. Bit 8 clear: clear slot wdata[4:0].
       Other bits are ignored
   * - 0x0004
     - COUNTER_RESET
     - W
     - Any write sets every counter to 0
   * - 0x0010
     - EVENTS
     - R
     - Accepted events
   * - 0x0011
     - RECORDS_SENT
     - R
     - Records launched to the PHY
   * - 0x0012
     - RECORDS_DROPPED
     - R
     - Records dropped while the link was down
   * - 0x0013
     - SPACING_DROPS
     - R
     - Events dropped for spacing
   * - 0x0014
     - ERROR_RECORDS
     - R
     - Error records generated, sent or dropped
   * - 0x0015
     - LEFTOVER
     - R
     - Removals that left quantity
   * - 0x0016
     - SEQUENCE_PARITY
     - R
     - Report sequence words read with bad parity
   * - 0x0100 + s
     - BASE[s]
     - R, W
     - Window base of slot s (s = 0 to 31). A write loads the base, marks it
       loaded and clears slot s. A read returns the stored base as read, or 0
       when not loaded

Bits not listed read 0.

Counters are 32 bits and wrap. They count clear records too, where they apply.
Counters and ERRORS bits show an event's effects, its records' included, by
edge E0 + 16, and ``st_error`` one edge later.

.. list-table::
   :header-rows: 1

   * - ERRORS bit
     - Set by
   * - 0
     - An error record
   * - 1
     - A spacing drop
   * - 2
     - A removal that left quantity
   * - 3
     - A report sequence word with bad parity
   * - 4
     - A record dropped while the link was down

A report sequence word with bad parity is used as read. Its records go out as
normal and the word is written back with good parity. The word is checked, and
counted in SEQUENCE_PARITY, only when an event or a clear takes a number from
it, so an event with no record never counts.

Where requests meet
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Back-to-back events (three cycles apart) on one level
     - Each sees the level as left by the one before, in order
   * - Events three to six cycles apart on one bitmap row
     - Depths and records are as if each event saw the book left by all
       earlier events
   * - A clear or base load against events in flight
     - Events captured before the clear's edge c are applied. Later events of
       the slot get CLEARING until e - 1 (see Clears)
   * - A base load or clear command while a clear runs
     - Waits unacknowledged, then applied in order of arrival
   * - Two writes to one BASE register
     - Applied in order, each with its own clear
   * - A counter increment in the cycle of COUNTER_RESET
     - The reset wins and the increment is lost
   * - An ERRORS bit set in the cycle of its W1C write
     - The bit stays set
   * - A control access against a core reset
     - See Core reset
   * - ``link_up`` changing between the two records of one event
     - Each record is judged on its own (see Link-up)

Scan
----

In scan shift (``scan_en`` = 1) every SRAM's chip enable is held low and
``tx_valid`` is held low, so shifting writes no memory and sends nothing to
the PHY. The block has 16 scan chains, balanced to one flip-flop, from
``scan_in[i]`` to ``scan_out[i]``. ``scan_out`` is gated by ``scan_en``.
