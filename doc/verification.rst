LAPPET-MBP verification
=======================

The block is verified at its ports by one self-checking testbench
(``lappet_mbp_tb``) against two reference models written from the interface
specification. The Python model (model/mbp_model.py) generates the directed and
random cases in tests/cases with their expected records. The testbench holds a
SystemVerilog model of its own, fed on line, that predicts every record of every
event with its launch edge. The case runs compare the block with both models,
so the two models are also checked against each other.

Every record captured by the PHY model is compared on all 128 bits at its
exact launch edge (capture + 12 for the first record, + 13 for the second).
Clear records are checked by slot, by their order among the slot's records and
by report sequence, anywhere inside the clear's window. Counters, ERRORS,
STATUS and BASE reads are checked against the model. ``st_error`` is checked
against the model's ERRORS flags, and in the errors run to the cycle against a
W1C (see below).

Runs
----

The runs are the plusargs of the bench section of design.json. The figures
are from ``signoff run --only bench`` at commit 4c873a4. All twelve runs
together take 4.4 s of simulation, and the longest (``test=resets``, 279,000
cycles of ``clk``) takes 2.4 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - ``test=cases_a``
     - Cases r1_row_images, s4_three_inserts, r3_clear_published,
       r5_moved_parity, r6_leftover, r8_late_change
   * - ``test=cases_b``
     - Cases errors, depth_sweep, link_toggle, random_few_rows
   * - ``test=random`` (four seeds)
     - Random adds, modifies, executes and deletes at spacings 3 to 6 (one
       run up to 9) on two slots and both sides, on ticks 100 to 140, across
       the two bitmap halves (236 to 276), at the top of the window (470 to
       511) and over the whole window
   * - ``test=random`` with ``+sweep``
     - Before the random traffic over the whole window, two sweeps on both
       books. The position sweep inserts a level at every rank position and
       then one just behind it, 8 to 12 cycles later, so that every position
       is read through the row as a level ahead (from the pending image or
       from the macro). The group sweep puts a change in an earlier rank group
       3, 4, 5, 6 and 7 cycles before an event in each of the groups 1 to 15,
       once on an empty book and once with eight levels ahead, so that the
       group's levels are ninth to eleventh
   * - ``test=clear_race``
     - Eight clears with a change of the cleared slot in each of the nine
       cycles before the clear and events of the slot every three cycles
       through it, a clear of all slots, commands waiting behind a running
       clear, repeated base writes
   * - ``test=resets``
     - Each reset alone in traffic with an access in the first cycle after
       it, events on every edge through a core reset, both resets at their
       minimum lengths apart and together, each reset in each cycle of a
       control transfer, and a control reset against a base load that waits
       for a clear (see Resets). The run powers on with both resets at their
       minimum lengths
   * - ``test=link``
     - ``link_up`` toggling during traffic, also between the two records of
       one event
   * - ``test=errors``
     - Every error cause at least twice, MOVED_PARITY, leftover quantity,
       sequence parity (also through a clear record, and with an event of the
       slot numbered next to the clear record, see below), spacing drops at
       spacings 1 and 2, W1C of every ERRORS bit, the W1C of bit 1 against
       spacing drops timed to the cycle, COUNTER_RESET, unmapped addresses,
       back-to-back transfers
   * - ``test=workload``
     - 3,000 events, one every three cycles, over all 32 slots and both sides;
       prints ``FIGURE mevents_per_s`` (374.95) and ``FIGURE latency_cycles``
       (12)
   * - ``test=scan``
     - ``scan_en`` raised in mid-traffic: no record while it is high, then
       both resets and normal operation

Resets
------

The reset rules of the specification are placed in ``test=resets``. Each
case is judged by the bench's standing checks (records against the model at
their launch edges, clear records and their numbers, reads of the counters,
ERRORS, STATUS and BASE, ``st_clear_busy`` and ``ctl_ack``) and by the
acknowledge rule below. Every core reset in the run lasts 32 cycles of
``clk`` and every control reset 8 cycles of ``ctl_clk``, the minimum lengths,
except in two older cases of 52 and 41 cycles (core) and 9 cycles (control).

.. list-table::
   :header-rows: 1

   * - Rule
     - Cases in ``test=resets``
     - What is checked
   * - Core reset alone in traffic
     - A core reset in random traffic on slots 0 to 3. A core reset with an
       event on every edge before, through and after it (the every-edge case)
     - No record is launched from the fourth edge after ``rst_n`` falls until
       the initial clear ends, ``st_clear_busy`` is high over that time, the
       events are ignored, 32 clear records numbered 0 follow, and the initial
       clear ends within 2,400 cycles
   * - Control reset alone in traffic
     - A control reset three ``ctl_clk`` cycles into a read of EVENTS during
       random traffic. Control resets while a clear of all slots runs (the
       withdrawal case)
     - ``ctl_ack`` is low from the third edge, every record of the traffic is
       as the model predicts, and the running clear ends with its 32 clear
       records
   * - Event port in the first cycle after the core reset
     - The every-edge case
     - The events on the release edge and through the initial clear are
       ignored. The event at the first edge at which ``st_clear_busy`` is
       sampled low is accepted (a NO_BASE error record, because the bases are
       not loaded) and the next two are dropped for spacing
   * - Control port in the first cycle after the core reset
     - A BASE[1] write raised at the release in the first case. Reads of
       ERRORS, the seven counters and STATUS raised at the release in the
       every-edge case
     - The write is acknowledged after the initial clear and applied after
       it. The reads are served during the initial clear and give 0, with
       RECORDS_SENT counting the clear records sent so far
   * - Control port in the first cycle after the control reset
     - A read of ID after the control reset in traffic and after each one of
       the per-cycle case. A BASE[2] write after each control reset of the
       minimum-length rounds and of the withdrawal case
     - The ID value. The write is applied, after a running clear if there is
       one, and the slot is probed
   * - Both resets at their minimum lengths, alone and together
     - Every case above. Six rounds of both resets together, the core reset
       0 to 24 ``clk`` cycles ahead of the control reset or 1 to 24 behind
       it, from a random point of traffic with a read of EVENTS, a BASE[3]
       write or a CLEAR of slot 1 in flight (the minimum-length rounds). The
       power-on reset of the run
     - As above, and slots 2 and 3 are probed after each round
   * - A reset in each cycle of the control handshake
     - A control reset in each of the 12 ``ctl_clk`` cycles from the start of
       a BASE[3] write. A core reset in each of the 48 ``clk`` cycles from
       the start of a BASE[0] write, and of a read of a loaded BASE[0]. A
       control reset 1, 3, 6, 12 and 40 ``ctl_clk`` cycles into a BASE[3]
       write that waits behind a clear of all slots
     - A base load takes effect only where the model allows it. A transfer
       that a control reset abandons may take effect only within 12 edges of
       the abandon, so a base load that waits for a running clear must never
       be applied. A base read in flight at a core reset and served after
       the initial clear returns 0

To probe a slot, the bench reads its BASE register against the model and
sends one event to each side of its book, whose records are checked.

For a random start state, the run's power-on reset is at both minimum lengths,
and signoff's gatesim runs it from three random starts and from all ones. On
the RTL, ``test=resets`` ran from three random starts
(``+verilator+rand+reset+2`` with seeds 11, 12 and 13) and from all ones, and
all four pass. The minimum-length rounds printed these leads of the core reset
over the control reset, and the outcome of the transfer in flight:

.. list-table::
   :header-rows: 1

   * - Round
     - Transfer in flight
     - Core reset ahead by (``clk`` cycles)
     - Transfer
   * - 0
     - Read of EVENTS
     - 7
     - Acknowledged after the reset
   * - 1
     - BASE[3] write
     - -16
     - Abandoned
   * - 2
     - CLEAR of slot 1
     - 18
     - Abandoned
   * - 3
     - Read of EVENTS
     - -2
     - Abandoned
   * - 4
     - BASE[3] write
     - 8
     - Abandoned
   * - 5
     - CLEAR of slot 1
     - -24
     - Abandoned

In the every-edge case, 32 events fell in the core reset and 2,188 in the
initial clear.

Timed checks
------------

Acknowledges against a core reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The specification lets the control side see a core reset at any point within
the reset's minimum length, and an access acknowledged before then has no
lasting effect. From then on a transfer is held until the control side sees
the release, and a base load or CLEAR is served only after the initial clear.
The bench therefore fails any acknowledge seen more than 35 edges after the
first edge that samples ``rst_n`` low while the core is still in reset, and
such an acknowledge of a base load or CLEAR until the initial clear has ended.
The 35 edges are the minimum length and three edges for the half ``ctl_clk``
cycle before the bench samples ``ctl_ack``. The check applies in every run.

A read of ERRORS whose window spans the release of a core reset is judged from
the release only. The window used to start 16 edges before the read, inside
the reset, so a flag that the model held before the reset would have excused
the same flag read after it.


ERRORS against its W1C
^^^^^^^^^^^^^^^^^^^^^^

The specification says that an ERRORS bit set in the cycle of its W1C write
stays set, but gives neither the edge at which a flag is set nor the edge at
which the write acts. ERRORS is seen at the ports only through reads and
``st_error``, which follows the register with a fixed delay. The errors run
therefore measures that delay at the ports first: after one spacing drop,
``st_error`` rises 3 edges after the drop's capture edge on the RTL. It then
sends an event on every edge, so that two edges of three carry a spacing drop,
and writes a W1C of bit 1 in the middle. The checks are:

- the set of every drop shows on ``st_error`` at the measured delay, whatever
  the W1C does, so a set in the W1C's own cycle is never lost;
- a W1C that meets no set clears the bit for exactly one cycle.

The write is repeated at least eight times, and until both outcomes have been
seen. Of the eight writes on the RTL, seven met a set in their cycle
(``st_error`` stayed high) and one did not (one low cycle).

COUNTER_RESET against an increment
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The specification also says that COUNTER_RESET wins over an increment in its
cycle. Counters are seen only through reads, and no port shows the cycle in
which a counter moves. A design in which the increment wins behaves at the
ports like one in which every increment comes one cycle later, so the case
cannot be placed at the ports. Counter reads are checked against the range
that the transfer's window allows. A copy of the RTL in which the increment
wins passed all twelve runs, as expected.

Report sequence fault next to a clear record
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A slot's report sequence word is given bad parity through the sequence store
fault, and the slot is then cleared. An event of the slot captured during the
clear gets a CLEARING record, which is numbered next to the clear record. The
run first measures when the clear record is launched (83 edges after the
clear's edge c), then repeats the case eight times with the event placed on
each edge from 15 to 8 edges before that. The first record to take a number
from the bad word counts it, so SEQUENCE_PARITY must move by exactly one in
each repeat.

Failing on a bad input
^^^^^^^^^^^^^^^^^^^^^^

Each check of the bench was seen to fail once on a bad input: a flipped bit in
an expected record, a flipped bit in a case's expected data, a missing case
file and a doubled counter in the model. The W1C check failed on a copy of the
register block whose W1C drops a set of its own cycle ("ERRORS bit 1 of the
spacing drop at edge 7017 lost to the W1C"). The two sweeps and the sequence
fault check failed on copies of the RTL carrying the mutants that they answer
(below).

Coverage and mutants
--------------------

``signoff run --only bench,coverage`` gave 98.2% of lines (840 of 855) and
97.7% of branches (338 of 346) at commit 4c873a4, against 97.9% and 97.4% at
commit ec3b8d9. ``signoff run --only mutants`` at commit ec3b8d9 caught
28 of 30 mutants over all modules and 17 of 20 in control logic (the bars are
26 and 14). The table gives the eight survivors of the run before it (26 of 30,
16 of 20), by their number in mutants.csv, and what became of each. Each was
first made by hand in a copy of the RTL and run through all twelve runs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - 22 ``rank_unit``: row bit 496 lost in the row register unless merged
     - Caught by the position sweep (``test=random`` with ``+sweep``). Rank
       position 496 is bid tick 15, and no other run had a level behind it
       at a depth of 10 or less.
   * - 27 ``rank_prefix``: the constant 1 of ``clamped[g] + 4'd1`` made 0 for
       group 10, so an insert arriving early is not counted ahead of that
       group
     - Caught by the group sweep. Group 10 holds bid ticks 160 to 191 and ask
       ticks 320 to 351. The other random runs keep to other ticks, and the
       books of the run over the whole window are too deep there to show a
       depth.
   * - 98 ``delta_gen``: SEQUENCE_PARITY also counted for an event numbered
       from the held clear number
     - Caught by the sequence fault next to a clear record (``test=errors``):
       SEQUENCE_PARITY read 14 where 11 were due.
   * - 11 ``ctl_port``: the quiet term ignores the core reset
     - Not visible at the ports. The port then raises its request while it
       sees the core in reset and drops it at once. The core serves nothing
       in reset, and can serve the request only between the end of the reset
       and the control side seeing it, about three ``ctl_clk`` cycles. That
       falls inside the initial clear of over 2,000 cycles, in which no
       counter or ERRORS bit can move and base loads and clears wait. The
       transfer is issued again and acknowledged only after the control side
       sees the core out of reset, so every port shows the same values. Only
       an assertion inside the control port, that its request to the core
       stays low while it sees the core in reset, would catch it. The bench
       may not reach inside the design, and the RTL is frozen.
   * - 14 ``phy_tx``: output clock gate enable stuck at 1
     - Not visible at the ports. The output register also loads while no
       record is due, so ``tx_data`` changes while ``tx_valid`` is low.
       ``tx_data`` is not a port of the block, the PHY takes a word only with
       ``tx_valid`` high, and its lanes move only with a word taken. Only the
       power differs. A rule in the specification that ``tx_data`` holds
       while ``tx_valid`` is low, checked by the PHY model, would catch it.
   * - 93 ``level_store``: a moved-level read marks every bank busy instead
       of its own
     - Not visible within the specification. In the cycle of a moved-level
       read the other 15 banks pause their zeroing (and read an unused
       address), so a clear can end one cycle later for each such read of
       another slot. The specification lets each event of another slot
       delay a clear by up to three cycles, the cycles E6 to E8 in which it
       uses the banks, and this cycle is one of them. Catching it needs a
       tighter bound in the specification, and a check of the clear's length
       against it.
   * - 94 ``reg_block``: ``base_rd_valid`` reset to 1
     - Not visible at the ports. After a core reset the sweep then reads the
       base store in cycles that no event uses, and the register block ignores
       the results until a BASE read. Such a read captures its slot before
       its own base read is issued, so it returns that slot's base, and events
       have priority on the base store. Only an assertion inside the register
       block, that no base store result is taken while no BASE read waits,
       would catch it.
   * - 111 ``reg_block``: bit 1 of the idle state constant inverted where the
       request falls in REG_ACK
     - Not visible at the ports. The state passes through REG_COMMAND with
       ``cmd_valid`` low and reaches REG_IDLE one cycle late. A new request
       can reach the core only after the control side has seen the
       acknowledge fall through its synchronizer, at least two ``ctl_clk``
       cycles later, and a control reset is long enough to cover an abandoned
       transfer. An assertion on the register block's state sequence would
       catch it, or a transfer length that the specification gives to the
       cycle.

The five copies that no run catches (11, 14, 93, 94, 111) passed all twelve
runs, which agrees with the reasoning above. They stay listed as survivors.
The hand-made copies have not been run against the reset cases added at
commit 4c873a4. Sign-off's mutant run in the fifth full run (commit e3789c8,
the same RTL and bench as 4c873a4) caught 28 of 30 and 17 of 20 in control
logic, with the same five survivors, and so did its run in the seventh full
run (commit 708554e, the release).

Gate-level readiness
--------------------

Signoff's gatesim runs the bench on netlists from random starts and from all
ones, so nothing the bench judges may depend on a start value:

- Both resets are low from time 0. Records, status outputs and counters are
  judged only after the first release of the core reset, and ``ctl_ack`` only
  after the control reset has acted. Words that the PHY model takes before
  then are read and dropped.
- Every bench variable that is read has an initial value or is written first.
  Stimulus comes from the bench's own generator, so reseeding ``$urandom``
  changes nothing.
- Scan shift loads the control port's flops from the chains, so an
  acknowledge is counted only while it is judged. Before, a random
  ``ctl_ack`` during the scan run on a scanned netlist would have been
  counted and made the next real one look unrequested.

All twelve runs pass on the RTL from all zeros, all ones and three random
starts (Verilator's ``+verilator+rand+reset``). ``signoff run --only gatesim`` at
commit ec3b8d9 ran all twelve runs on the synthesized netlist of this RTL from
three random starts and from all ones. All 48 pass, in 38 s of simulation. The
final netlist was not run at that commit, because there was no routed database
yet. In the fifth full run (commit e3789c8, the bench of commit 4c873a4 with
its minimum-length power-on reset), gatesim ran all twelve runs on the
synthesized and on the final netlist, each from three random starts and from
all ones, and all 96 passed. The seventh full run (commit 708554e, the
release, same RTL, bench and final netlist) passed the same 24 gatesim items.

Not covered
-----------

- The cycle of a counter increment against COUNTER_RESET (see above). Only
  value ranges are checked.
- SRAM writes during scan shift are not observable at the ports. The scan run
  checks that nothing is sent, and the reset X check and the wrappers' gating
  cover the rest.
- ``d2d_lane`` and ``d2d_fclk`` are not checked.
- Verilator is two-state, so X on ``tx_data`` is judged only by the four-state
  reset check (``make reset-xcheck``, Icarus on the synthesized netlist).
- Clear records dropped while the link is down are not placed by the bench.
- A clear's length under events of other slots is checked only against the
  specification's loose bound (mutant 93).
- Resets are moved at clock edges, the core reset just after a falling ``clk``
  edge and the control reset 1 ns after a falling ``ctl_clk`` edge. A reset
  released close to an active edge, and metastability in the synchronizers,
  are outside two-state RTL simulation.
- A control reset in each cycle of a transfer is placed only for a base write,
  and a core reset only for a base write and a base read. When a control
  reset abandons a COUNTER_RESET or a W1C of ERRORS, the bench cannot tell
  whether the core applied it, and its counter and flag bounds would have to
  allow both outcomes.
- The specification lets the core accept or ignore events on the first three
  edges after ``rst_n`` falls. The bench checks only that none of them
  launches a record.
- Resets shorter than their minimum lengths, and clocks stopped during a
  reset, are outside the specification and are not run.
- Clocks stopped outside reset, which the specification allows while no
  transfer or event is in flight, are not run.
- The bound of eight ``ctl_clk`` cycles on an acknowledge is not checked. The
  bench waits up to 4,000 cycles for each one.
